# Release 1.1: a functional ECO on release 1.0's routed top

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch

# Patched copy of the RTL and the testbench
# Release 1.0's sources stay as they are. The copy is laid anew whenever a source or a patch changes.
$(ECO1_SRC)/applied: $(STAMPS)/top_sources.list $(call sums,$(TOP_RTL) $(wildcard tb/*.sv) $(ECO1_PATCHES))
	@echo "eco1: patched sources"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/applied

ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))

# Synthesis of the patched top, as release 1.0's top was synthesized
# It gives sign-off's equivalence its reference netlist and the equivalence checks their hints.
$(ECO1)/synth/tumaco_lin.v: $(ECO1_SRC)/applied $(call sums,constraints/tumaco_lin_func.sdc tools/synth.tcl tools/tools.mk) $(STAMPS)/tools.sum
	@echo "eco1: synthesis of the patched top"
	mkdir -p $(@D)
	printf '%s\n' $(ECO1_RTL) > $(@D)/sources.txt
	$(call synthesize,tumaco_lin,$(@D),constraints/tumaco_lin_func.sdc,$(@D)/sources.txt,tumaco_lane)
	cat $(@D)/threshold_mix.txt

.PHONY: eco1-synth
eco1-synth: $(ECO1)/synth/tumaco_lin.v

ECO1_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
NETLIST_EQUIVALENCE_TOOLS := tools/netlist_equivalence.sh tools/equivalence_differences.py tools/drop_ports.py

# Equivalence of a top netlist with the patched top's synthesis: $(call eco1_equivalence,netlist,folder[,differ])
eco1_equivalence = $(call netlist_equivalence,$(ECO1)/synth/tumaco_lin.v,$(1),$(2),$(LANE)/final/tumaco_lane.v,scan_out,ck_adc hclk ck_pt,scan_enable scan_mode,$(3))

# Registers of release 1.0's top whose next state differs under the patched RTL
# The check must find differences here, since the patch changes the function, and they name the registers.
$(ECO1)/diff/registers.txt: $(TOP)/eco/tumaco_lin.v $(ECO1)/synth/tumaco_lin.v $(LANE)/final/tumaco_lane.v $(call sums,$(NETLIST_EQUIVALENCE_TOOLS))
	@echo "eco1: registers of release 1.0's top that differ from the patched top's synthesis"
	mkdir -p $(@D)
	$(call eco1_equivalence,$<,$(@D)/release,differ)
	cp $(@D)/release/differences.txt $@
	cat $@

# Cells to add and pins to move, found in release 1.0's routed netlist
# The netlist with the edits made is proved equal to the patched synthesis before the layout takes them.
$(ECO1)/points/edits.txt: $(TOP)/eco/tumaco_lin.v $(ECO1)/diff/registers.txt $(ECO1)/synth/tumaco_lin.v \
		$(call sums,eco/eco1_points.txt scripts/eco_points.py $(NETLIST_EQUIVALENCE_TOOLS))
	@echo "eco1: points of the change in release 1.0's netlist"
	mkdir -p $(@D)
	python3 scripts/eco_points.py --netlist $< --top tumaco_lin --points eco/eco1_points.txt \
		--differing $(ECO1)/diff/registers.txt --liberty $(ECO1_LIBERTY) --output $@.new \
		--edited-netlist $(@D)/tumaco_lin.v | tee $(@D)/points.log
	$(call eco1_equivalence,$(@D)/tumaco_lin.v,$(@D)/equivalence)
	mv $@.new $@

# The change on release 1.0's routed top: new cells placed among locked ones, only the touched nets routed
$(ECO1)/final/final.odb: $(TOP)/eco/final.odb $(TOP)/eco/tumaco_lin.spef $(ECO1)/points/edits.txt $(call sums,$(TOP_FLOW) flow/top_function_eco.tcl $(ROUTE_FLOW))
	@echo "eco1: the change on release 1.0's routed top"
	$(call layout_step,tumaco_lin,$(@D),flow/top_function_eco.tcl,$(TOP_BLOCK) INPUT_DB=$< SPEF_FILE=$(word 2,$^) \
		EDITS_FILE=$(ECO1)/points/edits.txt $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt $(@D)/reports/through_new_cells.txt
	if grep -E '^(slow|fast)_(setup|hold)_worst_slack_ps -' $(@D)/reports/summary.txt; then echo "timing missed after the change"; exit 1; fi

$(ECO1)/final/final.def $(ECO1)/final/tumaco_lin.v $(ECO1)/final/tumaco_lin.spef $(ECO1)/final/reports/summary.txt: $(ECO1)/final/final.odb

$(ECO1)/final/final.gds: $(ECO1)/final/final.def $(LANE)/final/final.gds $(LANE)/abstract/tumaco_lane.lef flow/stream_gds.py
	@echo "eco1: layout stream"
	$(call stream,$<,$@,$(LANE)/abstract/tumaco_lane.lef,$(LANE)/final/final.gds,0)

# Proof that the changed top equals the patched top's synthesis, register by register
$(ECO1)/final/equivalent: $(ECO1)/final/tumaco_lin.v $(ECO1)/synth/tumaco_lin.v $(LANE)/final/tumaco_lane.v $(call sums,$(NETLIST_EQUIVALENCE_TOOLS))
	@echo "eco1: equivalence of the changed top with the patched top's synthesis"
	$(call eco1_equivalence,$<,$(ECO1)/final/equivalence)
	touch $@

.PHONY: eco1-diff eco1-points eco1 eco1-equivalence
eco1-diff: $(ECO1)/diff/registers.txt
eco1-points: $(ECO1)/points/edits.txt
eco1: $(ECO1)/final/final.odb $(ECO1)/final/final.gds $(ECO1)/final/final.png $(ECO1)/final/equivalent
eco1-equivalence: $(ECO1)/final/equivalent

$(ECO1)/final/final.png: $(ECO1)/final/final.def flow/save_image.tcl
	LEVEL=tumaco_lin DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen LANE_LEF=$(LANE)/abstract/tumaco_lane.lef \
		IMAGE_RESOLUTION=0.25 openroad -no_init -no_splash -exit flow/save_image.tcl > $(@:.png=.image.log) 2>&1

# The point search must fail on a busy register that does not reach the status bit, and on a
# list of differing registers that leaves one out
ECO1_SPOILED := $(ECO1)/spoiled
.PHONY: check-eco-points-spoiled
check-eco-points-spoiled: $(ECO1)/diff/registers.txt
	@echo "eco1: point search with a wrong busy register, which must fail"
	mkdir -p $(ECO1_SPOILED)
	sed 's/u_capture_control.busy /u_capture_control.waiting /' eco/eco1_points.txt > $(ECO1_SPOILED)/wrong_busy.txt
	! cmp -s eco/eco1_points.txt $(ECO1_SPOILED)/wrong_busy.txt
	if python3 scripts/eco_points.py --netlist $(TOP)/eco/tumaco_lin.v --top tumaco_lin --points $(ECO1_SPOILED)/wrong_busy.txt \
		--differing $(ECO1)/diff/registers.txt --liberty $(ECO1_LIBERTY) --output $(ECO1_SPOILED)/wrong_busy.edits \
		> $(ECO1_SPOILED)/wrong_busy.log; then echo "the point search passed a wrong busy register"; exit 1; fi
	grep "^FAIL eco_points: no pin of .*response_data\[0\]" $(ECO1_SPOILED)/wrong_busy.log
	@echo "eco1: point search against a list of differing registers without one, which must fail"
	sed '$$d' $(ECO1)/diff/registers.txt > $(ECO1_SPOILED)/short_differing.txt
	if python3 scripts/eco_points.py --netlist $(TOP)/eco/tumaco_lin.v --top tumaco_lin --points eco/eco1_points.txt \
		--differing $(ECO1_SPOILED)/short_differing.txt --liberty $(ECO1_LIBERTY) --output $(ECO1_SPOILED)/short.edits \
		> $(ECO1_SPOILED)/short_differing.log; then echo "the point search passed a short list"; exit 1; fi
	grep "^FAIL eco_points: the equivalence check found" $(ECO1_SPOILED)/short_differing.log
	@echo "eco1: the point search failed both spoiled inputs, as it must"

# Picture of the new cells and their nets, for the run record
$(ECO1)/final/eco_cells.png: $(ECO1)/final/final.def flow/save_eco_image.tcl
	LEVEL=tumaco_lin DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen LANE_LEF=$(LANE)/abstract/tumaco_lane.lef \
		IMAGE_RESOLUTION=0.02 IMAGE_MARGIN=6 CELL_PATTERN='eco1_*' \
		openroad -no_init -no_splash -exit flow/save_eco_image.tcl > $(@:.png=.image.log) 2>&1

.PHONY: eco1-image
eco1-image: $(ECO1)/final/eco_cells.png
