# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/h_handoff
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(PYTHON_EXE)
RUN ?=

# The view steps keep to their own thread count, which a rebuild of the databases behind them does not inherit
$(HANDOFF_WORK)/%: private THREADS = $(HANDOFF_THREADS)

# Final databases of both levels and the last divider-phase run
# The databases are prerequisites, so make handoff first brings a stale one up to date with the flow.
TOP_FINAL := $(FINAL_TOP)/final.odb $(FINAL_TOP)/tumaco_lin.spef
HANDOFF_INPUTS := $(TOP_FINAL) $(FINAL_TOP)/tumaco_lin.v $(FINAL_TOP)/final.gds \
	$(LANE)/final/final.odb $(LANE)/final/tumaco_lane.spef $(LANE)/final/tumaco_lane.v $(LANE)/final/final.gds \
	$(LANE)/abstract/tumaco_lane.lef $(LANE_VIEWS) $(SIMS)/dividers/run.log $(SIMS)/dividers/files.f

# Views that integration reads, also committed under views/
HANDOFF_VIEWS := lef/tumaco_lin.lef $(foreach corner,$(HANDOFF_CORNERS),lib/tumaco_lin_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc/tumaco_lin_$(mode)_$(corner).sdc))

HANDOFF_FILES := $(HANDOFF_VIEWS) gds/tumaco_lin.gds gds/tumaco_lane.gds lef/tumaco_lane.lef \
	$(foreach corner,$(HANDOFF_CORNERS),lib/tumaco_lane_$(corner).lib) \
	verilog/tumaco_lin.v verilog/tumaco_lane.v spef/tumaco_lin.spef spef/tumaco_lane.spef \
	sdc/source/tumaco_lin_func.sdc sdc/source/tumaco_lin_shift.sdc \
	sim/dividers/dividers_tb.sv sim/dividers/README.rst sim/dividers/files.f sim/dividers/command.txt sim/dividers/run.log

HANDOFF_FLOW := flow/load.tcl flow/tumaco_lin_settings.tcl

# A session on the final top at one corner: $(call handoff_session,script,folder,corner,constraints)
handoff_session = $(call layout_step,tumaco_lin,$(2),$(1),$(TOP_BLOCK) INPUT_DB=$(FINAL_TOP)/final.odb \
	SPEF_FILE=$(FINAL_TOP)/tumaco_lin.spef CORNER=$(3) SDC_FILE=$(4))

# Mark a written view with its generator: $(call mark_view,comment,title,script)
mark_view = mkdir -p $(@D) && python3 scripts/handoff_view.py --comment '$(1)' --title '$(2)' \
	--generator 'make handoff (handoff.mk) with $(3) from the final databases' $< $@

copy = mkdir -p $(@D) && cp $< $@

split_mode = $(word 1,$(subst _, ,$(1)))
split_corner = $(word 2,$(subst _, ,$(1)))

# Top timing view at one corner in functional mode, with the abstract from the slow session
$(HANDOFF_WORK)/timing_%/tumaco_lin.lib: $(TOP_FINAL) $(LANE)/abstract/tumaco_lane_%.lib $(LANE)/abstract/tumaco_lane.lef \
		constraints/tumaco_lin_func.sdc flow/top_views.tcl $(HANDOFF_FLOW)
	@echo "handoff: $* timing view of the top"
	$(call handoff_session,flow/top_views.tcl,$(@D),$*,constraints/tumaco_lin_func.sdc)

# Files that a stage writes beside its database have a recipe of their own, so that make reads their
# time again once the stage has run; without one, a rebuilt abstract kept the copy of the build before.
$(HANDOFF_WORK)/timing_slow/tumaco_lin.lef: $(HANDOFF_WORK)/timing_slow/tumaco_lin.lib
	@test -f $@

# Keep what the sessions wrote, which the spoiled checks and a reader of the logs go back to
.SECONDARY: $(HANDOFF_WORK)/timing_slow/tumaco_lin.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(corner)/tumaco_lin.lib \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/constraints_$(mode)_$(corner)/tumaco_lin.sdc))

# Top constraints of one mode at one corner
$(HANDOFF_WORK)/constraints_%/tumaco_lin.sdc: $(TOP_FINAL) $(LANE_VIEWS) $(LANE)/abstract/tumaco_lane.lef \
		constraints/tumaco_lin_func.sdc constraints/tumaco_lin_shift.sdc flow/top_constraints.tcl $(HANDOFF_FLOW)
	@echo "handoff: top constraints in $(call split_mode,$*) mode at the $(call split_corner,$*) corner"
	$(call handoff_session,flow/top_constraints.tcl,$(@D),$(call split_corner,$*),constraints/tumaco_lin_$(call split_mode,$*).sdc)

$(HANDOFF)/lef/tumaco_lin.lef: $(HANDOFF_WORK)/timing_slow/tumaco_lin.lef scripts/handoff_view.py
	$(call mark_view,#,tumaco_lin abstract,flow/top_views.tcl)

$(HANDOFF)/lib/tumaco_lin_%.lib: $(HANDOFF_WORK)/timing_%/tumaco_lin.lib scripts/handoff_view.py
	$(call mark_view,/*,tumaco_lin timing view at the $* corner in functional mode,flow/top_views.tcl)

$(HANDOFF)/sdc/tumaco_lin_%.sdc: $(HANDOFF_WORK)/constraints_%/tumaco_lin.sdc scripts/handoff_view.py
	$(call mark_view,#,tumaco_lin constraints in $(call split_mode,$*) mode at the $(call split_corner,$*) corner,flow/top_constraints.tcl)

# Layouts, netlists, parasitics and the lane's views, as the flow wrote them
$(HANDOFF)/gds/tumaco_lin.gds: $(FINAL_TOP)/final.gds
	$(copy)
$(HANDOFF)/gds/tumaco_lane.gds: $(LANE)/final/final.gds
	$(copy)
$(HANDOFF)/lef/tumaco_lane.lef: $(LANE)/abstract/tumaco_lane.lef
	$(copy)
$(HANDOFF)/lib/tumaco_lane_%.lib: $(LANE)/abstract/tumaco_lane_%.lib
	$(copy)
$(HANDOFF)/verilog/tumaco_lin.v: $(FINAL_TOP)/tumaco_lin.v
	$(copy)
$(HANDOFF)/verilog/tumaco_lane.v: $(LANE)/final/tumaco_lane.v
	$(copy)
$(HANDOFF)/spef/tumaco_lin.spef: $(FINAL_TOP)/tumaco_lin.spef
	$(copy)
$(HANDOFF)/spef/tumaco_lane.spef: $(LANE)/final/tumaco_lane.spef
	$(copy)
$(HANDOFF)/sdc/source/%.sdc: constraints/%.sdc
	$(copy)

# Divider-phase simulation: the testbench, its command and the log of its last run
# The simulation runs again when the RTL or the testbench is newer than its log.
$(SIMS)/dividers/run.log $(SIMS)/dividers/files.f &: $(SIM_RTL) tests/dividers/dividers_tb.sv
	$(MAKE) --no-print-directory sim-dividers

$(HANDOFF)/sim/dividers/run.log: $(SIMS)/dividers/run.log
	@grep -qx 'DIVIDERS PASS' $< || { echo "handoff: the last divider-phase run in $< did not pass"; exit 1; }
	$(copy)
$(HANDOFF)/sim/dividers/files.f: $(SIMS)/dividers/files.f
	$(copy)
$(HANDOFF)/sim/dividers/%: tests/dividers/%
	$(copy)

# Record what make sim-dividers runs, from the repository root
$(HANDOFF)/sim/dividers/command.txt: tools/sims.mk
	mkdir -p $(@D) && { echo "make sim-dividers"; echo; $(MAKE) --no-print-directory -n sim-dividers; } > $@

# Every file with its size and SHA-256, the commit and the run
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py FORCE
	@echo "handoff: manifest"
	mkdir -p $(HANDOFF_WORK)
	{ $(TOOL_VERSIONS); } > $(HANDOFF_WORK)/tools.txt 2>&1
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --run "$(RUN)" --tools $(HANDOFF_WORK)/tools.txt \
		--expect $(HANDOFF_FILES) --input $(HANDOFF_INPUTS) --output $@

.PHONY: handoff handoff-views handoff-check check-handoff-spoiled

handoff: $(HANDOFF)/manifest.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $(HANDOFF)/manifest.txt"

# The top's sign-off holds the committed views equal to the built ones, so they are built first
signoff: handoff

# Copy the views that integration reads into views/, to be committed
handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	mkdir -p views
	cp $^ views/
	@echo "handoff: $(words $^) views copied into views/"

# Layout check of the abstracts and layouts: $(call handoff_layout,top LEF,report)
handoff_layout = mkdir -p $(dir $(2)) && $(HANDOFF_PYTHON) scripts/check_handoff_layout.py --top-lef $(1) \
	--top-gds $(HANDOFF)/gds/tumaco_lin.gds --lane-lef $(HANDOFF)/lef/tumaco_lane.lef \
	--lane-gds $(HANDOFF)/gds/tumaco_lane.gds 2>&1 | tee $(2)

# Timing session of one view, mode and corner:
# $(call handoff_timing,view,mode,corner,constraints,folder[,hand-off folder])
handoff_timing = mkdir -p $(5) && VIEW=$(1) MODE=$(2) CORNER=$(3) SDC_FILE=$(4) HANDOFF=$(or $(6),$(HANDOFF)) WORK_DIR=$(5) \
	REPORT_FILE=$(5)/$(1)_$(2)_$(3).rpt sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_timing.tcl \
	> $(5)/$(1)_$(2)_$(3).log 2>&1

HANDOFF_TIMING_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach session,$(foreach mode,$(HANDOFF_MODES),netlist_$(mode)) \
	model_func,$(HANDOFF_CHECK)/$(session)_$(corner).rpt)) $(HANDOFF_CHECK)/lane_netlist_slow.rpt

# Load every view once in the tool that reads it
# Each timing session runs, and any miss fails the target once all are reported.
handoff-check: handoff
	@echo "handoff check: abstracts and layouts in the layout viewer"
	$(call handoff_layout,$(HANDOFF)/lef/tumaco_lin.lef,$(HANDOFF_CHECK)/layout.txt)
	@echo "handoff check: netlist, views and written constraints in the timer"
	status=0; for corner in $(HANDOFF_CORNERS); do \
		for mode in $(HANDOFF_MODES); do \
			echo "handoff check: the top's netlist in $$mode mode at the $$corner corner"; \
			rm -f $(HANDOFF_CHECK)/netlist_$${mode}_$$corner.rpt; \
			$(call handoff_timing,netlist,$${mode},$${corner},$(HANDOFF)/sdc/tumaco_lin_$${mode}_$${corner}.sdc,$(HANDOFF_CHECK)) || status=1; \
		done; \
		echo "handoff check: the top's $$corner view in a chip"; \
		rm -f $(HANDOFF_CHECK)/model_func_$$corner.rpt; \
		$(call handoff_timing,model,func,$${corner},$(HANDOFF)/sdc/tumaco_lin_func_$${corner}.sdc,$(HANDOFF_CHECK)) || status=1; \
	done; \
	echo "handoff check: the lane's netlist and parasitics"; \
	rm -f $(HANDOFF_CHECK)/lane_netlist_slow.rpt; \
	$(call handoff_timing,lane,netlist,slow,,$(HANDOFF_CHECK)) || status=1; \
	for report in $(HANDOFF_TIMING_REPORTS); do \
		if [ -s $$report ]; then cat $$report; else echo "FAIL session_$$(basename $$report .rpt): no report, see $${report%.rpt}.log"; fi; \
	done > $(HANDOFF_CHECK)/timing.txt; \
	cat $(HANDOFF_CHECK)/timing.txt; \
	if [ $$status -ne 0 ] || grep -q '^FAIL ' $(HANDOFF_CHECK)/timing.txt; then echo "handoff check: FAIL"; exit 1; fi
	@echo "handoff check: every view loaded and passed"

# The checks on spoiled views, which must fail
# The constraints lose the output delays of out_valid and name a port that does not exist, the abstract has
# ck_adc moved 1 um into the block, a written view holds an absolute path, and the lane's parasitics lack
# their first net.
HANDOFF_SPOILED := $(HANDOFF_WORK)/spoiled

check-handoff-spoiled: handoff
	@echo "handoff check on constraints with a lost port delay and a wrong port name, which must fail"
	mkdir -p $(HANDOFF_SPOILED)
	sed -e '/^set_output_delay .*get_ports {out_valid}\]$$/d' -e 's/get_ports {adc_valid}/get_ports {adc_valid_x}/' \
		$(HANDOFF)/sdc/tumaco_lin_func_slow.sdc > $(HANDOFF_SPOILED)/tumaco_lin_func_slow.sdc
	if $(call handoff_timing,netlist,func,slow,$(HANDOFF_SPOILED)/tumaco_lin_func_slow.sdc,$(HANDOFF_SPOILED)); then \
		echo "the timing check passed spoiled constraints"; exit 1; fi
	grep -E '^FAIL unmatched_netlist_func_slow: [1-9]' $(HANDOFF_SPOILED)/netlist_func_slow.rpt
	grep -E '^FAIL check_setup_netlist_func_slow: [1-9][0-9]* unconstrained' $(HANDOFF_SPOILED)/netlist_func_slow.rpt
	@echo "handoff check on an abstract with ck_adc moved into the block, which must fail"
	awk '/^  PIN ck_adc$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; pin = 0 } { print }' \
		$(HANDOFF)/lef/tumaco_lin.lef > $(HANDOFF_SPOILED)/tumaco_lin.lef
	! cmp -s $(HANDOFF)/lef/tumaco_lin.lef $(HANDOFF_SPOILED)/tumaco_lin.lef
	if $(call handoff_layout,$(HANDOFF_SPOILED)/tumaco_lin.lef,$(HANDOFF_SPOILED)/layout.txt); then \
		echo "the layout check passed a spoiled abstract"; exit 1; fi
	grep -E '^FAIL pins_on_edge_tumaco_lin: ' $(HANDOFF_SPOILED)/layout.txt
	grep -E '^FAIL gds_pins_tumaco_lin: ' $(HANDOFF_SPOILED)/layout.txt
	@echo "view header on a written view with an absolute path, which must fail"
	sed '5s|^|# read /opt/example/tumaco_lin.sdc\n|' $(HANDOFF_WORK)/constraints_func_slow/tumaco_lin.sdc > $(HANDOFF_SPOILED)/written.sdc
	if python3 scripts/handoff_view.py --comment '#' --title spoiled --generator spoiled \
		$(HANDOFF_SPOILED)/written.sdc $(HANDOFF_SPOILED)/view.sdc > $(HANDOFF_SPOILED)/view.txt 2>&1; then \
		echo "the view header passed an absolute path"; exit 1; fi
	grep -E 'FAIL view .*: 1 lines would differ' $(HANDOFF_SPOILED)/view.txt
	@echo "handoff check on lane parasitics that lack one net, which must fail"
	mkdir -p $(HANDOFF_SPOILED)/lane/verilog $(HANDOFF_SPOILED)/lane/spef
	cp $(HANDOFF)/verilog/tumaco_lane.v $(HANDOFF_SPOILED)/lane/verilog/
	awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
		$(HANDOFF)/spef/tumaco_lane.spef > $(HANDOFF_SPOILED)/lane/spef/tumaco_lane.spef
	if $(call handoff_timing,lane,netlist,slow,,$(HANDOFF_SPOILED),$(HANDOFF_SPOILED)/lane); then \
		echo "the parasitics check passed a lane without one net"; exit 1; fi
	grep -E '^FAIL parasitics_lane_netlist_slow: 1 loaded' $(HANDOFF_SPOILED)/lane_netlist_slow.rpt
	@echo "the hand-off checks failed all four spoiled inputs, as they must"

# Integration figures

# The tables of the integration notes, from a finished build, for the run named in RUN
# Nothing here rebuilds the build, which may be another checkout's: point BUILD (or TOP, LANE,
# SIGNED_TOP, SIGNED_LANE, FLAT and CLOCK_TARGETS) at it, and INTEGRATION at a folder of your own.
INTEGRATION ?= $(BUILD)/integration
INTEGRATION_THREADS ?= 2
INTEGRATION_CORNERS := slow typical fast
CLOCK_TARGETS ?= $(BUILD)/clock_targets

INTEGRATION_NETLISTS = TOP_NETLIST=$(FINAL_TOP)/tumaco_lin.v TOP_SPEF=$(FINAL_TOP)/tumaco_lin.spef \
	LANE_NETLIST=$(LANE)/final/tumaco_lane.v LANE_SPEF=$(LANE)/final/tumaco_lane.spef

# Tables from the sessions in one folder: $(call integration_tables,folder,further options)
integration_tables = python3 scripts/integration_figures.py --run "$(RUN)" --layout $(1)/layout.txt \
	--clock-sessions $(1) --clock-targets $(CLOCK_TARGETS) --top-report $(SIGNED_TOP)/report.json \
	--lane-report $(SIGNED_LANE)/report.json --flat-summary $(FLAT)/summary.txt \
	--lane-chains $(LANE)/scan_stitch/chains.txt --top-chains $(TOP)/scan_stitch/chains.txt \
	--output $(1)/figures.rst $(2)

.PHONY: integration-figures check-integration-figures-spoiled

# Crossing pairs are searched at the typical corner alone, as make clock-targets gives them at the others.
integration-figures: THREADS = $(INTEGRATION_THREADS)
integration-figures:
	@if [ -z "$(RUN)" ]; then echo "integration figures: name the run, as in make integration-figures RUN=R1"; exit 1; fi
	@echo "integration figures: layout of $(FINAL_TOP)/final.odb"
	mkdir -p $(INTEGRATION)
	rm -f $(INTEGRATION)/layout.txt $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION)/clocks_$(corner).txt) $(INTEGRATION)/figures.rst
	SESSION=layout TOP_DB=$(FINAL_TOP)/final.odb OUTPUT_FILE=$(INTEGRATION)/layout.txt \
		$(call flat_timing,scripts/integration_figures.tcl,$(INTEGRATION)/layout.log) || { tail -5 $(INTEGRATION)/layout.log; exit 1; }
	for corner in $(INTEGRATION_CORNERS); do \
		echo "integration figures: clock arrival at every register at the $$corner corner"; \
		SESSION=clocks CORNER=$$corner CROSSING=$$([ $$corner = typical ] && echo 1 || echo 0) \
			OUTPUT_FILE=$(INTEGRATION)/clocks_$$corner.txt $(INTEGRATION_NETLISTS) \
			$(call flat_timing,scripts/integration_figures.tcl,$(INTEGRATION)/clocks_$$corner.log) \
			|| { tail -5 $(INTEGRATION)/clocks_$$corner.log; exit 1; }; \
	done
	$(call integration_tables,$(INTEGRATION))
	@echo "integration figures: the tables of run $(RUN) are in $(INTEGRATION)/figures.rst"

# The tables from spoiled inputs, which must fail
# The sessions of the last make integration-figures give tables first. Then the top's report loses
# its M4 wire length, and the typical clock session loses its last lines: each must fail, name what
# it lacks and write no tables.
INTEGRATION_SPOILED := $(INTEGRATION)/spoiled

check-integration-figures-spoiled:
	@echo "integration figures from the sessions in $(INTEGRATION), which must pass"
	mkdir -p $(INTEGRATION_SPOILED)
	$(call integration_tables,$(INTEGRATION),--run spoiled --output $(INTEGRATION_SPOILED)/figures.rst) \
		> $(INTEGRATION_SPOILED)/unspoiled.txt || { cat $(INTEGRATION_SPOILED)/unspoiled.txt; exit 1; }
	@echo "integration figures from a top report without its M4 wire length, which must fail"
	sed '/^  "wire_length_M4_um": /d' $(SIGNED_TOP)/report.json > $(INTEGRATION_SPOILED)/report.json
	! cmp -s $(SIGNED_TOP)/report.json $(INTEGRATION_SPOILED)/report.json
	if $(call integration_tables,$(INTEGRATION),--run spoiled --top-report $(INTEGRATION_SPOILED)/report.json \
		--output $(INTEGRATION_SPOILED)/figures.rst) > $(INTEGRATION_SPOILED)/no_wire.txt; then \
		echo "the figures passed a report without the M4 wire length"; exit 1; fi
	grep -E '^FAIL integration_figures: .*report.json has no figure wire_length_M4_um$$' $(INTEGRATION_SPOILED)/no_wire.txt
	test ! -e $(INTEGRATION_SPOILED)/figures.rst
	@echo "integration figures from a typical clock session cut short, which must fail"
	mkdir -p $(INTEGRATION_SPOILED)/sessions
	cp $(INTEGRATION)/clocks_slow.txt $(INTEGRATION)/clocks_fast.txt $(INTEGRATION_SPOILED)/sessions/
	head -n 20000 $(INTEGRATION)/clocks_typical.txt > $(INTEGRATION_SPOILED)/sessions/clocks_typical.txt
	if $(call integration_tables,$(INTEGRATION),--run spoiled --clock-sessions $(INTEGRATION_SPOILED)/sessions \
		--output $(INTEGRATION_SPOILED)/figures.rst) > $(INTEGRATION_SPOILED)/short.txt; then \
		echo "the figures passed a clock session cut short"; exit 1; fi
	grep -E '^FAIL integration_figures: .*clocks_typical.txt is not a whole session at the typical corner$$' $(INTEGRATION_SPOILED)/short.txt
	test ! -e $(INTEGRATION_SPOILED)/figures.rst
	@echo "the integration figures failed both spoiled inputs, as they must"
