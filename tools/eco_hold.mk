# OUTPUT HOLD CHECKS OF RELEASE 1.2 (Poppy)
# The runs take the patched sources in $(ECO_SRC), so this file is read after
# eco/eco.mk. HOLD_TEST is the testbench run of the hold, and the monitor of
# tests/eco/output_hold_tb.sv compares the lanes' outputs cycle by cycle with
# the same run on the 1.1 RTL.
POPPY ?= poppy
PYTHON ?= python3
HOLD_DIR ?= $(BUILD)/checks/eco_hold
HOLD_MUTANT_DIR ?= $(HOLD_DIR)/mutants
HOLD_TEST ?= overrun_hold
HOLD_SEED ?= 1
HOLD_TIMESCALE := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' \
  designs/mlse_top.json)

# Poppy keeps one busy thread more than --threads asks for, so a run on its
# own takes 3 and each mutant 1, which holds make -j 2 to four cores.
HOLD_THREADS ?= 3
HOLD_MUTANT_THREADS ?= 1

HOLD_MONITOR_FILES := tests/eco/output_hold_pkg.sv tests/eco/output_hold_monitor.sv tests/eco/output_hold_tb.sv

# $(call hold_files,DESIGN): the RTL of DESIGN, the simulation models and the patched testbench
hold_files = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + sys.argv[3:] \
  + json.load(open(sys.argv[2]))["bench"]["files"]))' $(1) $(ECO_SRC)/designs/mlse_top.json $(sort $(wildcard rtl/models/*.sv))

# $(call hold_run,FOLDER,TOP,THREADS,OPTIONS): one run on FOLDER/files.f, with
# its exit status, last verdict line and wall time written to FOLDER/result.
hold_run = { status=0; start=$$(date +%s.%N); \
  $(POPPY) sim -f $(1)/files.f --top $(2) --timescale $(HOLD_TIMESCALE) --seed $(HOLD_SEED) \
    --threads $(3) --build-threads $(3) $(4) +test=$(HOLD_TEST) > $(1)/sim.log 2>&1 || status=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/sim.log | tail -1 || true); \
  printf 'exit %s\nverdict %s\nseconds %.1f\n' $$status "$$verdict" $$seconds > $(1)/result; }

hold_passed = grep -qx 'exit 0' $(1)/result && grep -qx 'verdict BENCH PASS' $(1)/result

.PHONY: hold-files hold-bench hold-on-1.1 hold-reference hold-monitor-patched hold-monitor hold-mutants

hold-files: $(ECO_SRC)/applied
	@mkdir -p $(HOLD_DIR)/bench $(HOLD_DIR)/on_1.1 $(HOLD_DIR)/reference $(HOLD_DIR)/monitor
	@$(call hold_files,$(ECO_SRC)/designs/mlse_top.json) > $(HOLD_DIR)/bench/files.f
	@$(call hold_files,designs/mlse_top.json) > $(HOLD_DIR)/on_1.1/files.f
	@cat $(HOLD_DIR)/on_1.1/files.f > $(HOLD_DIR)/reference/files.f
	@printf '%s\n' $(HOLD_MONITOR_FILES) >> $(HOLD_DIR)/reference/files.f
	@cat $(HOLD_DIR)/bench/files.f > $(HOLD_DIR)/monitor/files.f
	@printf '%s\n' $(HOLD_MONITOR_FILES) >> $(HOLD_DIR)/monitor/files.f

# PATCHED TESTBENCH
# The run on the patched RTL must pass, and on the 1.1 RTL it must fail on
# words that leave the overrun lane during its hold.
hold-bench: hold-files
	@$(call hold_run,$(HOLD_DIR)/bench,mlse_tb,$(HOLD_THREADS),)
	@echo "hold-bench: $$(tr '\n' ' ' < $(HOLD_DIR)/bench/result)($(HOLD_DIR)/bench/sim.log)"
	@$(call hold_passed,$(HOLD_DIR)/bench)

hold-on-1.1: hold-files
	@$(call hold_run,$(HOLD_DIR)/on_1.1,mlse_tb,$(HOLD_THREADS),)
	@grep -E '^ERROR ' $(HOLD_DIR)/on_1.1/sim.log | head -12 > $(HOLD_DIR)/on_1.1/failing.txt || true
	@cat $(HOLD_DIR)/on_1.1/failing.txt
	@echo "hold-on-1.1: $$(tr '\n' ' ' < $(HOLD_DIR)/on_1.1/result)($(HOLD_DIR)/on_1.1/sim.log)"
	@if grep -qx 'exit 0' $(HOLD_DIR)/on_1.1/result || ! grep -qx 'verdict BENCH FAIL' $(HOLD_DIR)/on_1.1/result \
	  || ! grep -q '^ERROR .* frm_valid during its output hold' $(HOLD_DIR)/on_1.1/sim.log; then \
	  echo "hold-on-1.1: the run on the 1.1 RTL did not fail on words during the output hold"; exit 1; \
	fi
	@echo "hold-on-1.1: the run fails on the 1.1 RTL, as it must"

# MONITOR
# The reference is the run on the 1.1 RTL, where the monitor must also fail on
# words and taps in the hold. The run on the patched RTL must then pass.
HOLD_TRACE := $(HOLD_DIR)/reference/trace.hex

hold-reference: hold-files
	@rm -f $(HOLD_TRACE)
	@$(call hold_run,$(HOLD_DIR)/reference,output_hold_tb,$(HOLD_THREADS),+hold_record=$(HOLD_TRACE))
	@grep -E '^hold: ' $(HOLD_DIR)/reference/sim.log || true
	@echo "hold-reference: $$(tr '\n' ' ' < $(HOLD_DIR)/reference/result)($(HOLD_DIR)/reference/sim.log)"
	@if ! grep -q '^HOLD ERROR .* in the hold' $(HOLD_DIR)/reference/sim.log || ! tail -1 $(HOLD_TRACE) | grep -q '^ff'; then \
	  echo "hold-reference: the run on the 1.1 RTL did not fail in the hold or left no whole trace"; exit 1; \
	fi
	@echo "hold-reference: the monitor fails on the 1.1 RTL, as it must, and its trace is $(HOLD_TRACE)"

hold-monitor-patched: hold-reference
	@$(call hold_run,$(HOLD_DIR)/monitor,output_hold_tb,$(HOLD_THREADS),+hold_reference=$(HOLD_TRACE))
	@grep -E '^(hold: |HOLD ERROR )' $(HOLD_DIR)/monitor/sim.log || true
	@echo "hold-monitor: $$(tr '\n' ' ' < $(HOLD_DIR)/monitor/result)($(HOLD_DIR)/monitor/sim.log)"

# The monitor's mutants count only if the run on the patched RTL passed.
hold-monitor: hold-monitor-patched $(addprefix hold-mutant-,$(shell $(PYTHON) scripts/eco/hold_mutants.py names --judge monitor))
	@$(PYTHON) scripts/eco/hold_mutants.py summary --judge monitor --baseline $(HOLD_DIR)/monitor --out $(HOLD_MUTANT_DIR) \
	  | tee $(HOLD_DIR)/monitor/mutants.txt
	@$(call hold_passed,$(HOLD_DIR)/monitor) || { echo "hold-monitor: the run on the patched RTL failed"; exit 1; }

# MUTANTS
# Each mutant is a changed copy of the patched lane from
# scripts/eco/hold_mutants.py, in its own folder, so make -j runs them side by
# side. A mutant whose pattern does not match leaves no run, and the summary
# fails on it. The testbench judges most of them, and the monitor those that
# no port shows.
HOLD_BENCH_MUTANTS := $(shell $(PYTHON) scripts/eco/hold_mutants.py names --judge bench)
HOLD_MONITOR_MUTANTS := $(shell $(PYTHON) scripts/eco/hold_mutants.py names --judge monitor)

.PHONY: $(addprefix hold-mutant-,$(HOLD_BENCH_MUTANTS) $(HOLD_MONITOR_MUTANTS))

$(addprefix hold-mutant-,$(HOLD_BENCH_MUTANTS)): hold-mutant-%: hold-bench
	@rm -rf $(HOLD_MUTANT_DIR)/$*
	@mkdir -p $(HOLD_MUTANT_DIR)/$*
	@if $(PYTHON) scripts/eco/hold_mutants.py apply $* --source $(ECO_SRC) --files $(HOLD_DIR)/bench/files.f \
	    --out $(HOLD_MUTANT_DIR)/$*; then \
	  $(call hold_run,$(HOLD_MUTANT_DIR)/$*,mlse_tb,$(HOLD_MUTANT_THREADS),); \
	  echo "hold-mutants: $* $$(tr '\n' ' ' < $(HOLD_MUTANT_DIR)/$*/result)"; \
	fi

$(addprefix hold-mutant-,$(HOLD_MONITOR_MUTANTS)): hold-mutant-%: hold-reference
	@rm -rf $(HOLD_MUTANT_DIR)/$*
	@mkdir -p $(HOLD_MUTANT_DIR)/$*
	@if $(PYTHON) scripts/eco/hold_mutants.py apply $* --source $(ECO_SRC) --files $(HOLD_DIR)/monitor/files.f \
	    --out $(HOLD_MUTANT_DIR)/$*; then \
	  $(call hold_run,$(HOLD_MUTANT_DIR)/$*,output_hold_tb,$(HOLD_MUTANT_THREADS),+hold_reference=$(HOLD_TRACE)); \
	  echo "hold-mutants: $* $$(tr '\n' ' ' < $(HOLD_MUTANT_DIR)/$*/result)"; \
	fi

hold-mutants: $(addprefix hold-mutant-,$(HOLD_BENCH_MUTANTS))
	@$(PYTHON) scripts/eco/hold_mutants.py summary --judge bench --out $(HOLD_MUTANT_DIR) | tee $(HOLD_MUTANT_DIR)/summary.txt
