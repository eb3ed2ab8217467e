# Continuous integration

CI_JOBS ?= 8
CI_PARALLEL ?= 3
CI_OUT := build/ci/signoff

# Flow steps take the sign-off runs' core count unless THREADS is given
ifeq ($(origin THREADS),file)
CI_THREADS := $(CI_JOBS)
else
CI_THREADS := $(THREADS)
endif

.PHONY: ci ci-checks ci-function ci-function-lane ci-function-top ci-early ci-early-lane ci-early-top ci-sims

# Run everything that a landing must pass
# The sign-off runs of the bench take CI_JOBS cores for most of the time, so they go one after the
# other, while the flow, the early sign-off and the simulations run beside them in the other job slots.
ci:
	$(MAKE) --no-print-directory -j $(CI_PARALLEL) ci-checks THREADS=$(CI_THREADS)
	@echo "ci: every check passed"

ci-checks: ci-function ci-early ci-flow ci-sims

# Check the bench, its mutants, its coverage and the design descriptions of both levels
ci-function: ci-function-lane ci-function-top

ci-function-lane:
	@echo "ci: lock, design, bench, mutants and coverage of the lane"
	signoff run signoff/tumaco_lane.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/lane \
		2>&1 | sed -u 's/^/lane function: /'

ci-function-top: | ci-function-lane
	@echo "ci: lock, design, bench, mutants and coverage of the top"
	signoff run signoff/tumaco_lin.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/top \
		2>&1 | sed -u 's/^/top function: /'

# Hold each level's constraints and taps to its limits before routing
# The lane's run starts on its stitched placement while the lane is routed for the top's views.
ci-early: ci-early-lane ci-early-top

ci-early-lane: $(LANE)/scan_stitch/scan_stitch.odb
	@echo "ci: early sign-off of the lane on its stitched placement"
	signoff run signoff/tumaco_lane.toml --early $(LANE)/scan_stitch/scan_stitch.def -j $(CI_JOBS) --out $(CI_OUT)/lane_early \
		2>&1 | sed -u 's/^/lane early: /'

ci-early-top: $(TOP)/synth/tumaco_lin.v lane-abstract
	@echo "ci: early sign-off of the top on its synthesized netlist"
	signoff run signoff/tumaco_lin.toml --early $(TOP)/synth/tumaco_lin.v -j $(CI_JOBS) --out $(CI_OUT)/top_early \
		2>&1 | sed -u 's/^/top early: /'

# Run the divider-phase, four-state and scan shift simulations
ci-sims: $(LANE)/final/final.odb sim-dividers sim-xprop sim-scan

# Let the scan shift wait for the routed lane that it reads when jobs run side by side
ifneq ($(filter ci ci-checks ci-sims,$(MAKECMDGOALS)),)
sim-scan: $(LANE)/final/final.odb
endif

# Threshold mix of the final netlists, the lane counted once for each copy
.PHONY: check-threshold-mix check-threshold-mix-spoiled
check-threshold-mix: $(LANE)/final/final.odb $(FINAL_TOP)/final.odb
	@echo "threshold mix of the final netlists"
	python3 scripts/check_threshold_mix.py "$(LANE)/final/tumaco_lane.v*4" $(FINAL_TOP)/tumaco_lin.v

# The check must fail on a netlist whose every cell is SLVT
check-threshold-mix-spoiled: $(FINAL_TOP)/final.odb
	mkdir -p $(CI)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /g; s/_ASAP7_75t_L /_ASAP7_75t_SL /g' $(FINAL_TOP)/tumaco_lin.v > $(CI)/all_slvt.v
	if python3 scripts/check_threshold_mix.py $(CI)/all_slvt.v; then echo "the threshold check passed an all-SLVT netlist"; exit 1; fi
	@echo "the threshold check failed an all-SLVT netlist, as it must"

# Rebuild every level to GDS and sign each off, lane first, then the project's own checks
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: lane-final top-final top-eco
	@echo "signoff: the lane"
	signoff run signoff/tumaco_lane.toml -j $(CI_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: the top"
	signoff run signoff/tumaco_lin.toml -j $(CI_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: the project's own checks on the top"
	$(MAKE) -k clock-targets check-threshold-mix sim-dividers sim-xprop sim-scan sim-scan-top sim-scan-top-broken sim-xprop-netlist flat-timing ir-sum scan-enable-timing lane-check top-check \
		NETLIST=$(FINAL_TOP)/tumaco_lin.v LANE_NETLIST=$(LANE)/final/tumaco_lane.v
