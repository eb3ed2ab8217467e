# Checks across the levels

SIGNED_TOP ?= $(BUILD)/signoff/tumaco_lin
SIGNED_LANE ?= $(BUILD)/signoff/tumaco_lane
FLAT ?= $(BUILD)/flat_timing
FLAT_SESSIONS := func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF

# Flat timing of one mode and corner from sign-off's extracted views:
# $(call flat_session,mode,corner,corner tag,report,log,variables)
flat_session = MODE=$(1) CORNER=$(2) REPORT_FILE=$(4) \
	TOP_NETLIST=$(SIGNED_TOP)/layout/final.v TOP_SPEF=$(SIGNED_TOP)/parasitics/$(3).spef \
	LANE_NETLIST=$(SIGNED_LANE)/layout/final.v LANE_SPEF=$(SIGNED_LANE)/parasitics/$(3).spef $(6) \
	$(call flat_timing,scripts/flat_timing.tcl,$(5))

.PHONY: flat-timing check-flat-timing-spoiled

# Every session runs, and any miss fails the target once all four are written.
flat-timing: THREADS = 4
flat-timing:
	@echo "flat timing of the top and its four lanes, in both modes at the slow and fast corners"
	mkdir -p $(FLAT)
	status=0; for session in $(FLAT_SESSIONS); do \
		IFS=: read -r mode corner tag <<< "$$session"; \
		echo "flat timing: $$mode mode at the $$corner corner"; \
		rm -f $(FLAT)/$${mode}_$$corner.rpt; \
		$(call flat_session,$$mode,$$corner,$$tag,$(FLAT)/$${mode}_$$corner.rpt,$(FLAT)/$${mode}_$$corner.log) || status=1; \
		if [ -s $(FLAT)/$${mode}_$$corner.rpt ]; then grep -E '^(PASS|FAIL) ' $(FLAT)/$${mode}_$$corner.rpt; \
		else echo "FAIL session_$${mode}_$$corner: no report, see $(FLAT)/$${mode}_$$corner.log"; tail -5 $(FLAT)/$${mode}_$$corner.log; fi; \
	done > $(FLAT)/summary.txt; \
	cat $(FLAT)/summary.txt; \
	if [ $$status -ne 0 ] || grep -q '^FAIL ' $(FLAT)/summary.txt; then echo "flat timing: FAIL"; exit 1; fi
	@echo "flat timing: every session passed"

# Flat timing on spoiled inputs, which must fail
# With ten times the lane's extracted capacitance, setup must miss at the slow corner. A missing lane
# SPEF must stop the session. Without the case analysis on scan_mode, ck_adc also reaches the divided
# registers through the bypass, so the clock check must fail.
check-flat-timing-spoiled: THREADS = 4
check-flat-timing-spoiled:
	@echo "flat timing on a lane SPEF with ten times its capacitance, which must fail"
	mkdir -p $(FLAT)/spoiled
	awk '/^\*(D_NET|RES|CONN|END)/ { capacitance = 0 } \
		/^\*D_NET/ { $$3 = $$3 * 10 } \
		capacitance && NF >= 3 { $$NF = $$NF * 10 } \
		/^\*CAP/ { capacitance = 1 } \
		{ print }' $(SIGNED_LANE)/parasitics/SS.spef > $(FLAT)/spoiled/heavy_lane.spef
	if $(call flat_session,func,slow,SS,$(FLAT)/spoiled/heavy.rpt,$(FLAT)/spoiled/heavy.log,LANE_SPEF=$(FLAT)/spoiled/heavy_lane.spef); then \
		echo "flat timing passed a lane with ten times its capacitance"; exit 1; fi
	grep -E '^FAIL setup_func_slow ' $(FLAT)/spoiled/heavy.rpt
	@echo "flat timing without the lane's SPEF, which must fail"
	if $(call flat_session,func,slow,SS,$(FLAT)/spoiled/missing.rpt,$(FLAT)/spoiled/missing.log,LANE_SPEF=$(FLAT)/spoiled/missing.spef); then \
		echo "flat timing passed without the lane's SPEF"; exit 1; fi
	grep -E '^FAIL inputs: .*missing.spef' $(FLAT)/spoiled/missing.log
	@echo "flat timing without the case analysis on scan_mode, which must fail"
	sed '/^set_case_analysis 0 \[get_ports scan_mode\]$$/d' constraints/tumaco_lin_func.sdc > $(FLAT)/spoiled/bypassed.sdc
	! cmp -s constraints/tumaco_lin_func.sdc $(FLAT)/spoiled/bypassed.sdc
	if $(call flat_session,func,slow,SS,$(FLAT)/spoiled/bypassed.rpt,$(FLAT)/spoiled/bypassed.log,SDC_FILE=$(FLAT)/spoiled/bypassed.sdc); then \
		echo "flat timing passed with ck_adc on the divided registers"; exit 1; fi
	grep -E '^FAIL clocked_func_slow ' $(FLAT)/spoiled/bypassed.rpt
	@echo "flat timing failed all three spoiled inputs, as it must"

# Sum of the levels' static IR drop
IR_SUM ?= $(BUILD)/ir_sum
.PHONY: ir-sum check-ir-sum-spoiled
ir-sum:
	@echo "static IR drop of the lane and the top, summed"
	mkdir -p $(IR_SUM)
	python3 scripts/ir_sum.py --lane $(SIGNED_LANE)/report.json --top $(SIGNED_TOP)/report.json | tee $(IR_SUM)/summary.txt

# The sum must fail over budget, and on a report without the figure or its unit, or with none at all
IR_CASES := $(IR_SUM)/spoiled
ir_sum_case = status=0; python3 scripts/ir_sum.py --lane tests/cases/ir_sum_lane.json --top $(1) > $(IR_CASES)/$(2).txt || status=$$?; \
	cat $(IR_CASES)/$(2).txt; \
	if [ $$status -eq 0 ]; then echo "the IR sum passed the case $(2)"; exit 1; fi; \
	grep -q '^FAIL ir_sum: $(3)' $(IR_CASES)/$(2).txt

check-ir-sum-spoiled:
	@echo "IR sum of the test reports, which must pass"
	mkdir -p $(IR_CASES)
	python3 scripts/ir_sum.py --lane tests/cases/ir_sum_lane.json --top tests/cases/ir_sum_top.json
	@echo "IR sum with the top 1.1 points higher, over budget, which must fail"
	sed 's/"ir_drop_pct": 1.5,/"ir_drop_pct": 2.6,/; s/"ir_drop_mv": 10.5$$/"ir_drop_mv": 18.2/' tests/cases/ir_sum_top.json > $(IR_CASES)/over.json
	$(call ir_sum_case,$(IR_CASES)/over.json,over,3.100 %)
	@echo "IR sum without the top's percentage, which must fail"
	sed '/"ir_drop_pct"/d' tests/cases/ir_sum_top.json > $(IR_CASES)/no_figure.json
	$(call ir_sum_case,$(IR_CASES)/no_figure.json,no_figure,.* has no figure ir_drop_pct)
	@echo "IR sum with the top's figure named without its unit, which must fail"
	sed 's/"ir_drop_pct"/"ir_drop"/' tests/cases/ir_sum_top.json > $(IR_CASES)/no_unit.json
	$(call ir_sum_case,$(IR_CASES)/no_unit.json,no_unit,.* has no figure ir_drop_pct)
	@echo "IR sum with the top's millivolt figure given in volts, which must fail"
	sed 's/"ir_drop_mv": 10.5$$/"ir_drop_mv": 0.0105/' tests/cases/ir_sum_top.json > $(IR_CASES)/volts.json
	$(call ir_sum_case,$(IR_CASES)/volts.json,volts,.* imply a 0.001 V supply)
	@echo "IR sum without the top's report, which must fail"
	$(call ir_sum_case,$(IR_CASES)/missing.json,missing,.* cannot be read)
	@echo "the IR sum failed every spoiled case, as it must"

# Scan enable arrival at every scan register of both levels, flat, in shift mode at the slow and fast corners
# The arrival limit (1.2 ns from the port) binds at the slow corner, and shift-mode hold at the fast one.
SCAN_ENABLE_TOP ?= $(TOP)/eco
SCAN_ENABLE ?= $(BUILD)/scan_enable
scan_enable_timing = TOP_NETLIST=$(SCAN_ENABLE_TOP)/tumaco_lin.v TOP_SPEF=$(SCAN_ENABLE_TOP)/tumaco_lin.spef \
	LANE_NETLIST=$(LANE)/final/tumaco_lane.v LANE_SPEF=$(LANE)/final/tumaco_lane.spef $(1) \
	$(call flat_timing,scripts/scan_enable_timing.tcl,$(2))

.PHONY: scan-enable-timing check-scan-enable-timing-spoiled
scan-enable-timing: THREADS = 4
scan-enable-timing:
	@echo "scan enable arrival and slack, flat, at the slow and fast corners"
	mkdir -p $(SCAN_ENABLE)
	status=0; for corner in slow fast; do \
		$(call scan_enable_timing,CORNER=$$corner REPORT_FILE=$(SCAN_ENABLE)/$$corner.txt,$(SCAN_ENABLE)/$$corner.log) || status=1; \
		grep -E '^(PASS|FAIL) ' $(SCAN_ENABLE)/$$corner.log || { echo "FAIL scan_enable_$$corner: no result, see $(SCAN_ENABLE)/$$corner.log"; status=1; }; \
	done; exit $$status

# The check must fail with an arrival limit of 500 ps, under the arrival that the tree gives
check-scan-enable-timing-spoiled: THREADS = 4
check-scan-enable-timing-spoiled:
	@echo "scan enable arrival against a limit of 500 ps, which must fail"
	mkdir -p $(SCAN_ENABLE)/spoiled
	if $(call scan_enable_timing,CORNER=slow ARRIVAL_LIMIT=500 REPORT_FILE=$(SCAN_ENABLE)/spoiled/slow.txt,$(SCAN_ENABLE)/spoiled/slow.log); then \
		echo "the scan enable check passed a limit under the arrival"; exit 1; fi
	grep -E '^FAIL arrival_slow ' $(SCAN_ENABLE)/spoiled/slow.txt
	@echo "the scan enable check failed the 500 ps limit, as it must"

# The shift hold check must stop on the lane's shift hold database when scan_enable may arrive 300 ps
# before its clock, under the hold slack that the tree gives
.PHONY: check-scan-enable-hold-spoiled
check-scan-enable-hold-spoiled: $(LANE)/shift_hold/shift_hold.odb
	@echo "the shift hold check with scan_enable 300 ps early, which must fail"
	mkdir -p $(CI)/scan_enable_hold
	cp constraints/tumaco_lane_shift.sdc $(CI)/scan_enable_hold/early.sdc
	echo 'set_input_delay {*}$$ck_adc_outside -min -300 [get_ports scan_enable]' >> $(CI)/scan_enable_hold/early.sdc
	if LEVEL=tumaco_lane RESULT_DIR=$(CI)/scan_enable_hold SDC_FILE=$(CI)/scan_enable_hold/early.sdc INPUT_DB=$< CORNER=slow \
		$(call flat_timing,flow/scan_enable_hold.tcl,$(CI)/scan_enable_hold/scan_enable_hold.log); then \
		echo "the shift hold check passed scan_enable 300 ps early"; exit 1; fi
	grep -E '^slow_scan_enable_hold_slack_ps -[0-9.]+ ' $(CI)/scan_enable_hold/scan_enable_hold.txt
	grep 'scan_enable misses hold at the slow corner' $(CI)/scan_enable_hold/scan_enable_hold.log
	@echo "the shift hold check stopped on scan_enable 300 ps early, as it must"

# The final top's timing check must fail in shift mode at FF when scan_enable may arrive 300 ps before
# its clock
.PHONY: check-final-timing-spoiled
check-final-timing-spoiled: $(TOP)/eco/final.odb
	@echo "the final top's shift-mode timing at FF with scan_enable 300 ps early, which must fail"
	mkdir -p $(CI)/final_timing
	cp constraints/tumaco_lin_shift.sdc $(CI)/final_timing/early.sdc
	echo 'set_input_delay {*}$$ck_adc_outside -min -300 [get_ports scan_enable]' >> $(CI)/final_timing/early.sdc
	if $(call final_timing,$(CI)/final_timing,fast,$(CI)/final_timing/early.sdc); then \
		echo "the final timing check passed scan_enable 300 ps early"; exit 1; fi
	grep -E '^fast_hold_worst_slack_ps -[0-9.]+$$' $(CI)/final_timing/reports/summary.txt
	@echo "the final timing check failed scan_enable 300 ps early, as it must"

# The marker re-route must stop when a marker is left, given a stand-in router that keeps one marker:
# at once for a marker between the supply nets, after three rounds for one on a signal net
.PHONY: check-route-markers-left
check-route-markers-left: THREADS = 4
check-route-markers-left: $(LANE)/final/final.odb
	@echo "the marker re-route with a marker that stays, which must stop"
	mkdir -p $(CI)/route_markers
	for case in supply signal; do \
		if MARKER_CASE=$$case LEVEL=tumaco_lane RESULT_DIR=$(CI)/route_markers/$$case SDC_FILE=constraints/tumaco_lane_func.sdc \
			INPUT_DB=$< $(call flat_timing,tests/cases/route_markers_left.tcl,$(CI)/route_markers/$$case.log); then \
			echo "the marker re-route ended normally with a $$case marker left"; exit 1; fi; \
		grep 'route markers: 1 markers left after the re-routes' $(CI)/route_markers/$$case.log || exit 1; \
	done
	! grep 'route markers: round' $(CI)/route_markers/supply.log
	grep 'route markers: round 3, 1 markers' $(CI)/route_markers/signal.log
	@echo "the marker re-route stopped on both markers left, as it must"

# The shift-mode ECO must stop, naming the pin, when a hold miss lies on a kept net that it may not
# change: with a minimum delay of 2 ns from scan_enable the enables on the scan enable tree miss hold
.PHONY: check-shift-eco-kept-net
check-shift-eco-kept-net: THREADS = 4
check-shift-eco-kept-net: $(TOP)/eco_func/final.odb $(TOP)/eco_func/tumaco_lin.spef $(TOP)/eco_func/tight_endpoints.txt
	@echo "the shift-mode ECO with a minimum delay of 2 ns from scan_enable, which must stop on a tree net"
	mkdir -p $(CI)/shift_eco
	cp constraints/tumaco_lin_shift.sdc $(CI)/shift_eco/early.sdc
	echo 'set_min_delay 2000 -from [get_ports scan_enable]' >> $(CI)/shift_eco/early.sdc
	if LEVEL=tumaco_lin RESULT_DIR=$(CI)/shift_eco $(TOP_BLOCK) INPUT_DB=$< SPEF_FILE=$(word 2,$^) \
		SDC_FILE=$(CI)/shift_eco/early.sdc SHIFT_PERIOD=941.176 ECO_MODE=shift TIGHT_ENDPOINTS=$(word 3,$^) CORNERS=slow \
		$(call flat_timing,flow/top_eco.tcl,$(CI)/shift_eco/top_eco.log); then \
		echo "the shift-mode ECO went on past a miss on the scan enable tree"; exit 1; fi
	grep -E 'misses shift-mode hold on the kept net (scan_enable_tree_net_[0-9]+|scan_enable), which this stage must not change' $(CI)/shift_eco/top_eco.log
	@echo "the shift-mode ECO stopped on the tree net, as it must"

# The stages' check of the scan enable tree must stop on a placed lane whose tree has one net freed
.PHONY: check-scan-enable-tree-spoiled
check-scan-enable-tree-spoiled: $(LANE)/place/placed.odb
	@echo "the scan enable tree check on a lane with one tree net freed, which must fail"
	mkdir -p $(CI)/scan_enable_tree
	if LEVEL=tumaco_lane RESULT_DIR=$(CI)/scan_enable_tree SDC_FILE=constraints/tumaco_lane_func.sdc INPUT_DB=$< \
		$(call flat_timing,tests/cases/scan_enable_tree_spoiled.tcl,$(CI)/scan_enable_tree/spoiled.log); then \
		echo "the scan enable tree check passed a freed net"; exit 1; fi
	grep 'scan enable net scan_enable_tree_net_0 is no longer kept from repair' $(CI)/scan_enable_tree/spoiled.log
	@echo "the scan enable tree check stopped on the freed net, as it must"
