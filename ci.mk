# Continuous integration

CI_JOBS ?= 8
CI_OUT := build/ci/signoff

.PHONY: ci ci-function ci-early ci-sims

# Run everything that a landing must pass
ci: ci-function ci-flow ci-early ci-sims
	@echo "ci: every check passed"

# Check the bench, its mutants and the design descriptions of both levels
ci-function:
	@echo "ci: lock, design, bench and mutants of the lane"
	signoff run signoff/tumaco_lane.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/lane
	@echo "ci: lock, design, bench and mutants of the top"
	signoff run signoff/tumaco_lin.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(CI_OUT)/top

# Hold each level's constraints and taps to its limits before routing
ci-early: $(LANE)/scan_stitch/scan_stitch.odb $(TOP)/synth/tumaco_lin.v lane-abstract
	@echo "ci: early sign-off of the lane on its stitched placement"
	signoff run signoff/tumaco_lane.toml --early $(LANE)/scan_stitch/scan_stitch.def -j $(CI_JOBS) --out $(CI_OUT)/lane_early
	@echo "ci: early sign-off of the top on its synthesized netlist"
	signoff run signoff/tumaco_lin.toml --early $(TOP)/synth/tumaco_lin.v -j $(CI_JOBS) --out $(CI_OUT)/top_early

# Run the divider-phase and four-state simulations
ci-sims: sim-dividers sim-xprop
