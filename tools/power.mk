# LANE PORT TRACE (Poppy)
# Lane 0's ports over about 2,000 core cycles of the workload, on the RTL.
# The run must pass the testbench, or the trace is not taken.
POPPY ?= poppy
lane_ports_files = $(shell $(PYTHON) -c 'import json, glob; d = json.load(open("designs/mlse_top.json")); \
  print(" ".join(d["files"] + sorted(glob.glob("rtl/models/*.sv")) + d["bench"]["files"]))')

$(LANE_PORTS_VCD): designs/mlse_top.json scripts/power/lane_ports.sv $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv)
	@mkdir -p $(@D)
	@printf '%s\n' $(lane_ports_files) scripts/power/lane_ports.sv > $(@D)/lane_ports.f
	@$(POPPY) sim -f $(@D)/lane_ports.f --top mlse_tb --timescale 1ns/1ps --seed 1 --threads 4 +test=workload \
		+trace_file=$@.new > $(@D)/lane_ports.log 2>&1 || { tail -5 $(@D)/lane_ports.log; rm -f $@.new; exit 1; }
	@test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(@D)/lane_ports.log | tail -1)" = "BENCH PASS" \
		|| { echo "lane ports: the workload did not pass ($(@D)/lane_ports.log)"; rm -f $@.new; exit 1; }
	@test -s $@.new && mv $@.new $@
	@echo "lane ports: $@"

# LANE POWER ESTIMATE (laypnr)
# The power of a lane layout on the activity that the sign-off power step
# wrote for the same netlist, for judging layout changes between sign-off
# runs, and the core_clk tree as built. Both read the routed database and
# the flow's extracted wires. The sign-off command's power figure stays the
# only one that is recorded as the design's.
POWER_LAYOUT_DIR ?= $(BUILD)/lane
POWER_ACTIVITY ?= $(BUILD)/signoff/mlse_lane/activity/activity.tcl
POWER_OUT ?= $(BUILD)/lane/power
POWER_THREADS ?= 4
power_lefs := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
power_env = PLATFORM_DIR=$(PLATFORM_DIR) POWER_LAYOUT=$(POWER_LAYOUT_DIR)/pnr/6_final.odb \
	POWER_SPEF=$(POWER_LAYOUT_DIR)/final/mlse_lane.spef POWER_SDC=$(LANE_FUNC_SDC) POWER_ACTIVITY=$(POWER_ACTIVITY)

.PHONY: power-estimate-lane clock-tree-lane

# $(call power_estimate,NAME,EXTRA ENVIRONMENT): one estimate and its tables.
define power_estimate
	@mkdir -p $(POWER_OUT)
	@test -s $(POWER_ACTIVITY) || { echo "power: no activity file $(POWER_ACTIVITY)"; exit 1; }
	@env $(power_env) $(2) POWER_OUT=$(POWER_OUT)/$(1).tsv $(LAYPNR) -threads $(POWER_THREADS) -exit scripts/power/estimate.tcl \
		> $(POWER_OUT)/$(1).log 2>&1 || { tail -5 $(POWER_OUT)/$(1).log; exit 1; }
	@grep '^estimate:' $(POWER_OUT)/$(1).log
	@$(PYTHON) scripts/power/breakdown.py --power $(POWER_OUT)/$(1).tsv --netlist $(POWER_LAYOUT_DIR)/final/mlse_lane.v \
		$(addprefix --lef ,$(power_lefs)) > $(POWER_OUT)/$(1).rpt
	@cat $(POWER_OUT)/$(1).rpt
endef

power-estimate-lane:
	$(call power_estimate,workload,)
	$(call power_estimate,clock_only,POWER_CLOCK_ONLY=1)

clock-tree-lane:
	@mkdir -p $(POWER_OUT)
	@env PLATFORM_DIR=$(PLATFORM_DIR) TREE_LAYOUT=$(POWER_LAYOUT_DIR)/pnr/6_final.odb TREE_SPEF=$(POWER_LAYOUT_DIR)/final/mlse_lane.spef \
		TREE_SDC=$(LANE_FUNC_SDC) $(LAYPNR) -threads $(POWER_THREADS) -exit scripts/power/clock_tree.tcl \
		> $(POWER_OUT)/clock_tree.log 2>&1 || { tail -5 $(POWER_OUT)/clock_tree.log; exit 1; }
	@sed -n '/^clock_tree:/,$$p' $(POWER_OUT)/clock_tree.log | tee $(POWER_OUT)/clock_tree.rpt
