# FOUR-STATE CHECK OF THE ECO LANE NETLIST (Poppy)
# The testbench's xcheck run on the top's RTL with the routed lane netlist of
# release 1.2 in all eight lanes, from X, with cell models from the kit's
# Liberty. tests/eco/xcheck_eco_tb.sv binds a monitor into every lane that
# checks output_hold_n, frm_valid and tap_valid from the lane's datapath
# reset on.
POPPY ?= poppy
PYTHON ?= python3
XCHECK_ECO_DIR ?= $(BUILD)/checks/eco_xcheck
XCHECK_ECO_NETLIST ?= $(BUILD)/eco/lane/final/mlse_lane.v
XCHECK_ECO_SEED ?= 1
XCHECK_ECO_THREADS ?= 4
XCHECK_ECO_TIMEOUT ?= 3600
XCHECK_ECO_DESIGN = $(ECO_SRC)/designs/mlse_top.json

# Cell models come from the Liberty functions, as for the scan simulation. The
# kit's Verilog models are not used because they cover RVT alone and clock
# their flops through the delayed nets of timing checks.
XCHECK_ECO_MODELS := $(sort $(wildcard rtl/models/*.sv))
XCHECK_ECO_CLOCK_GATE_MODEL := rtl/models/ICGx2_ASAP7_75t_L.sv
XCHECK_ECO_MONITOR := tests/eco/xcheck_eco_pkg.sv tests/eco/xcheck_eco_monitor.sv tests/eco/xcheck_eco_tb.sv

XCHECK_ECO_BENCH = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  $(XCHECK_ECO_DESIGN))
XCHECK_ECO_TIMESCALE = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' \
  $(XCHECK_ECO_DESIGN))

# $(call xcheck_eco_files,FOLDER,NETLIST[,EXTRA MODELS]): cell models and
# FOLDER/files.f for one run. The top's RTL is the patched copy without the lane.
xcheck_eco_files = $(PYTHON) scripts/eco/xcheck_bench.py files --netlist $(2) --liberty-dir $(LIB_DIR) \
  --models $(XCHECK_ECO_MODELS) $(3) --clock-gate-model $(XCHECK_ECO_CLOCK_GATE_MODEL) --rtl $(TOP_RTL) \
  --bench $(XCHECK_ECO_BENCH) --monitor $(XCHECK_ECO_MONITOR) --out $(1)

# $(call xcheck_eco_run,FOLDER[,OPTIONS]): one run on FOLDER/files.f, with its
# exit status, last bench verdict, the monitor's verdict and the wall time
# written to FOLDER/result. The bench prints at most 40 errors, so its
# messages are counted among those.
xcheck_eco_run = { status=0; start=$$(date +%s.%N); \
  timeout $(XCHECK_ECO_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top xcheck_eco_tb --timescale $(XCHECK_ECO_TIMESCALE) \
    --seed $(XCHECK_ECO_SEED) --threads $(XCHECK_ECO_THREADS) --build-threads $(XCHECK_ECO_THREADS) $(2) \
    +test=xcheck +stitched_lanes > $(1)/sim.log 2>&1 || status=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/sim.log | tail -1 || true); \
  monitor=$$(grep -E '^xcheck-eco: (PASS|FAIL), [0-9]+ of [0-9]+ lanes checked$$' $(1)/sim.log | tail -1 || true); \
  printf 'exit %s\nverdict %s\nmonitor %s\nseconds %.1f\n' $$status "$$verdict" "$$monitor" $$seconds > $(1)/result; \
  grep -E '^xcheck-eco: ' $(1)/sim.log | grep -v ' datapath ' || true; \
  grep -E '^XCHECK ERROR ' $(1)/sim.log | head -4 || true; \
  grep -E '^ERROR [0-9.]+ ns: ' $(1)/sim.log | sed -E 's/^ERROR [0-9.]+ ns: //' | sort | uniq -c | sort -rn | head -8 \
    | sed 's/^ */bench errors printed: /' || true; \
  echo "xcheck-eco: $$(tr '\n' ' ' < $(1)/result)($(1)/sim.log)"; }

.PHONY: xcheck-eco xcheck-eco-selftest

# It holds only if the simulator exits with 0, the last bench verdict is BENCH
# PASS and the monitor passes with every lane checked.
xcheck-eco: $(ECO_SRC)/applied
	@mkdir -p $(XCHECK_ECO_DIR)
	@rm -f $(XCHECK_ECO_DIR)/result $(XCHECK_ECO_DIR)/sim.log
	@$(call xcheck_eco_files,$(XCHECK_ECO_DIR),$(XCHECK_ECO_NETLIST))
	@$(call xcheck_eco_run,$(XCHECK_ECO_DIR))
	@grep -qx 'exit 0' $(XCHECK_ECO_DIR)/result && grep -qx 'verdict BENCH PASS' $(XCHECK_ECO_DIR)/result \
	  && grep -qE '^monitor xcheck-eco: PASS, ([0-9]+) of \1 lanes checked$$' $(XCHECK_ECO_DIR)/result

# SELF-TEST
# Every case is a bad input that must fail for its own reason:
# - a cell model that starts at a value, refused before any run
# - the lane netlist with the hold flop's D on its own QN, so that reset
#   never clears the flag
# - every register starting at 0, so that the flag is known before any reset
# - the run cut before the datapath reset ends, so that no lane is checked
XCHECK_ECO_BAD := $(XCHECK_ECO_DIR)/selftest

# $(call xcheck_eco_expect,FOLDER,CASE,MESSAGE)
xcheck_eco_expect = if grep -qx 'exit 0' $(1)/result || ! grep -q '^monitor xcheck-eco: FAIL' $(1)/result \
    || ! grep -qE '$(3)' $(1)/sim.log; then \
    echo "xcheck-eco-selftest: $(2) did not fail on '$(3)' ($(1)/sim.log)"; exit 1; \
  fi; \
  echo "xcheck-eco-selftest: $(2) failed on '$(3)', as it must"

xcheck-eco-selftest: $(ECO_SRC)/applied
	@rm -rf $(XCHECK_ECO_BAD)
	@mkdir -p $(XCHECK_ECO_BAD)/start $(XCHECK_ECO_BAD)/loop $(XCHECK_ECO_BAD)/good $(XCHECK_ECO_BAD)/zero $(XCHECK_ECO_BAD)/cut

	sed 's/^\(  logic enable_latched\);/\1 = 1'"'"'b0;/; s/module ICGx2_ASAP7_75t_L/module ICGx2_ASAP7_75t_R/' \
	  $(XCHECK_ECO_CLOCK_GATE_MODEL) > $(XCHECK_ECO_BAD)/start/ICGx2_ASAP7_75t_R.sv
	@if $(call xcheck_eco_files,$(XCHECK_ECO_BAD)/start,$(XCHECK_ECO_NETLIST),$(XCHECK_ECO_BAD)/start/ICGx2_ASAP7_75t_R.sv) \
	  2> $(XCHECK_ECO_BAD)/start/bench.log; then \
	  echo "xcheck-eco-selftest: a model with a starting value was taken"; exit 1; \
	elif ! grep -q 'models that start at a value: ICGx2_ASAP7_75t_R' $(XCHECK_ECO_BAD)/start/bench.log; then \
	  cat $(XCHECK_ECO_BAD)/start/bench.log; echo "xcheck-eco-selftest: the model was refused for another reason"; exit 1; \
	fi
	@cat $(XCHECK_ECO_BAD)/start/bench.log
	@echo "xcheck-eco-selftest: the model with a starting value was refused, as it must be"

	$(PYTHON) scripts/eco/xcheck_bench.py fault --netlist $(XCHECK_ECO_NETLIST) --out $(XCHECK_ECO_BAD)/loop/mlse_lane.v
	@$(call xcheck_eco_files,$(XCHECK_ECO_BAD)/loop,$(XCHECK_ECO_BAD)/loop/mlse_lane.v)
	@$(call xcheck_eco_run,$(XCHECK_ECO_BAD)/loop)
	@$(call xcheck_eco_expect,$(XCHECK_ECO_BAD)/loop,the netlist whose hold flag never resets,^XCHECK ERROR .*: output_hold_n is x$$)

	@$(call xcheck_eco_files,$(XCHECK_ECO_BAD)/good,$(XCHECK_ECO_NETLIST))
	@cp $(XCHECK_ECO_BAD)/good/files.f $(XCHECK_ECO_BAD)/zero/
	@$(call xcheck_eco_run,$(XCHECK_ECO_BAD)/zero,--x-initial 0)
	@$(call xcheck_eco_expect,$(XCHECK_ECO_BAD)/zero,the run from 0,output_hold_n was known before the first clock edge)

	@cp $(XCHECK_ECO_BAD)/good/files.f $(XCHECK_ECO_BAD)/cut/
	@$(call xcheck_eco_run,$(XCHECK_ECO_BAD)/cut,+xcheck_eco_stop_ns=15)
	@$(call xcheck_eco_expect,$(XCHECK_ECO_BAD)/cut,the run cut at 15 ns,sts_reset never fell)

	@echo "xcheck-eco-selftest: every bad input failed as it must"
