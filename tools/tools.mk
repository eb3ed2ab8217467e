# Tool commands

THREADS ?= 8

SYNTHESIS := gatesyn
LAYOUT    := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) -version; $(EQUIVALENCE) --version; $(SIMULATOR) --version

# Synthesis: $(call synthesize,top,result folder,constraints,source list,black boxes)
synthesize = THREADS=$(THREADS) $(SYNTHESIS) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" \
	> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# Layout step: $(call layout,script,log) with the stage's variables already exported
layout = $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }

# Equivalence of a netlist with the RTL:
# $(call equivalence_job,top,netlist,folder,source list,stages,black boxes,scan outputs,clocks,held inputs)
equivalence_job = THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)" "$(8)" "$(9)"

# Flat timing script: $(call flat_timing,script,log) with the script's variables already exported
flat_timing = $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Equivalence of two top netlists, register by register:
# $(call netlist_equivalence,golden,candidate,folder,box netlist,scan outputs,clocks,held inputs[,differ])
netlist_equivalence = THREADS=$(THREADS) tools/netlist_equivalence.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" $(8)
