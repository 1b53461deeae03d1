# TESTBENCH RUNS OF RELEASE 1.3 (Poppy)
# The four runs of the register port and the epoch timer, on the patched
# sources in $(ECO_SRC), and with the same testbench on the RTL of release
# 1.2, where each must fail on its own fault.
POPPY ?= poppy
PYTHON ?= python3
BENCH13_DIR ?= $(BUILD)/checks/bench_1_3
BENCH13_TESTS := write_response_owed read_data_owed epoch_length_raised cfg_reset_port
BENCH13_SEED ?= 1
BENCH13_TIMESCALE := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' \
  designs/mlse_top.json)

# Poppy keeps one busy thread beyond --threads, so 2 gives three a run.
BENCH13_THREADS ?= 2

# The error that each run must give on the 1.2 RTL
BENCH13_FAULT_write_response_owed := taken while the response of an earlier write .* is owed
BENCH13_FAULT_read_data_owed := taken while the data of an earlier read .* is owed
BENCH13_FAULT_epoch_length_raised := begun with EPOCH_LEN 2000, set to [0-9]+ while epochs were off [0-9]+ cycles in, ended after
BENCH13_FAULT_cfg_reset_port := AXI outputs changed between cfg_clk rising edges

# RELEASE 1.2 RTL
# The committed RTL with eco/rtl.patch alone
BENCH13_RTL_1_2 := $(BENCH13_DIR)/rtl_1_2

$(BENCH13_RTL_1_2)/applied: eco/rtl.patch $(shell find rtl -type f | sort)
	rm -rf $(BENCH13_RTL_1_2)
	mkdir -p $(BENCH13_RTL_1_2)
	cp -r rtl $(BENCH13_RTL_1_2)/
	patch -p1 -d $(BENCH13_RTL_1_2) --forward --no-backup-if-mismatch -r - < eco/rtl.patch
	touch $@

# $(call bench13_files,DESIGN,PREFIX): the RTL of DESIGN with PREFIX before each path, the
# simulation models and the testbench of $(ECO_SRC)
bench13_files = $(PYTHON) -c 'import json, sys; print("\n".join([sys.argv[2] + path for path in json.load(open(sys.argv[1]))["files"]] \
  + sys.argv[4:] + json.load(open(sys.argv[3]))["bench"]["files"]))' $(1) '$(2)' $(ECO_SRC)/designs/mlse_top.json \
  $(sort $(wildcard rtl/models/*.sv))

# $(call bench13_run,FOLDER,FILES,TEST): one run, with its exit status, last
# verdict line and wall time written to FOLDER/result
bench13_run = rm -rf $(1); mkdir -p $(1); status=0; start=$$(date +%s.%N); \
  $(POPPY) sim -f $(2) --top mlse_tb --timescale $(BENCH13_TIMESCALE) --seed $(BENCH13_SEED) \
    --threads $(BENCH13_THREADS) --build-threads $(BENCH13_THREADS) +test=$(3) > $(1)/sim.log 2>&1 || status=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/sim.log | tail -1 || true); \
  printf 'exit %s\nverdict %s\nseconds %.1f\n' $$status "$$verdict" $$seconds > $(1)/result

BENCH13_PATCHED := $(addprefix bench-1.3-run-,$(BENCH13_TESTS))
BENCH13_OLD := $(addprefix bench-1.3-on-1.2-run-,$(BENCH13_TESTS))

.PHONY: bench-1.3-files bench-1.3 bench-1.3-on-1.2 $(BENCH13_PATCHED) $(BENCH13_OLD)

bench-1.3-files: $(ECO_SRC)/applied $(BENCH13_RTL_1_2)/applied
	@mkdir -p $(BENCH13_DIR)
	@$(call bench13_files,$(ECO_SRC)/designs/mlse_top.json,) > $(BENCH13_DIR)/patched.f
	@$(call bench13_files,designs/mlse_top.json,$(BENCH13_RTL_1_2)/) > $(BENCH13_DIR)/on_1.2.f

# PATCHED SOURCES
# Every run must end with BENCH PASS and exit 0.
$(BENCH13_PATCHED): bench-1.3-run-%: bench-1.3-files
	@$(call bench13_run,$(BENCH13_DIR)/patched/$*,$(BENCH13_DIR)/patched.f,$*)
	@echo "bench-1.3: $* $$(tr '\n' ' ' < $(BENCH13_DIR)/patched/$*/result)($(BENCH13_DIR)/patched/$*/sim.log)"

bench-1.3: $(BENCH13_PATCHED)
	@failed=0; \
	for test in $(BENCH13_TESTS); do \
	  result=$(BENCH13_DIR)/patched/$$test/result; \
	  if ! grep -qx 'exit 0' $$result || ! grep -qx 'verdict BENCH PASS' $$result; then \
	    echo "bench-1.3: $$test did not pass"; failed=1; \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then exit 1; fi
	@echo "bench-1.3: all $(words $(BENCH13_TESTS)) runs pass on the patched sources"

# RELEASE 1.2
# Every run must end with BENCH FAIL and a non-zero exit, and give the error
# of its own fault. The verdict of each run is written to FOLDER/judged.
$(BENCH13_OLD): bench-1.3-on-1.2-run-%: bench-1.3-files
	@$(call bench13_run,$(BENCH13_DIR)/on_1.2/$*,$(BENCH13_DIR)/on_1.2.f,$*)
	@grep -E '^ERROR ' $(BENCH13_DIR)/on_1.2/$*/sim.log | head -5 > $(BENCH13_DIR)/on_1.2/$*/failing.txt || true
	@folder=$(BENCH13_DIR)/on_1.2/$*; \
	if grep -qx 'exit 0' $$folder/result; then \
	  echo "did not fail" > $$folder/judged; \
	elif ! grep -qx 'verdict BENCH FAIL' $$folder/result; then \
	  echo "ended without a verdict" > $$folder/judged; \
	elif ! grep -qE '^ERROR .*$(BENCH13_FAULT_$*)' $$folder/sim.log; then \
	  echo "failed without the error of its fault" > $$folder/judged; \
	else \
	  echo "failed on its fault" > $$folder/judged; \
	fi
	@echo "bench-1.3-on-1.2: $* $$(tr '\n' ' ' < $(BENCH13_DIR)/on_1.2/$*/result)$$(cat $(BENCH13_DIR)/on_1.2/$*/judged)"
	@sed 's/^/  /' $(BENCH13_DIR)/on_1.2/$*/failing.txt

bench-1.3-on-1.2: $(BENCH13_OLD)
	@failed=0; \
	for test in $(BENCH13_TESTS); do \
	  if ! grep -qx 'failed on its fault' $(BENCH13_DIR)/on_1.2/$$test/judged; then \
	    echo "bench-1.3-on-1.2: $$test $$(cat $(BENCH13_DIR)/on_1.2/$$test/judged)"; failed=1; \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then exit 1; fi
	@echo "bench-1.3-on-1.2: all $(words $(BENCH13_TESTS)) runs fail on the 1.2 RTL with the error of their fault, as they must"
