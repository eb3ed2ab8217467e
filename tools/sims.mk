# Divider phase and four-state simulations

SIMULATOR ?= poppy
SIM_THREADS ?= 2
SIM_RUN = $(SIMULATOR) sim --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

SIMS := build/sims
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog
# SIM_RTL_ROOT=build/NAME/src/ simulates the patched copy of the RTL of a change made with ECO=NAME
SIM_RTL_ROOT ?=
SIM_RTL = $(sort $(wildcard $(SIM_RTL_ROOT)rtl/common/*.sv)) $(sort $(wildcard $(SIM_RTL_ROOT)rtl/lane/*.sv)) \
	$(sort $(wildcard $(SIM_RTL_ROOT)rtl/top/*.sv)) \
	models/fakeram7_64x256.sv
# Kit cells that the RTL instantiates, the tie cells of the revision bits among them
SIM_RTL_CELLS = $(addprefix $(SIM_KIT)/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SIM_SRAMS = $(SIMS)/kit/fakeram_256x128.v $(SIMS)/kit/fakeram_256x64.v

NETLIST ?= build/top/synth/tumaco_lin.v
LANE_NETLIST ?= build/lane/synth/tumaco_lane.v

# Kit SRAM models
# The kit's models OR a write into the stored word. Simulate with copies that replace the word, as the SRAM does.
$(SIMS)/kit/fakeram_%.v: $(SIM_KIT)/fakeram_%.v
	@mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# Cell models for every threshold
# The kit ships models for RVT only. The LVT and SLVT cells of a netlist take copies under their own names.
$(SIMS)/cells/cells.f:
	@mkdir -p $(@D)
	for model in $(SIM_KIT)/stdcell/asap7sc7p5t_*_RVT_*.v; do \
		name=$$(basename $$model); \
		cp $$model $(@D)/$$name; \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/$$(echo $$name | sed 's/_RVT_/_LVT_/'); \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$$(echo $$name | sed 's/_RVT_/_SLVT_/'); \
	done
	ls $(@D)/*.v > $@
	test $$(wc -l < $@) -eq 15

# Run one bench: $(call sim_bench,folder,top,sources,options,pass line)
sim_bench = mkdir -p $(SIMS)/$(1) \
	&& printf '%s\n' $(3) > $(SIMS)/$(1)/files.f \
	&& set -o pipefail \
	&& $(SIM_RUN) -f $(SIMS)/$(1)/files.f --top $(2) $(4) 2>&1 | tee $(SIMS)/$(1)/run.log \
	&& grep -qx '$(5)' $(SIMS)/$(1)/run.log

# Run a bench that must fail: $(call sim_must_fail,folder,top,file list,options,fail line)
sim_must_fail = mkdir -p $(SIMS)/$(1) \
	&& { $(SIM_RUN) -f $(3) --top $(2) $(4) > $(SIMS)/$(1)/run.log 2>&1 || true; } \
	&& grep -qx '$(5)' $(SIMS)/$(1)/run.log \
	&& grep -m 3 '^ERROR' $(SIMS)/$(1)/run.log \
	&& echo "$(1): failed as it must"

# Patch one RTL file into a private copy and run it, which must fail:
# $(call sim_mutant,name,bench folder,top,file,sed script,fail line)
sim_mutant = mkdir -p $(SIMS)/mutants/$(1) \
	&& sed -e $(5) $(4) > $(SIMS)/mutants/$(1)/$(notdir $(4)) \
	&& ! cmp -s $(4) $(SIMS)/mutants/$(1)/$(notdir $(4)) \
	&& sed 's|^$(4)$$|$(SIMS)/mutants/$(1)/$(notdir $(4))|' $(SIMS)/$(2)/files.f > $(SIMS)/mutants/$(1)/files.f \
	&& grep -q '^$(SIMS)/mutants/$(1)/' $(SIMS)/mutants/$(1)/files.f \
	&& $(call sim_must_fail,mutants/$(1),$(3),$(SIMS)/mutants/$(1)/files.f,,$(6))

.PHONY: sim-dividers sim-dividers-mutants sim-xprop sim-xprop-mutants sim-xprop-netlist

# Divider phase after rst_n, soft reset and hresetn
sim-dividers: $(SIM_SRAMS)
	@echo "dividers: simulating the divider phase"
	$(call sim_bench,dividers,dividers_tb,$(SIM_RTL_CELLS) $(SIM_SRAMS) $(SIM_RTL) tests/dividers/dividers_tb.sv,,DIVIDERS PASS)

# Divider bench on a wrong expectation and on broken copies of the RTL
sim-dividers-mutants: sim-dividers
	@echo "dividers: runs that must fail"
	$(call sim_must_fail,dividers_wrong_phase,dividers_tb,$(SIMS)/dividers/files.f,+wrong_phase,DIVIDERS FAIL)
	$(call sim_mutant,clear_to_two,dividers,dividers_tb,rtl/top/clock_reset.sv,"s/count_next = 2'd0;/count_next = 2'd2;/",DIVIDERS FAIL)
	$(call sim_mutant,release_late,dividers,dividers_tb,rtl/top/clock_reset.sv,"s/settled \&\& count_next == 2'd1/settled \&\& count_next == 2'd2/",DIVIDERS FAIL)
	$(call sim_mutant,soft_reset_clears_count,dividers,dividers_tb,rtl/top/clock_reset.sv,"s/assign count_hold = !rst_sync_n/assign count_hold = soft_reset_sync || !rst_sync_n/",DIVIDERS FAIL)
	$(call sim_mutant,hold_three_cycles,dividers,dividers_tb,rtl/top/clock_reset.sv,"s/reset_history != 4'b1111;/reset_history[2:0] != 3'b111;/",DIVIDERS FAIL)
	$(call sim_mutant,hold_without_history,dividers,dividers_tb,rtl/top/clock_reset.sv,"s/assign count_hold = !rst_sync_n || reset_history != 4'b1111;/assign count_hold = !rst_sync_n;/",DIVIDERS FAIL)
	$(call sim_mutant,request_without_hold,dividers,dividers_tb,rtl/top/clock_reset.sv,"s/assign reset_request = count_hold ||/assign reset_request = !rst_sync_n ||/",DIVIDERS FAIL)
	$(call sim_mutant,lane_divider_bit,dividers,dividers_tb,rtl/lane/tumaco_lane.sv,"s/next_level(div_phase\[0\])/next_level(div_phase[1])/",DIVIDERS FAIL)

# Four-state reset on the RTL
sim-xprop: $(SIM_SRAMS)
	@echo "xprop: four-state reset on the RTL"
	$(call sim_bench,xprop,xprop_tb,$(SIM_RTL_CELLS) $(SIM_SRAMS) $(SIM_RTL) tests/xprop/xprop_tb.sv,$(XPROP_ARGS),SIMX PASS)

# Four-state bench on a signal without reset and on broken copies of the RTL
sim-xprop-mutants: sim-xprop
	@echo "xprop: runs that must fail"
	$(call sim_must_fail,xprop_read_data,xprop_tb,$(SIMS)/xprop/files.f,+check_read_data,SIMX FAIL)
	$(call sim_mutant,delay_without_reset,xprop,xprop_tb,rtl/lane/lane_delay_accumulator.sv,"s/frame_delay <= '0;/frame_delay <= frame_delay;/",SIMX FAIL)
	$(call sim_mutant,release_without_divider_edges,xprop,xprop_tb,rtl/top/clock_reset.sv,"s/assign reset_request = count_hold ||/assign reset_request = !rst_sync_n ||/;s/assign settled = settle == 4'd8;/assign settled = 1'b1;/",SIMX FAIL)

# Four-state reset on a netlist, with the lane netlist for the black box of the top's
sim-xprop-netlist: $(SIM_SRAMS) $(SIMS)/cells/cells.f
	@echo "xprop: four-state reset on $(NETLIST) $(LANE_NETLIST)"
	@for netlist in $(NETLIST) $(LANE_NETLIST); do \
		test -f $$netlist || { echo "xprop: netlist $$netlist not found"; exit 1; }; done
	$(call sim_bench,xprop_netlist,xprop_tb,$$(cat $(SIMS)/cells/cells.f) $(SIM_SRAMS) models/fakeram7_64x256.sv \
		$(LANE_NETLIST) $(NETLIST) tests/xprop/xprop_tb.sv,-nospecify +define+NETLIST $(XPROP_ARGS),SIMX PASS)

# Lane scan shift
SCAN_NETLIST ?= build/lane/final/tumaco_lane.v
SCAN_CHAINS ?= build/lane/scan_stitch/chains.txt
SCAN_WRONG_CHAIN ?= 5

# Run the scan bench, lengths from the chain list: $(call sim_scan,folder,awk options)
sim_scan = for input in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
		test -f $$input || { echo "scan: $$input not found"; exit 1; }; done \
	&& mkdir -p $(SIMS)/$(1) \
	&& rm -f $(SIMS)/$(1)/status $(SIMS)/$(1)/run.log \
	&& awk -v chains=12 $(2) -f tests/scan/chain_lengths.awk $(SCAN_CHAINS) > $(SIMS)/$(1)/lengths.txt \
	&& printf '%s\n' $$(cat $(SIMS)/cells/cells.f) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SIMS)/$(1)/files.f \
	&& { $(SIM_RUN) -f $(SIMS)/$(1)/files.f --top scan_shift_tb -nospecify $$(cat $(SIMS)/$(1)/lengths.txt) 2>&1 \
		&& echo 0 > $(SIMS)/$(1)/status || echo $$? > $(SIMS)/$(1)/status; } | tee $(SIMS)/$(1)/run.log

.PHONY: sim-scan sim-scan-broken

# Shift through every lane chain
sim-scan: $(SIMS)/cells/cells.f
	@echo "scan: shifting through $(SCAN_NETLIST) with the lengths of $(SCAN_CHAINS)"
	$(call sim_scan,scan,)
	test "$$(cat $(SIMS)/scan/status)" = 0
	test "$$(tail -n 1 $(SIMS)/scan/run.log)" = "SCAN PASS"

# One chain listed a flop too long, which must fail on that chain
sim-scan-broken: $(SIMS)/cells/cells.f
	@echo "scan: chain $(SCAN_WRONG_CHAIN) given one flop more, which must fail"
	$(call sim_scan,scan_broken,-v wrong_chain=$(SCAN_WRONG_CHAIN))
	test "$$(cat $(SIMS)/scan_broken/status)" != 0
	test "$$(tail -n 1 $(SIMS)/scan_broken/run.log)" = "SCAN FAIL"
	grep -q '^ERROR.*chain $(SCAN_WRONG_CHAIN):' $(SIMS)/scan_broken/run.log
	grep -qx '11 of 12 chains passed, 1 errors' $(SIMS)/scan_broken/run.log
	@echo "scan_broken: failed as it must"

# Top scan shift, with the lane netlist in each lane instance
SCAN_TOP_NETLIST ?= $(FINAL_TOP)/tumaco_lin.v
SCAN_TOP_CHAINS ?= build/top/scan_stitch/chains.txt
SCAN_TOP_LANE_NETLIST ?= build/lane/final/tumaco_lane.v
SCAN_TOP_LANE_CHAINS ?= build/lane/scan_stitch/chains.txt
SCAN_TOP_WRONG_CHAIN ?= 53

# Run the top scan bench, lengths from both chain lists: $(call sim_scan_top,folder,awk options)
sim_scan_top = for input in $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TOP_LANE_NETLIST) $(SCAN_TOP_LANE_CHAINS); do \
		test -f $$input || { echo "scan: $$input not found"; exit 1; }; done \
	&& mkdir -p $(SIMS)/$(1) \
	&& rm -f $(SIMS)/$(1)/status $(SIMS)/$(1)/run.log \
	&& awk -v chains=56 -v lane_chains=12 -v lane_count=4 $(2) -f tests/scan/top_chain_lengths.awk \
		$(SCAN_TOP_LANE_CHAINS) $(SCAN_TOP_CHAINS) > $(SIMS)/$(1)/lengths.txt \
	&& printf '%s\n' $$(cat $(SIMS)/cells/cells.f) $(SIM_SRAMS) models/fakeram7_64x256.sv $(SCAN_TOP_LANE_NETLIST) \
		$(SCAN_TOP_NETLIST) tests/scan/scan_shift_top_tb.sv > $(SIMS)/$(1)/files.f \
	&& { $(SIM_RUN) -f $(SIMS)/$(1)/files.f --top scan_shift_top_tb -nospecify $$(cat $(SIMS)/$(1)/lengths.txt) 2>&1 \
		&& echo 0 > $(SIMS)/$(1)/status || echo $$? > $(SIMS)/$(1)/status; } | tee $(SIMS)/$(1)/run.log

.PHONY: sim-scan-top sim-scan-top-broken

# Shift through every top chain, the lane chains included
sim-scan-top: $(SIM_SRAMS) $(SIMS)/cells/cells.f
	@echo "scan: shifting through $(SCAN_TOP_NETLIST) and $(SCAN_TOP_LANE_NETLIST) with the lengths of $(SCAN_TOP_CHAINS) and $(SCAN_TOP_LANE_CHAINS)"
	$(call sim_scan_top,scan_top,)
	test "$$(cat $(SIMS)/scan_top/status)" = 0
	test "$$(tail -n 1 $(SIMS)/scan_top/run.log)" = "SCAN PASS"

# One top chain listed a flop too long, which must fail on that chain
sim-scan-top-broken: $(SIM_SRAMS) $(SIMS)/cells/cells.f
	@echo "scan: top chain $(SCAN_TOP_WRONG_CHAIN) given one flop more, which must fail"
	$(call sim_scan_top,scan_top_broken,-v wrong_chain=$(SCAN_TOP_WRONG_CHAIN))
	test "$$(cat $(SIMS)/scan_top_broken/status)" != 0
	test "$$(tail -n 1 $(SIMS)/scan_top_broken/run.log)" = "SCAN FAIL"
	grep -q '^ERROR.*chain $(SCAN_TOP_WRONG_CHAIN):' $(SIMS)/scan_top_broken/run.log
	grep -qx '55 of 56 chains passed, 1 errors' $(SIMS)/scan_top_broken/run.log
	@echo "scan_top_broken: failed as it must"
