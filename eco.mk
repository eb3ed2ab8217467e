# A functional ECO on the routed top
# Name the change with ECO=NAME: its RTL and bench changes are eco/NAME_rtl.patch and eco/NAME_tb.patch,
# and its points eco/NAME_points.txt. Release 1.1 was made so, as eco1 on release 1.0's routed top (commit 0bb627c).

ECO ?=
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/$(ECO)_rtl.patch eco/$(ECO)_tb.patch
ECO_POINTS := eco/$(ECO)_points.txt

# Stop at once when no change is named
ifneq ($(filter eco-% check-eco-points-spoiled,$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error name the change with ECO=NAME, whose patches and points are under eco/)
endif
endif

# Patched copy of the RTL and the testbench
# The sources stay as they are. The copy is laid anew whenever a source or a patch changes.
$(ECO_SRC)/applied: $(STAMPS)/top_sources.list $(call sums,$(TOP_RTL) $(wildcard tb/*.sv) $(ECO_PATCHES))
	@echo "$(ECO): patched sources"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# Synthesis of the patched top, as the routed top was synthesized
# It gives sign-off's equivalence its reference netlist and the equivalence checks their hints.
$(ECO_DIR)/synth/tumaco_lin.v: $(ECO_SRC)/applied $(call sums,constraints/tumaco_lin_func.sdc tools/synth.tcl tools/tools.mk) $(STAMPS)/tools.sum
	@echo "$(ECO): synthesis of the patched top"
	mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $(@D)/sources.txt
	$(call synthesize,tumaco_lin,$(@D),constraints/tumaco_lin_func.sdc,$(@D)/sources.txt,tumaco_lane)
	cat $(@D)/threshold_mix.txt

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/tumaco_lin.v

ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
NETLIST_EQUIVALENCE_TOOLS := tools/netlist_equivalence.sh tools/equivalence_differences.py tools/drop_ports.py

# Equivalence of a top netlist with the patched top's synthesis: $(call eco_equivalence,netlist,folder[,differ])
eco_equivalence = $(call netlist_equivalence,$(ECO_DIR)/synth/tumaco_lin.v,$(1),$(2),$(LANE)/final/tumaco_lane.v,scan_out,ck_adc hclk ck_pt,scan_enable scan_mode,$(3))

# Registers of the routed top whose next state differs under the patched RTL
# The check must find differences here, since the patch changes the function, and they name the registers.
$(ECO_DIR)/diff/registers.txt: $(TOP)/eco/tumaco_lin.v $(ECO_DIR)/synth/tumaco_lin.v $(LANE)/final/tumaco_lane.v $(call sums,$(NETLIST_EQUIVALENCE_TOOLS))
	@echo "$(ECO): registers of the routed top that differ from the patched top's synthesis"
	mkdir -p $(@D)
	$(call eco_equivalence,$<,$(@D)/release,differ)
	cp $(@D)/release/differences.txt $@
	cat $@

# Cells to add and pins to move, found in the routed netlist
# The netlist with the edits made is proved equal to the patched synthesis before the layout takes them.
$(ECO_DIR)/points/edits.txt: $(TOP)/eco/tumaco_lin.v $(ECO_DIR)/diff/registers.txt $(ECO_DIR)/synth/tumaco_lin.v \
		$(call sums,$(ECO_POINTS) scripts/eco_points.py $(NETLIST_EQUIVALENCE_TOOLS))
	@echo "$(ECO): points of the change in the routed netlist"
	mkdir -p $(@D)
	python3 scripts/eco_points.py --netlist $< --top tumaco_lin --name $(ECO) --points $(ECO_POINTS) \
		--differing $(ECO_DIR)/diff/registers.txt --liberty $(ECO_LIBERTY) --output $@.new \
		--edited-netlist $(@D)/tumaco_lin.v | tee $(@D)/points.log
	$(call eco_equivalence,$(@D)/tumaco_lin.v,$(@D)/equivalence)
	mv $@.new $@

# The change on the routed top: new cells placed among locked ones, only the touched nets routed
$(ECO_DIR)/final/final.odb: $(TOP)/eco/final.odb $(TOP)/eco/tumaco_lin.spef $(ECO_DIR)/points/edits.txt $(call sums,$(TOP_FLOW) flow/top_function_eco.tcl $(ROUTE_FLOW))
	@echo "$(ECO): the change on the routed top"
	$(call layout_step,tumaco_lin,$(@D),flow/top_function_eco.tcl,$(TOP_BLOCK) INPUT_DB=$< SPEF_FILE=$(word 2,$^) \
		EDITS_FILE=$(ECO_DIR)/points/edits.txt $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt $(@D)/reports/through_new_cells.txt
	if grep -E '^(slow|fast)_(setup|hold)_worst_slack_ps -' $(@D)/reports/summary.txt; then echo "timing missed after the change"; exit 1; fi

$(ECO_DIR)/final/final.def $(ECO_DIR)/final/tumaco_lin.v $(ECO_DIR)/final/tumaco_lin.spef $(ECO_DIR)/final/reports/summary.txt: $(ECO_DIR)/final/final.odb
	@test -f $@

$(ECO_DIR)/final/final.gds: $(ECO_DIR)/final/final.def $(LANE)/final/final.gds $(LANE)/abstract/tumaco_lane.lef flow/stream_gds.py
	@echo "$(ECO): layout stream"
	$(call stream,$<,$@,$(LANE)/abstract/tumaco_lane.lef,$(LANE)/final/final.gds,0)

# Proof that the changed top equals the patched top's synthesis, register by register
$(ECO_DIR)/final/equivalent: $(ECO_DIR)/final/tumaco_lin.v $(ECO_DIR)/synth/tumaco_lin.v $(LANE)/final/tumaco_lane.v $(call sums,$(NETLIST_EQUIVALENCE_TOOLS))
	@echo "$(ECO): equivalence of the changed top with the patched top's synthesis"
	$(call eco_equivalence,$<,$(ECO_DIR)/final/equivalence)
	touch $@

.PHONY: eco-diff eco-points eco-layout eco-equivalence
eco-diff: $(ECO_DIR)/diff/registers.txt
eco-points: $(ECO_DIR)/points/edits.txt
eco-layout: $(ECO_DIR)/final/final.odb $(ECO_DIR)/final/final.gds $(ECO_DIR)/final/final.png $(ECO_DIR)/final/equivalent
eco-equivalence: $(ECO_DIR)/final/equivalent

$(ECO_DIR)/final/final.png: $(ECO_DIR)/final/final.def flow/save_image.tcl
	LEVEL=tumaco_lin DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen LANE_LEF=$(LANE)/abstract/tumaco_lane.lef \
		IMAGE_RESOLUTION=0.25 openroad -no_init -no_splash -exit flow/save_image.tcl > $(@:.png=.image.log) 2>&1

# The point search must fail on a busy register that does not reach the status bit, and on a
# list of differing registers that leaves one out
# The first case was written for eco1's points, which name the capture's busy register. A new change
# spoils a point of its own list in the same way.
ECO_SPOILED := $(ECO_DIR)/spoiled
.PHONY: check-eco-points-spoiled
check-eco-points-spoiled: $(ECO_DIR)/diff/registers.txt
	@echo "$(ECO): point search with a wrong busy register, which must fail"
	mkdir -p $(ECO_SPOILED)
	sed 's/u_capture_control.busy /u_capture_control.waiting /' $(ECO_POINTS) > $(ECO_SPOILED)/wrong_busy.txt
	! cmp -s $(ECO_POINTS) $(ECO_SPOILED)/wrong_busy.txt
	if python3 scripts/eco_points.py --netlist $(TOP)/eco/tumaco_lin.v --top tumaco_lin --name $(ECO) --points $(ECO_SPOILED)/wrong_busy.txt \
		--differing $(ECO_DIR)/diff/registers.txt --liberty $(ECO_LIBERTY) --output $(ECO_SPOILED)/wrong_busy.edits \
		> $(ECO_SPOILED)/wrong_busy.log; then echo "the point search passed a wrong busy register"; exit 1; fi
	grep "^FAIL eco_points: no pin of .*response_data\[0\]" $(ECO_SPOILED)/wrong_busy.log
	@echo "$(ECO): point search against a list of differing registers without one, which must fail"
	sed '$$d' $(ECO_DIR)/diff/registers.txt > $(ECO_SPOILED)/short_differing.txt
	if python3 scripts/eco_points.py --netlist $(TOP)/eco/tumaco_lin.v --top tumaco_lin --name $(ECO) --points $(ECO_POINTS) \
		--differing $(ECO_SPOILED)/short_differing.txt --liberty $(ECO_LIBERTY) --output $(ECO_SPOILED)/short.edits \
		> $(ECO_SPOILED)/short_differing.log; then echo "the point search passed a short list"; exit 1; fi
	grep "^FAIL eco_points: the equivalence check found" $(ECO_SPOILED)/short_differing.log
	@echo "$(ECO): the point search failed both spoiled inputs, as it must"

# Picture of the new cells and their nets, for the run record
$(ECO_DIR)/final/eco_cells.png: $(ECO_DIR)/final/final.def flow/save_eco_image.tcl
	LEVEL=tumaco_lin DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen LANE_LEF=$(LANE)/abstract/tumaco_lane.lef \
		IMAGE_RESOLUTION=0.02 IMAGE_MARGIN=6 CELL_PATTERN='$(ECO)_*' \
		openroad -no_init -no_splash -exit flow/save_eco_image.tcl > $(@:.png=.image.log) 2>&1

.PHONY: eco-image
eco-image: $(ECO_DIR)/final/eco_cells.png
