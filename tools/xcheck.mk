# FOUR-STATE CHECK (Poppy)
# The testbench's xcheck run on the RTL: no control output may be unknown
# after reset. Poppy simulates in four states, so an unreset register that
# reaches an output shows as X there.
POPPY ?= poppy
PYTHON ?= python3
XCHECK_DIR ?= $(BUILD)/checks/xcheck
XCHECK_SEED ?= 1
XCHECK_THREADS ?= 4
XCHECK_DESIGN := designs/mlse_top.json

# The RTL, the simulation models, then the testbench.
json_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
XCHECK_FILES = $(call json_list,$(XCHECK_DESIGN),["files"]) $(sort $(wildcard rtl/models/*.sv)) \
  $(call json_list,$(XCHECK_DESIGN),["bench"]["files"])
XCHECK_TIMESCALE = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' \
  $(XCHECK_DESIGN))

# $(call xcheck_command,FOLDER): one run on FOLDER/files.f. It holds only if
# the simulator exits with 0 and the last verdict line is BENCH PASS.
xcheck_command = { status=0; \
  $(POPPY) sim -f $(1)/files.f --top mlse_tb --timescale $(XCHECK_TIMESCALE) --seed $(XCHECK_SEED) \
    --threads $(XCHECK_THREADS) +test=xcheck > $(1)/sim.log 2>&1 || status=$$?; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/sim.log | tail -1 || true); \
  echo "xcheck: exit $$status, $${verdict:-no BENCH line} ($(1)/sim.log)"; \
  test $$status -eq 0 && test "$$verdict" = "BENCH PASS"; }

.PHONY: xcheck xcheck-selftest

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@$(call xcheck_command,$(XCHECK_DIR))

# SELF-TEST
# A copy of the framer output stage whose frm_valid register has no reset and
# holds its own value, so that it stays unknown: this run must fail.
XCHECK_BAD_DIR := $(XCHECK_DIR)/selftest

xcheck-selftest:
	@mkdir -p $(XCHECK_BAD_DIR)
	sed 's/frm_valid <= lane_valid;/frm_valid <= lane_valid ^ frm_valid;/' rtl/top/frm_out.sv \
	  > $(XCHECK_BAD_DIR)/frm_out.sv
	@! cmp -s rtl/top/frm_out.sv $(XCHECK_BAD_DIR)/frm_out.sv || { echo "xcheck-selftest: no fault placed"; exit 1; }
	@printf '%s\n' $(patsubst rtl/top/frm_out.sv,$(XCHECK_BAD_DIR)/frm_out.sv,$(XCHECK_FILES)) \
	  > $(XCHECK_BAD_DIR)/files.f
	@if $(call xcheck_command,$(XCHECK_BAD_DIR)); then \
	  echo "xcheck-selftest: the run with an unreset frm_valid passed"; exit 1; \
	else \
	  echo "xcheck-selftest: the run with an unreset frm_valid failed, as it must"; \
	fi
