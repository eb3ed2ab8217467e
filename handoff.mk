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
TOP_FINAL := $(TOP)/eco/final.odb $(TOP)/eco/tumaco_lin.spef
HANDOFF_INPUTS := $(TOP_FINAL) $(TOP)/eco/tumaco_lin.v $(TOP)/eco/final.gds \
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
handoff_session = $(call layout_step,tumaco_lin,$(2),$(1),$(TOP_BLOCK) INPUT_DB=$(TOP)/eco/final.odb \
	SPEF_FILE=$(TOP)/eco/tumaco_lin.spef CORNER=$(3) SDC_FILE=$(4))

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

$(HANDOFF_WORK)/timing_slow/tumaco_lin.lef: $(HANDOFF_WORK)/timing_slow/tumaco_lin.lib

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
$(HANDOFF)/gds/tumaco_lin.gds: $(TOP)/eco/final.gds
	$(copy)
$(HANDOFF)/gds/tumaco_lane.gds: $(LANE)/final/final.gds
	$(copy)
$(HANDOFF)/lef/tumaco_lane.lef: $(LANE)/abstract/tumaco_lane.lef
	$(copy)
$(HANDOFF)/lib/tumaco_lane_%.lib: $(LANE)/abstract/tumaco_lane_%.lib
	$(copy)
$(HANDOFF)/verilog/tumaco_lin.v: $(TOP)/eco/tumaco_lin.v
	$(copy)
$(HANDOFF)/verilog/tumaco_lane.v: $(LANE)/final/tumaco_lane.v
	$(copy)
$(HANDOFF)/spef/tumaco_lin.spef: $(TOP)/eco/tumaco_lin.spef
	$(copy)
$(HANDOFF)/spef/tumaco_lane.spef: $(LANE)/final/tumaco_lane.spef
	$(copy)
$(HANDOFF)/sdc/source/%.sdc: constraints/%.sdc
	$(copy)

# Divider-phase simulation: the testbench, its command and the log of its last run
$(SIMS)/dividers/run.log $(SIMS)/dividers/files.f:
	@echo "handoff: $@ is missing, run make sim-dividers first"
	@exit 1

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

.PHONY: handoff handoff-views

handoff: $(HANDOFF)/manifest.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $(HANDOFF)/manifest.txt"

# Copy the views that integration reads into views/, to be committed
handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	mkdir -p views
	cp $^ views/
	@echo "handoff: $(words $^) views copied into views/"
