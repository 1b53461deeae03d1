# CONTINUOUS INTEGRATION
# The bench and the early sign-off runs call the sign-off command with folders of
# their own, so that the runs can go side by side (make -j).
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_CORES ?= 4

.PHONY: ci ci-model ci-bench-lane ci-early-lane ci-early-top ci-eq-lane ci-gating
.PHONY: ci-release-bench-lane ci-release-bench-top ci-eco-hold ci-bench-1.3

ci: ci-model ci-bench-lane ci-early-top ci-early-lane ci-eq-lane ci-lane ci-gating \
  ci-release-bench-top ci-release-bench-lane ci-eco-hold ci-bench-1.3
	@echo "ci: every step passed"

# MODEL
ci-model:
	python3 model/gen_cases.py --check
	python3 -m pytest -q tests

# BENCH
# The lane's 1.1 base runs the locked testbench alone. The release sources,
# patched testbench included, run with coverage and mutants through the
# release configurations.
ci-bench-lane:
	$(SIGNOFF) run signoff/mlse_lane.toml --only lock,design,bench --out $(CI_OUT)/bench-lane -j $(CI_CORES)

ci-release-bench-lane: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/$(LANE_CONFIG).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/release-bench-lane -j $(CI_CORES)

ci-release-bench-top: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/release-bench-top -j $(CI_CORES)

# RELEASE CHECKS
# The output hold of 1.2: its run fails on the 1.1 RTL, the mutants of the hold
# logic and the monitor of the exact cycle. The runs of 1.3 on the register
# block and epoch timer: each passes on the release sources and fails on 1.2's.
ci-eco-hold:
	$(MAKE) -j 2 hold-on-1.1 hold-mutants hold-monitor

ci-bench-1.3:
	$(MAKE) -j 2 bench-1.3 bench-1.3-on-1.2

# SURVIVOR GATES
# The gate check on the RTL, its failing cases and the mutants on the group
# enables, in a make of their own so that its -j 2 holds.
ci-gating:
	$(MAKE) -j 2 gating-selftest gating-mutants

# EARLY SIGN-OFF
# The lane is judged on its globally placed layout, the top on its synthesized
# netlist, since CI does not place the top.
ci-early-lane: $(LANE_PNR)/3_global_place.odb
	$(SIGNOFF) run signoff/mlse_lane.toml --early $(LANE_PNR)/3_global_place.def --out $(CI_OUT)/early-lane -j $(CI_CORES)

ci-early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/mlse_top.toml --early $(TOP_NETLIST) --out $(CI_OUT)/early-top -j $(CI_CORES) \
		-D lane_lef= -D lane_lib_slow= -D lane_lib_typical= -D lane_lib_fast=

# LANE LAYOUT
ci-eq-lane: $(LANE_PNR)/3_global_place.odb
	$(MAKE) eq-lane LANE_EQ_NETLIST=$(LANE_PNR)/3_global_place.v
