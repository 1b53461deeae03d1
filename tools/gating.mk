# SURVIVOR GATE CHECK (Poppy)
# The testbench run GATING_TEST under tests/gating/survivor_gates_tb.sv, which
# counts the pulses of every survivor group clock gate in every engine.
POPPY ?= poppy
PYTHON ?= python3
GATING_DIR ?= $(BUILD)/checks/gating
GATING_MUTANT_DIR ?= $(GATING_DIR)/mutants
GATING_SELFTEST_DIR ?= $(GATING_DIR)/selftest
GATING_TEST ?= clock_stop
GATING_SEED ?= 1
GATING_DESIGN := designs/mlse_top.json

# Poppy keeps one busy thread more than --threads asks for, so a run on its
# own takes 3 and each mutant 1, which holds make -j 2 to four cores.
GATING_THREADS ?= 3
GATING_MUTANT_THREADS ?= 1

# The RTL, the simulation models, the testbench, then the gate check.
gating_json = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
GATING_FILES = $(call gating_json,$(GATING_DESIGN),["files"]) $(sort $(wildcard rtl/models/*.sv)) \
  $(call gating_json,$(GATING_DESIGN),["bench"]["files"]) \
  tests/gating/survivor_gate_pkg.sv tests/gating/survivor_gate_monitor.sv tests/gating/survivor_gates_tb.sv
GATING_TIMESCALE = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' \
  $(GATING_DESIGN))

# $(call gating_run,FOLDER,THREADS,OPTIONS): one run on FOLDER/files.f, with
# its exit status, last verdict line and wall time written to FOLDER/result.
gating_run = { status=0; start=$$(date +%s.%N); \
  $(POPPY) sim -f $(1)/files.f --top survivor_gates_tb --timescale $(GATING_TIMESCALE) --seed $(GATING_SEED) \
    --threads $(2) --build-threads $(2) $(3) +test=$(GATING_TEST) > $(1)/sim.log 2>&1 || status=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/sim.log | tail -1 || true); \
  printf 'exit %s\nverdict %s\nseconds %.1f\n' $$status "$$verdict" $$seconds > $(1)/result; }

.PHONY: gating gating-files gating-selftest gating-mutants

gating-files:
	@mkdir -p $(GATING_DIR)
	@printf '%s\n' $(GATING_FILES) > $(GATING_DIR)/files.f

# It holds only if the simulator exits with 0 and the last verdict line is BENCH PASS.
gating: gating-files
	@$(call gating_run,$(GATING_DIR),$(GATING_THREADS),)
	@grep -E '^gating: ' $(GATING_DIR)/sim.log || true
	@echo "gating: $$(tr '\n' ' ' < $(GATING_DIR)/result)($(GATING_DIR)/sim.log)"
	@grep -qx 'exit 0' $(GATING_DIR)/result && grep -qx 'verdict BENCH PASS' $(GATING_DIR)/result

# SELF-TEST
# The run on the RTL cut short, before any engine has finished a block and
# when only some have, so that the check must fail for want of blocks even
# though no pulse was wrong.
gating_expect_cut = { mkdir -p $(1); cp $(GATING_DIR)/files.f $(1)/files.f; \
  $(call gating_run,$(1),$(GATING_THREADS),+gating_stop_ns=$(2)); \
  if grep -qx 'exit 0' $(1)/result || ! grep -qx 'verdict BENCH FAIL' $(1)/result \
    || ! grep -qx 'gating: 0 gate errors, 0 bench errors' $(1)/sim.log || ! grep -q '^gating: FAIL, .*$(3)$$' $(1)/sim.log; then \
    echo "gating-selftest: the run cut at $(2) ns did not fail on '$(3)' ($(1)/sim.log)"; exit 1; \
  fi; \
  echo "gating-selftest: the run cut at $(2) ns failed on '$(3)', as it must"; }

gating-selftest: gating-files
	@$(call gating_expect_cut,$(GATING_SELFTEST_DIR)/no_block,30,no block was seen)
	@$(call gating_expect_cut,$(GATING_SELFTEST_DIR)/some_engines,130,engines never finished a block)

# MUTANTS
# Each mutant is a changed copy of the engine from scripts/gating_mutants.py,
# run in its own folder after the run on the RTL has passed, so make -j runs
# them side by side. A mutant whose pattern does not match leaves no run, and
# the summary fails on it.
GATING_MUTANTS := $(shell $(PYTHON) scripts/gating_mutants.py names)
GATING_ZERO_START := $(shell $(PYTHON) scripts/gating_mutants.py names --zero-start)
GATING_MUTANT_RUNS := $(addprefix gating-mutant-,$(GATING_MUTANTS))

.PHONY: $(GATING_MUTANT_RUNS)

$(GATING_MUTANT_RUNS): gating-mutant-%: gating
	@rm -rf $(GATING_MUTANT_DIR)/$*
	@mkdir -p $(GATING_MUTANT_DIR)/$*
	@if $(PYTHON) scripts/gating_mutants.py apply $* --files $(GATING_DIR)/files.f --out $(GATING_MUTANT_DIR)/$*; then \
	  $(call gating_run,$(GATING_MUTANT_DIR)/$*,$(GATING_MUTANT_THREADS),$(if $(filter $*,$(GATING_ZERO_START)),--x-initial 0)); \
	  echo "gating-mutants: $* $$(tr '\n' ' ' < $(GATING_MUTANT_DIR)/$*/result)"; \
	fi

gating-mutants: $(GATING_MUTANT_RUNS)
	$(PYTHON) scripts/gating_mutants.py summary --out $(GATING_MUTANT_DIR) | tee $(GATING_MUTANT_DIR)/summary.txt
