# tumaco-lin build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD := build
STAMPS := $(BUILD)/stamps
LANE := $(BUILD)/lane
TOP := $(BUILD)/top
CI := $(BUILD)/ci

# The top that is signed off and handed off: the routed top after its timing ECOs
FINAL_TOP := $(TOP)/eco

.DEFAULT_GOAL := place

# Sources
COMMON_RTL = $(sort $(filter-out rtl/common/fakeram%,$(wildcard rtl/common/*.sv)))
LANE_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL = $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

# Content stamps
# Each stamp is rewritten only when the content behind it changes, so a fresh checkout with new file
# dates rebuilds nothing, and an edit rebuilds from the first stage that reads the file.
.PHONY: FORCE
FORCE:

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/tools.sum: FORCE
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); } 2>&1 | grep -v '^generated-by' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/%.list: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/lane_sources.list: LIST = $(LANE_RTL)
$(STAMPS)/top_sources.list: LIST = $(TOP_RTL)

sums = $(patsubst %,$(STAMPS)/%.sum,$(1))

# A layout stream from DEF: $(call stream,def,gds,block LEFs,block layouts,copy pins 0 or 1)
stream = klayout -zz -r flow/stream_gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd block_lefs="$(3)" \
	-rd block_gds="$(4)" -rd copy_pins=$(5) > $(basename $(2)).stream.log 2>&1 || { tail -20 $(basename $(2)).stream.log; exit 1; }

# A layout step: $(call layout_step,level,result folder,script,input)
layout_step = mkdir -p $(2) && LEVEL=$(1) RESULT_DIR=$(2) SDC_FILE=constraints/$(1)_func.sdc $(4) \
	$(call layout,$(3),$(2)/$(notdir $(basename $(3))).log)

LANE_FLOW := flow/load.tcl constraints/tumaco_lane_func.sdc flow/tumaco_lane_settings.tcl

# Lane synthesis
$(LANE)/synth/tumaco_lane.v: $(STAMPS)/lane_sources.list $(call sums,$(LANE_RTL) constraints/tumaco_lane_func.sdc tools/synth.tcl tools/tools.mk) $(STAMPS)/tools.sum
	@echo "lane: synthesis"
	mkdir -p $(@D)
	cp $(STAMPS)/lane_sources.list $(@D)/sources.txt
	$(call synthesize,tumaco_lane,$(@D),constraints/tumaco_lane_func.sdc,$(@D)/sources.txt,)
	cat $(@D)/threshold_mix.txt

# Lane floor plan, pins and taps
$(LANE)/floorplan/floorplan.odb: $(LANE)/synth/tumaco_lane.v $(call sums,$(LANE_FLOW) flow/lane_floorplan.tcl flow/lane_pins.tcl)
	@echo "lane: floor plan"
	$(call layout_step,tumaco_lane,$(@D),flow/lane_floorplan.tcl,INPUT_NETLIST=$<)

# Lane power grid
$(LANE)/pdn/pdn.odb: $(LANE)/floorplan/floorplan.odb $(call sums,$(LANE_FLOW) flow/lane_pdn.tcl)
	@echo "lane: power grid"
	$(call layout_step,tumaco_lane,$(@D),flow/lane_pdn.tcl,INPUT_DB=$<)

# Lane scan flop swap
$(LANE)/scan_swap/scan_swap.odb: $(LANE)/pdn/pdn.odb $(call sums,$(LANE_FLOW) flow/scan_swap.tcl)
	@echo "lane: scan swap"
	$(call layout_step,tumaco_lane,$(@D),flow/scan_swap.tcl,INPUT_DB=$<)

# Lane global placement
$(LANE)/global_place/global_place.odb: $(LANE)/scan_swap/scan_swap.odb $(call sums,$(LANE_FLOW) flow/global_place.tcl)
	@echo "lane: global placement"
	$(call layout_step,tumaco_lane,$(@D),flow/global_place.tcl,INPUT_DB=$<)

# Lane scan stitch
$(LANE)/scan_stitch/scan_stitch.odb: $(LANE)/global_place/global_place.odb $(call sums,$(LANE_FLOW) flow/scan_stitch.tcl)
	@echo "lane: scan stitch"
	$(call layout_step,tumaco_lane,$(@D),flow/scan_stitch.tcl,INPUT_DB=$<)

# Lane spare cell groups
$(LANE)/spares/spares.odb: $(LANE)/scan_stitch/scan_stitch.odb $(call sums,$(LANE_FLOW) flow/spare_cells.tcl)
	@echo "lane: spare cells"
	$(call layout_step,tumaco_lane,$(@D),flow/spare_cells.tcl,INPUT_DB=$<)
	tail -2 $(@D)/spares.txt

$(LANE)/spares/spares.def $(LANE)/spares/tumaco_lane.v: $(LANE)/spares/spares.odb
	@test -f $@

# Lane detailed placement
$(LANE)/place/placed.odb: $(LANE)/spares/spares.odb $(call sums,$(LANE_FLOW) flow/detail_place.tcl flow/scan_enable_tree.tcl flow/report_placed.tcl)
	@echo "lane: detailed placement"
	$(call layout_step,tumaco_lane,$(@D),flow/detail_place.tcl,INPUT_DB=$<)
	cat $(@D)/reports/summary.txt

$(LANE)/place/placed.def: $(LANE)/place/placed.odb
	@test -f $@

ROUTE_FLOW := flow/report_stage.tcl
TWO_CORNERS := CORNERS="slow fast"

# Lane clock tree, with its late branch and the ck_d2 offset
$(LANE)/clock_tree/clock_tree.odb: $(LANE)/place/placed.odb $(call sums,$(LANE_FLOW) flow/lane_clock.tcl flow/clock_balance.tcl)
	@echo "lane: clock tree"
	$(call layout_step,tumaco_lane,$(@D),flow/lane_clock.tcl,INPUT_DB=$<)
	cat $(@D)/clock_insertion.txt

# Lane timing repair behind the tree, at both corners
$(LANE)/clock/clock.odb: $(LANE)/clock_tree/clock_tree.odb $(call sums,$(LANE_FLOW) flow/clock_repair.tcl $(ROUTE_FLOW))
	@echo "lane: timing repair behind the clock tree"
	$(call layout_step,tumaco_lane,$(@D),flow/clock_repair.tcl,INPUT_DB=$< $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt

# Lane hold repair in shift mode
$(LANE)/shift_hold/shift_hold.odb: $(LANE)/clock/clock.odb $(call sums,$(LANE_FLOW) constraints/tumaco_lane_shift.sdc flow/shift_hold.tcl $(ROUTE_FLOW))
	@echo "lane: hold repair in shift mode"
	$(call layout_step,tumaco_lane,$(@D),flow/shift_hold.tcl,INPUT_DB=$< SDC_FILE=constraints/tumaco_lane_shift.sdc $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt

# Lane hold from scan_enable in shift mode, one corner a session, which must be met before routing
$(LANE)/shift_hold/%/scan_enable_hold.txt: $(LANE)/shift_hold/shift_hold.odb $(call sums,$(LANE_FLOW) constraints/tumaco_lane_shift.sdc flow/scan_enable_hold.tcl)
	@echo "lane: hold from scan_enable in shift mode, $* corner"
	$(call layout_step,tumaco_lane,$(@D),flow/scan_enable_hold.tcl,INPUT_DB=$< SDC_FILE=constraints/tumaco_lane_shift.sdc CORNER=$*)
	cat $@

# Lane global route
$(LANE)/global_route/global_route.odb: $(LANE)/shift_hold/shift_hold.odb $(LANE)/shift_hold/slow/scan_enable_hold.txt $(LANE)/shift_hold/fast/scan_enable_hold.txt $(call sums,$(LANE_FLOW) flow/global_route.tcl $(ROUTE_FLOW))
	@echo "lane: global route"
	$(call layout_step,tumaco_lane,$(@D),flow/global_route.tcl,INPUT_DB=$< $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt

# Lane detailed route
$(LANE)/detail_route/detail_route.odb: $(LANE)/global_route/global_route.odb $(call sums,$(LANE_FLOW) flow/detail_route.tcl)
	@echo "lane: detailed route"
	$(call layout_step,tumaco_lane,$(@D),flow/detail_route.tcl,INPUT_DB=$<)

# Lane fill, final database, netlist and parasitics
$(LANE)/final/final.odb: $(LANE)/detail_route/detail_route.odb $(call sums,$(LANE_FLOW) flow/final.tcl $(ROUTE_FLOW))
	@echo "lane: fill and final database"
	$(call layout_step,tumaco_lane,$(@D),flow/final.tcl,INPUT_DB=$< $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt

$(LANE)/final/final.def $(LANE)/final/tumaco_lane.v $(LANE)/final/tumaco_lane.spef: $(LANE)/final/final.odb
	@test -f $@

# Lane layout, with its pin shapes drawn on the metal too, so that the top's wires join them
$(LANE)/final/final.gds: $(LANE)/final/final.def flow/stream_gds.py
	@echo "lane: layout stream"
	$(call stream,$<,$@,,,1)

# Lane abstract and timing views for the top, from the routed lane, a session for each corner
LANE_VIEW_INPUTS := $(LANE)/final/final.odb $(LANE)/final/tumaco_lane.spef $(call sums,$(LANE_FLOW) flow/lane_abstract.tcl)

$(LANE)/abstract/tumaco_lane_slow.lib: $(LANE_VIEW_INPUTS)
	@echo "lane: abstract and slow timing view"
	$(call layout_step,tumaco_lane,$(@D),flow/lane_abstract.tcl,INPUT_DB=$< SPEF_FILE=$(LANE)/final/tumaco_lane.spef CORNER=slow)

$(LANE)/abstract/tumaco_lane.lef $(LANE)/abstract/tumaco_lane_insertion.txt: $(LANE)/abstract/tumaco_lane_slow.lib

$(LANE)/abstract/tumaco_lane_%.lib: $(LANE_VIEW_INPUTS)
	@echo "lane: $* timing view"
	$(call layout_step,tumaco_lane,$(LANE)/abstract/$*,flow/lane_abstract.tcl,INPUT_DB=$< SPEF_FILE=$(LANE)/final/tumaco_lane.spef CORNER=$*)
	mv $(LANE)/abstract/$*/tumaco_lane_$*.lib $@

# Lane equivalence of a netlist against the RTL: $(call lane_equivalence,netlist,folder)
lane_equivalence = $(call equivalence_job,tumaco_lane,$(1),$(2),$(STAMPS)/lane_sources.list,$(LANE)/synth/stages,,scan_out,ck_adc,scan_enable)

EQUIVALENCE_TOOLS := tools/equivalence.sh tools/equivalence.job.in tools/drop_ports.py

$(LANE)/scan_stitch/equivalent: $(LANE)/scan_stitch/scan_stitch.odb $(STAMPS)/lane_sources.list $(call sums,$(LANE_RTL) $(EQUIVALENCE_TOOLS))
	@echo "lane: equivalence of the stitched netlist"
	$(call lane_equivalence,$(LANE)/scan_stitch/tumaco_lane.v,$(LANE)/scan_stitch/equivalence)
	touch $@

$(LANE)/spares/equivalent: $(LANE)/spares/spares.odb $(STAMPS)/lane_sources.list $(call sums,$(LANE_RTL) $(EQUIVALENCE_TOOLS))
	@echo "lane: equivalence of the netlist with spares"
	$(call lane_equivalence,$(LANE)/spares/tumaco_lane.v,$(LANE)/spares/equivalence)
	touch $@

$(LANE)/place/equivalent: $(LANE)/place/placed.odb $(STAMPS)/lane_sources.list $(call sums,$(LANE_RTL) $(EQUIVALENCE_TOOLS))
	@echo "lane: equivalence of the placed netlist"
	$(call lane_equivalence,$(LANE)/place/tumaco_lane.v,$(LANE)/place/equivalence)
	touch $@

# Floor plan and scan check of a layout: $(call check_floorplan,level,def,report,variables)
check_floorplan = mkdir -p $(dir $(3)) && LEVEL=$(1) DEF_FILE=$(2) $(4) \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(3)

$(LANE)/spares/floorplan_check.txt: $(LANE)/spares/spares.odb $(call sums,scripts/check_floorplan.tcl scripts/check_floorplan_tumaco_lane.tcl flow/tumaco_lane_settings.tcl)
	@echo "lane: floor plan check"
	$(call check_floorplan,tumaco_lane,$(LANE)/spares/spares.def,$@)

$(LANE)/place/floorplan_check.txt: $(LANE)/place/placed.odb $(call sums,scripts/check_floorplan.tcl scripts/check_floorplan_tumaco_lane.tcl flow/tumaco_lane_settings.tcl)
	@echo "lane: floor plan check"
	$(call check_floorplan,tumaco_lane,$(LANE)/place/placed.def,$@)

# The same check on the final lane, so that what the tree, the repairs and routing did to the spare groups
# and the pins is seen on the layout that is handed on
$(LANE)/final/floorplan_check.txt: $(LANE)/final/final.odb $(call sums,scripts/check_floorplan.tcl scripts/check_floorplan_tumaco_lane.tcl flow/tumaco_lane_settings.tcl)
	@echo "lane: floor plan check on the final layout"
	$(call check_floorplan,tumaco_lane,$(LANE)/final/final.def,$@)

# Floor plan check on a spoiled copy of the stitched lane
# The copy has scan_enable moved to the south edge and one scan input cut, so the check must fail on both.
$(CI)/spoiled_lane.def: $(LANE)/scan_stitch/scan_stitch.odb
	mkdir -p $(@D)
	sed -e '/^    - scan_enable + NET/,/PLACED/ s/PLACED ( \([0-9-]*\) [0-9-]* )/PLACED ( \1 0 )/' \
		-e '0,/ ( [^()]* SI )/s///' $(LANE)/scan_stitch/scan_stitch.def > $@

.PHONY: check-floorplan-spoiled
check-floorplan-spoiled: $(CI)/spoiled_lane.def
	@echo "lane: floor plan check on a spoiled layout, which must fail"
	if $(call check_floorplan,tumaco_lane,$<,$(CI)/spoiled_check.txt); then \
		echo "the floor plan check passed a spoiled layout"; exit 1; fi
	grep -q "^FAIL pins_north" $(CI)/spoiled_check.txt
	grep -q "^FAIL scan_chain_count" $(CI)/spoiled_check.txt
	@echo "the floor plan check failed the spoiled layout, as it must"

# Floor plan check on the stitched lane, which has no spare cells yet, so the spare checks must fail
.PHONY: check-spares-missing
check-spares-missing: $(LANE)/scan_stitch/scan_stitch.odb
	@echo "lane: floor plan check on a layout without spare cells, which must fail"
	if $(call check_floorplan,tumaco_lane,$(LANE)/scan_stitch/scan_stitch.def,$(CI)/no_spares_check.txt); then \
		echo "the floor plan check passed a layout without spare cells"; exit 1; fi
	grep -q "^FAIL spare_mix" $(CI)/no_spares_check.txt
	grep -q "^FAIL spare_share" $(CI)/no_spares_check.txt
	grep -q "^FAIL spare_spread" $(CI)/no_spares_check.txt
	@echo "the floor plan check failed the layout without spare cells, as it must"

# Floor plan check on the placed lane with one spare register moved 30 um from its group, which must fail
$(CI)/split_group_lane.def: $(LANE)/place/placed.def tests/cases/spoil_def.py
	mkdir -p $(@D)
	python3 tests/cases/spoil_def.py --component spare_4_4_register_0 --move 30 $< $@

.PHONY: check-spare-groups-split
check-spare-groups-split: $(CI)/split_group_lane.def
	@echo "lane: floor plan check on a layout with one spare group split, which must fail"
	if $(call check_floorplan,tumaco_lane,$<,$(CI)/split_group_check.txt); then \
		echo "the floor plan check passed a split spare group"; exit 1; fi
	grep "^FAIL spare_groups .*spare_4_4" $(CI)/split_group_check.txt
	@echo "the floor plan check failed the split spare group, as it must"

# Pictures

# One of the lane's spare groups with its neighbours, for the run record
$(LANE)/final/spare_group.png: $(LANE)/final/final.def flow/save_eco_image.tcl
	LEVEL=tumaco_lane DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.01 IMAGE_MARGIN=3 \
		CELL_PATTERN='spare_4_4_*' openroad -no_init -no_splash -exit flow/save_eco_image.tcl > $(@:.png=.image.log) 2>&1

$(BUILD)/%.png: $(BUILD)/%.def flow/save_image.tcl
	LEVEL=$(if $(findstring /top/,$@),tumaco_lin,tumaco_lane) DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		LANE_LEF=$(LANE)/abstract/tumaco_lane.lef IMAGE_RESOLUTION=$(if $(findstring /top/,$@),0.25,0.1) \
		openroad -no_init -no_splash -exit flow/save_image.tcl > $(@:.png=.image.log) 2>&1

.PHONY: lane-spare-image
lane-spare-image: $(LANE)/final/spare_group.png

.PHONY: lane-synth lane-floorplan lane-pdn lane-scan-swap lane-global-place lane-scan-stitch lane-place lane-abstract lane-image lane-check lane-equivalence
.PHONY: lane-clock-tree lane-clock lane-global-route lane-detail-route lane-final
lane-synth: $(LANE)/synth/tumaco_lane.v
lane-floorplan: $(LANE)/floorplan/floorplan.odb
lane-pdn: $(LANE)/pdn/pdn.odb
lane-scan-swap: $(LANE)/scan_swap/scan_swap.odb
lane-global-place: $(LANE)/global_place/global_place.odb
lane-scan-stitch: $(LANE)/scan_stitch/scan_stitch.odb
lane-place: $(LANE)/place/placed.odb
lane-abstract: $(foreach corner,slow typical fast,$(LANE)/abstract/tumaco_lane_$(corner).lib)
lane-image: $(LANE)/place/placed.png
lane-check: $(LANE)/place/floorplan_check.txt $(LANE)/final/floorplan_check.txt
lane-equivalence: $(LANE)/place/equivalent
lane-clock-tree: $(LANE)/clock_tree/clock_tree.odb
lane-clock: $(LANE)/clock/clock.odb
lane-global-route: $(LANE)/global_route/global_route.odb
lane-detail-route: $(LANE)/detail_route/detail_route.odb
lane-final: $(LANE)/final/final.odb $(LANE)/final/final.gds $(LANE)/final/final.png lane-abstract

# Top synthesis, with the lane as a black box
$(TOP)/synth/tumaco_lin.v: $(STAMPS)/top_sources.list $(call sums,$(TOP_RTL) constraints/tumaco_lin_func.sdc tools/synth.tcl tools/tools.mk) $(STAMPS)/tools.sum
	@echo "top: synthesis"
	mkdir -p $(@D)
	cp $(STAMPS)/top_sources.list $(@D)/sources.txt
	$(call synthesize,tumaco_lin,$(@D),constraints/tumaco_lin_func.sdc,$(@D)/sources.txt,tumaco_lane)
	cat $(@D)/threshold_mix.txt

TOP_FLOW := flow/load.tcl constraints/tumaco_lin_func.sdc flow/tumaco_lin_settings.tcl
TOP_BLOCK := LANE_LEF=$(LANE)/abstract/tumaco_lane.lef LANE_VIEWS=$(LANE)/abstract
LANE_VIEWS := $(foreach corner,slow typical fast,$(LANE)/abstract/tumaco_lane_$(corner).lib)

# Top floor plan, memories, lanes, pins and taps
$(TOP)/floorplan/floorplan.odb: $(TOP)/synth/tumaco_lin.v $(LANE)/abstract/tumaco_lane_slow.lib $(call sums,$(TOP_FLOW) flow/top_floorplan.tcl flow/top_pins.tcl flow/tumaco_lin_pins.txt)
	@echo "top: floor plan"
	$(call layout_step,tumaco_lin,$(@D),flow/top_floorplan.tcl,$(TOP_BLOCK) INPUT_NETLIST=$<)

# Top power grid
$(TOP)/pdn/pdn.odb: $(TOP)/floorplan/floorplan.odb $(call sums,$(TOP_FLOW) flow/top_pdn.tcl)
	@echo "top: power grid"
	$(call layout_step,tumaco_lin,$(@D),flow/top_pdn.tcl,$(TOP_BLOCK) INPUT_DB=$<)

# Top scan flop swap
$(TOP)/scan_swap/scan_swap.odb: $(TOP)/pdn/pdn.odb $(call sums,$(TOP_FLOW) flow/scan_swap.tcl)
	@echo "top: scan swap"
	$(call layout_step,tumaco_lin,$(@D),flow/scan_swap.tcl,$(TOP_BLOCK) INPUT_DB=$<)

# Top global placement
$(TOP)/global_place/global_place.odb: $(TOP)/scan_swap/scan_swap.odb $(call sums,$(TOP_FLOW) flow/global_place.tcl)
	@echo "top: global placement"
	$(call layout_step,tumaco_lin,$(@D),flow/global_place.tcl,$(TOP_BLOCK) INPUT_DB=$<)

# Top scan stitch
$(TOP)/scan_stitch/scan_stitch.odb: $(TOP)/global_place/global_place.odb $(call sums,$(TOP_FLOW) flow/scan_stitch.tcl flow/revision_cells.tcl)
	@echo "top: scan stitch"
	$(call layout_step,tumaco_lin,$(@D),flow/scan_stitch.tcl,$(TOP_BLOCK) INPUT_DB=$<)

# Top spare cell groups, in the top's own rows
$(TOP)/spares/spares.odb: $(TOP)/scan_stitch/scan_stitch.odb $(call sums,$(TOP_FLOW) flow/spare_cells.tcl)
	@echo "top: spare cells"
	$(call layout_step,tumaco_lin,$(@D),flow/spare_cells.tcl,$(TOP_BLOCK) INPUT_DB=$<)
	tail -2 $(@D)/spares.txt

$(TOP)/spares/spares.def: $(TOP)/spares/spares.odb
	@test -f $@

# Top detailed placement
$(TOP)/place/placed.odb: $(TOP)/spares/spares.odb $(call sums,$(TOP_FLOW) flow/detail_place.tcl flow/scan_enable_tree.tcl flow/report_placed.tcl)
	@echo "top: detailed placement"
	$(call layout_step,tumaco_lin,$(@D),flow/detail_place.tcl,$(TOP_BLOCK) INPUT_DB=$<)
	cat $(@D)/reports/summary.txt

$(TOP)/place/placed.def: $(TOP)/place/placed.odb
	@test -f $@

# Top clock tree: the trunk to the lanes, the registers, the dividers and the memories
$(TOP)/clock_tree/clock_tree.odb: $(TOP)/place/placed.odb $(LANE_VIEWS) $(LANE)/abstract/tumaco_lane_insertion.txt $(call sums,$(TOP_FLOW) flow/top_clock.tcl flow/clock_balance.tcl)
	@echo "top: clock tree"
	$(call layout_step,tumaco_lin,$(@D),flow/top_clock.tcl,$(TOP_BLOCK) INPUT_DB=$< LANE_INSERTION=$(LANE)/abstract/tumaco_lane_insertion.txt)
	cat $(@D)/clock_insertion.txt

# Top timing repair behind the tree, at both corners
$(TOP)/clock/clock.odb: $(TOP)/clock_tree/clock_tree.odb $(call sums,$(TOP_FLOW) flow/clock_repair.tcl $(ROUTE_FLOW))
	@echo "top: timing repair behind the clock tree"
	$(call layout_step,tumaco_lin,$(@D),flow/clock_repair.tcl,$(TOP_BLOCK) INPUT_DB=$< $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt

# Top hold repair in shift mode
# The shift constraints time scan_enable from the mean arrival of each clock's port registers, the earliest
# of which (ck_pt) lies about 450 ps ahead of the ck_adc registers.
$(TOP)/shift_hold/shift_hold.odb: $(TOP)/clock/clock.odb $(call sums,$(TOP_FLOW) constraints/tumaco_lin_shift.sdc flow/shift_hold.tcl $(ROUTE_FLOW))
	@echo "top: hold repair in shift mode"
	$(call layout_step,tumaco_lin,$(@D),flow/shift_hold.tcl,$(TOP_BLOCK) INPUT_DB=$< SDC_FILE=constraints/tumaco_lin_shift.sdc $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt

# Top hold from scan_enable in shift mode, one corner a session, which must be met before routing
$(TOP)/shift_hold/%/scan_enable_hold.txt: $(TOP)/shift_hold/shift_hold.odb $(call sums,$(TOP_FLOW) constraints/tumaco_lin_shift.sdc flow/scan_enable_hold.tcl) $(LANE_VIEWS)
	@echo "top: hold from scan_enable in shift mode, $* corner"
	$(call layout_step,tumaco_lin,$(@D),flow/scan_enable_hold.tcl,$(TOP_BLOCK) INPUT_DB=$< SDC_FILE=constraints/tumaco_lin_shift.sdc CORNER=$*)
	cat $@

# Top global route
$(TOP)/global_route/global_route.odb: $(TOP)/shift_hold/shift_hold.odb $(TOP)/shift_hold/slow/scan_enable_hold.txt $(TOP)/shift_hold/fast/scan_enable_hold.txt $(call sums,$(TOP_FLOW) flow/top_global_route.tcl $(ROUTE_FLOW))
	@echo "top: global route"
	$(call layout_step,tumaco_lin,$(@D),flow/top_global_route.tcl,$(TOP_BLOCK) INPUT_DB=$< $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt

# Top detailed route
$(TOP)/detail_route/detail_route.odb: $(TOP)/global_route/global_route.odb $(call sums,$(TOP_FLOW) flow/detail_route.tcl)
	@echo "top: detailed route"
	$(call layout_step,tumaco_lin,$(@D),flow/detail_route.tcl,$(TOP_BLOCK) INPUT_DB=$<)

# Top fill, final database, netlist and parasitics
$(TOP)/final/final.odb: $(TOP)/detail_route/detail_route.odb $(call sums,$(TOP_FLOW) flow/final.tcl $(ROUTE_FLOW))
	@echo "top: fill and final database"
	$(call layout_step,tumaco_lin,$(@D),flow/final.tcl,$(TOP_BLOCK) INPUT_DB=$< $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt

$(TOP)/final/final.def $(TOP)/final/tumaco_lin.v $(TOP)/final/tumaco_lin.spef: $(TOP)/final/final.odb
	@test -f $@

# Top layout, merged with the lane's and the cells', the memories left empty as the kit has no layout of them
$(TOP)/final/final.gds: $(TOP)/final/final.def $(LANE)/final/final.gds $(LANE)/abstract/tumaco_lane.lef flow/stream_gds.py
	@echo "top: layout stream"
	$(call stream,$<,$@,$(LANE)/abstract/tumaco_lane.lef,$(LANE)/final/final.gds,0)

# Top ECO on the routed database in functional mode: port clocks, setup and hold, timed on the extracted
# parasitics, then routed and filled again
$(TOP)/eco_func/final.odb: $(TOP)/final/final.odb $(TOP)/final/tumaco_lin.spef $(call sums,$(TOP_FLOW) flow/top_eco.tcl flow/route_markers.tcl $(ROUTE_FLOW))
	@echo "top: functional ECO on the routed database"
	$(call layout_step,tumaco_lin,$(@D),flow/top_eco.tcl,$(TOP_BLOCK) INPUT_DB=$< SPEF_FILE=$(word 2,$^) $(TWO_CORNERS))
	cat $(@D)/reports/summary.txt

$(TOP)/eco_func/tumaco_lin.spef $(TOP)/eco_func/tight_endpoints.txt: $(TOP)/eco_func/final.odb
	@test -f $@

# Top hold ECO in shift mode on the functional ECO's database, the slow corner first
# The later port registers and the routed wires leave shift-mode hold misses that the shift-mode stage
# before routing could not see. The divider bypass clocks the divided registers earlier in shift mode,
# so the same paths are one-cycle paths in functional mode: the stage times shift mode at the functional
# period, and the repair adds no delay that the functional setup cannot take. Each pass times one
# corner alone. At SS the bypass runs furthest ahead of the functional tree, so the divided registers'
# misses are largest (up to 33.6 ps in the first build of release 1.2, against 6.3 ps at FF), and setup
# is judged at the corner that binds it. In that build a session of both corners read misses that
# neither corner alone has, and the repair put 112 ps of buffers on a functional path with 67 ps to
# spare. The cause was not traced: the shift constraints create no divided clock.
shift_eco = $(call layout_step,tumaco_lin,$(@D),flow/top_eco.tcl,$(TOP_BLOCK) INPUT_DB=$< SPEF_FILE=$(word 2,$^) \
	SDC_FILE=constraints/tumaco_lin_shift.sdc SHIFT_PERIOD=941.176 ECO_MODE=shift \
	TIGHT_ENDPOINTS=$(TOP)/eco_func/tight_endpoints.txt CORNERS=$(1) $(2))

$(TOP)/eco_shift_slow/final.odb: $(TOP)/eco_func/final.odb $(TOP)/eco_func/tumaco_lin.spef $(TOP)/eco_func/tight_endpoints.txt $(call sums,$(TOP_FLOW) constraints/tumaco_lin_shift.sdc flow/top_eco.tcl flow/route_markers.tcl $(ROUTE_FLOW))
	@echo "top: shift-mode hold ECO on the routed database, slow corner"
	$(call shift_eco,slow)
	cat $(@D)/reports/summary.txt

$(TOP)/eco_shift_slow/tumaco_lin.spef: $(TOP)/eco_shift_slow/final.odb
	@test -f $@

# The same ECO at the fast corner alone, on the slow pass's database, mending register inputs only
# A register input mended at SS can still lie under the hold margin at FF: after the slow pass of run
# R6, u_delay_tracker.step_skip[18] had +0.3 ps of shift-mode hold at FF in the flow's own timing and
# -0.4 ps in flat timing, while sign-off, which reads the lanes by their views, passed it.
$(TOP)/eco/final.odb: $(TOP)/eco_shift_slow/final.odb $(TOP)/eco_shift_slow/tumaco_lin.spef $(TOP)/eco_func/tight_endpoints.txt $(call sums,$(TOP_FLOW) constraints/tumaco_lin_shift.sdc flow/top_eco.tcl flow/route_markers.tcl $(ROUTE_FLOW))
	@echo "top: shift-mode hold ECO on the routed database, fast corner"
	$(call shift_eco,fast,HOLD_REPAIR=0)
	cat $(@D)/reports/summary.txt

$(TOP)/eco/final.def $(TOP)/eco/tumaco_lin.v $(TOP)/eco/tumaco_lin.spef $(TOP)/eco/reports/summary.txt: $(TOP)/eco/final.odb
	@test -f $@

# Timing of the final top in both modes, one corner a session, which must still be met after the ECOs
# Shift mode is timed at the tester's period, and each corner in a session of its own, as sign-off
# times them.
TOP_FINAL_TIMING := $(foreach mode,functional shift,$(foreach corner,slow fast,$(TOP)/eco/$(mode)/$(corner)/reports/summary.txt))

# $(call final_timing,folder,corner,constraints): false on a tool error or on any negative slack
final_timing = $(call layout_step,tumaco_lin,$(1),flow/top_check.tcl,$(TOP_BLOCK) INPUT_DB=$(TOP)/eco/final.odb \
	SPEF_FILE=$(TOP)/eco/tumaco_lin.spef CORNER=$(2) SDC_FILE=$(3)) && cat $(1)/reports/summary.txt && \
	! grep -E '^(slow|fast)_(setup|hold)_worst_slack_ps -' $(1)/reports/summary.txt

$(TOP)/eco/%/reports/summary.txt: $(TOP)/eco/final.odb $(TOP)/eco/tumaco_lin.spef $(call sums,$(TOP_FLOW) constraints/tumaco_lin_shift.sdc flow/top_check.tcl $(ROUTE_FLOW))
	@echo "top: $(subst /, timing at the ,$*) corner after the ECOs"
	$(call final_timing,$(TOP)/eco/$*,$(notdir $*),constraints/tumaco_lin_$(if $(filter shift/%,$*),shift,func).sdc) || \
		{ echo "$(subst /, timing missed at the ,$*) corner after the ECOs"; exit 1; }

$(TOP)/eco/final.gds: $(TOP)/eco/final.def $(LANE)/final/final.gds $(LANE)/abstract/tumaco_lane.lef flow/stream_gds.py
	@echo "top: layout stream after the ECO"
	$(call stream,$<,$@,$(LANE)/abstract/tumaco_lane.lef,$(LANE)/final/final.gds,0)

$(TOP)/place/floorplan_check.txt: $(TOP)/place/placed.odb $(call sums,scripts/check_floorplan.tcl scripts/check_floorplan_tumaco_lin.tcl flow/tumaco_lin_settings.tcl flow/tumaco_lin_pins.txt)
	@echo "top: floor plan check"
	$(call check_floorplan,tumaco_lin,$(TOP)/place/placed.def,$@,LANE_LEF=$(LANE)/abstract/tumaco_lane.lef)

# The same check on the top after its ECOs, the layout that is handed on
$(TOP)/eco/floorplan_check.txt: $(TOP)/eco/final.def $(call sums,scripts/check_floorplan.tcl scripts/check_floorplan_tumaco_lin.tcl flow/tumaco_lin_settings.tcl flow/tumaco_lin_pins.txt)
	@echo "top: floor plan check on the final layout"
	$(call check_floorplan,tumaco_lin,$<,$@,LANE_LEF=$(LANE)/abstract/tumaco_lane.lef)

# Floor plan check on the placed top with pt_in[26] one track (36 nm) east of its place in the pin table,
# which must fail
$(CI)/moved_pin_top.def: $(TOP)/place/placed.def
	mkdir -p $(@D)
	awk '/^    - pt_in\[26\] /{pin=1} pin && /\+ FIXED \(/{$$4=$$4+36; pin=0; sub(/^/,"        ")} {print}' $< > $@
	! cmp -s $< $@

.PHONY: check-pin-table-moved
check-pin-table-moved: $(CI)/moved_pin_top.def
	@echo "top: floor plan check on a layout with one pin off the pin table, which must fail"
	if $(call check_floorplan,tumaco_lin,$<,$(CI)/moved_pin_check.txt,LANE_LEF=$(LANE)/abstract/tumaco_lane.lef); then \
		echo "the floor plan check passed a pin off the pin table"; exit 1; fi
	grep -E '^FAIL pin_table .*1 differ: pt_in\[26\]:M3,235368,0,235386,37;' $(CI)/moved_pin_check.txt
	@echo "the floor plan check failed the moved pin, as it must"

# Floor plan check on the placed top with one revision pair split and one tie cell removed, which must fail
# Bit 3's TIEHI moves 30 um east, and bit 5 loses its TIELO, the cell that gives the bit in release 1.2.
revision_cell = 'u_ahb_slave.revision_bits\[$(1)\].u_revision_bit.u_tie_$(2)'

$(CI)/split_revision_top.def: $(TOP)/place/placed.def tests/cases/spoil_def.py
	mkdir -p $(@D)
	python3 tests/cases/spoil_def.py --component $(call revision_cell,3,high) --move 30 $< $@.moved
	python3 tests/cases/spoil_def.py --component $(call revision_cell,5,low) --remove $@.moved $@
	rm $@.moved

.PHONY: check-revision-pairs-split
check-revision-pairs-split: $(CI)/split_revision_top.def
	@echo "top: floor plan check on a layout with a revision pair split and a tie cell missing, which must fail"
	if $(call check_floorplan,tumaco_lin,$<,$(CI)/split_revision_check.txt,LANE_LEF=$(LANE)/abstract/tumaco_lane.lef); then \
		echo "the floor plan check passed a split revision pair"; exit 1; fi
	grep -E "^FAIL revision_pairs .*missing: 5 split: (.* )?3:[0-9.]+um" $(CI)/split_revision_check.txt
	@echo "the floor plan check failed the split revision pair and the missing tie cell, as it must"

.PHONY: top-synth top-floorplan top-pdn top-scan-swap top-global-place top-scan-stitch top-place top-image top-check
.PHONY: top-clock-tree top-clock top-shift-hold top-global-route top-detail-route top-final top-eco final
top-synth: $(TOP)/synth/tumaco_lin.v
top-floorplan: $(TOP)/floorplan/floorplan.odb
top-pdn: $(TOP)/pdn/pdn.odb
top-scan-swap: $(TOP)/scan_swap/scan_swap.odb
top-global-place: $(TOP)/global_place/global_place.odb
top-scan-stitch: $(TOP)/scan_stitch/scan_stitch.odb
top-place: $(TOP)/place/placed.odb
top-image: $(TOP)/place/placed.png
top-check: $(TOP)/place/floorplan_check.txt $(TOP)/eco/floorplan_check.txt
top-clock-tree: $(TOP)/clock_tree/clock_tree.odb
top-clock: $(TOP)/clock/clock.odb
top-shift-hold: $(TOP)/shift_hold/shift_hold.odb
top-global-route: $(TOP)/global_route/global_route.odb
top-detail-route: $(TOP)/detail_route/detail_route.odb
top-final: $(TOP)/final/final.odb $(TOP)/final/final.gds $(TOP)/final/final.png
top-eco: $(TOP)/eco/final.odb $(TOP)/eco/final.gds $(TOP)/eco/final.png $(TOP_FINAL_TIMING)

# Both levels routed, with their layouts and the lane's views
final: lane-final top-final

# Clock arrival at every register of both levels from the ck_adc port, flat, at each corner
# A miss at either corner fails the target, after both corners have been measured.
clock_targets = TOP_NETLIST=$(FINAL_TOP)/tumaco_lin.v TOP_SPEF=$(FINAL_TOP)/tumaco_lin.spef \
	LANE_NETLIST=$(LANE)/final/tumaco_lane.v LANE_SPEF=$(LANE)/final/tumaco_lane.spef $(1) \
	$(call flat_timing,scripts/clock_targets.tcl,$(2))

.PHONY: clock-targets check-clock-targets-spoiled
clock-targets: $(FINAL_TOP)/final.odb $(LANE)/final/final.odb
	@echo "clock targets at the slow and fast corners"
	mkdir -p $(BUILD)/clock_targets
	status=0; for corner in slow fast; do \
		$(call clock_targets,CORNER=$$corner REPORT_FILE=$(BUILD)/clock_targets/$$corner.txt,$(BUILD)/clock_targets/$$corner.log) || status=1; \
		cat $(BUILD)/clock_targets/$$corner.txt; done; exit $$status

# The check must fail when the lane's parasitics are missing, as a check that cannot run
check-clock-targets-spoiled: $(LANE)/final/final.odb
	@echo "clock targets without the lane's parasitics, which must fail"
	mkdir -p $(CI)
	if TOP_NETLIST=$(FINAL_TOP)/tumaco_lin.v TOP_SPEF=$(FINAL_TOP)/tumaco_lin.spef LANE_NETLIST=$(LANE)/final/tumaco_lane.v \
		LANE_SPEF=$(CI)/missing.spef CORNER=slow REPORT_FILE=$(CI)/clock_targets_spoiled.txt \
		$(call flat_timing,scripts/clock_targets.tcl,$(CI)/clock_targets_spoiled.log); then \
		echo "the clock target check passed without parasitics"; exit 1; fi
	grep -q "^FAIL inputs" $(CI)/clock_targets_spoiled.log
	@echo "the clock target check failed without parasitics, as it must"

# The check must fail when the ck_adc window is moved 100 ps early, off every measured register
.PHONY: check-clock-targets-window
check-clock-targets-window: $(FINAL_TOP)/final.odb $(LANE)/final/final.odb
	@echo "clock targets against a ck_adc window 100 ps early, which must fail"
	mkdir -p $(CI)
	if $(call clock_targets,CORNER=slow CK_ADC_WINDOW="445 545" REPORT_FILE=$(CI)/clock_targets_window.txt,$(CI)/clock_targets_window.log); then \
		echo "the clock target check passed a window that no register meets"; exit 1; fi
	grep -q "^FAIL insertion_slow_ck_adc_top" $(CI)/clock_targets_window.txt
	grep -q "^FAIL insertion_slow_ck_adc_u_lane0" $(CI)/clock_targets_window.txt
	@echo "the clock target check failed the early window, as it must"

# Continuous integration: the lane through global placement, scan stitch and spare cells, its equivalence
# and its floor plan, on the spare stage and on the final lane
.PHONY: ci-flow
ci-flow: $(LANE)/spares/equivalent $(LANE)/spares/floorplan_check.txt $(LANE)/final/floorplan_check.txt
	@mkdir -p $(CI)
	@cp $(LANE)/spares/spares.def $(CI)/tumaco_lane.def
	@echo "ci-flow: lane synthesized, placed, stitched, given its spare cells, proved equal to the RTL and checked against its floor plan, there and routed"

# Both levels placed
.PHONY: place
place: lane-place top-place

.PHONY: clean-lane clean-top
clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

# Simulations and continuous integration
include tools/sims.mk
include ci.mk
include checks.mk
include handoff.mk
include eco.mk

# Top pin table from release 1.1's abstract, which fixes every later revision's pins
PIN_SOURCE := 0bb627c
.PHONY: pin-table
pin-table:
	mkdir -p $(BUILD)
	git show $(PIN_SOURCE):views/tumaco_lin.lef > $(BUILD)/pin_source.lef
	python3 scripts/pin_table.py $(BUILD)/pin_source.lef \
		--source "release 1.1's abstract, views/tumaco_lin.lef at commit $(PIN_SOURCE)" > $(BUILD)/pin_table.txt
	mv $(BUILD)/pin_table.txt flow/tumaco_lin_pins.txt
