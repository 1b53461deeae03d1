# CONTINUOUS INTEGRATION
# The bench and the early sign-off runs call the sign-off command with folders of
# their own, so that the runs can go side by side (make -j).
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_CORES ?= 4

.PHONY: ci ci-model ci-bench-lane ci-bench-top ci-early-lane ci-early-top ci-eq-lane ci-gating
.PHONY: ci-eco-bench-lane ci-eco-bench-top ci-eco-hold

ci: ci-model ci-bench-top ci-bench-lane ci-early-top ci-early-lane ci-eq-lane ci-lane ci-gating \
  ci-eco-bench-top ci-eco-bench-lane ci-eco-hold
	@echo "ci: every step passed"

# MODEL
ci-model:
	python3 model/gen_cases.py --check
	python3 -m pytest -q tests

# BENCH
# The 1.1 base runs the locked testbench alone. Its RTL is frozen, and the
# coverage and mutant draws run on the patched RTL of the ECO configurations,
# which holds all of it. Static pattern rules, since make looks up no implicit
# rule for a phony target.
ci-bench-lane ci-bench-top: ci-bench-%:
	$(SIGNOFF) run signoff/mlse_$*.toml --only lock,design,bench --out $(CI_OUT)/bench-$* -j $(CI_CORES)

# RELEASE 1.2
# The patched testbench on the patched RTL through the ECO configurations, and
# the output hold's own checks: the new run fails on the 1.1 RTL, the mutants
# of the hold logic, and the monitor of the exact cycle.
ci-eco-bench-lane ci-eco-bench-top: ci-eco-bench-%: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/mlse_$*_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco-bench-$* -j $(CI_CORES)

ci-eco-hold:
	$(MAKE) -j 2 hold-on-1.1 hold-mutants hold-monitor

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
