# SCAN SHIFT SIMULATION (Poppy)
# Every chain of a level is shifted through its routed netlist in shift mode,
# and scan_out is compared with the prediction from the chain list and the
# netlist (scripts/scan/README.rst).
POPPY ?= poppy
PYTHON ?= python3
SCAN_DIR ?= $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 3600

SCAN_TOP_NETLIST ?= $(BUILD)/top/final/mlse_top.v
SCAN_TOP_CHAINS ?= $(BUILD)/top/final/mlse_top.chains.tsv
SCAN_LANE_NETLIST ?= $(BUILD)/lane/final/mlse_lane.v
SCAN_LANE_CHAINS ?= $(BUILD)/lane/final/mlse_lane.chains.tsv

SCAN_MODELS := $(sort $(wildcard rtl/models/*.sv))
SCAN_CLOCK_GATE_MODEL := rtl/models/ICGx2_ASAP7_75t_L.sv

# $(call scan_run,FOLDER,BENCH OPTIONS[,|| true]) writes the bench, simulates
# it and judges the record. The simulator's exit status goes to the verdict
# script, which fails the run on any status but 0. The self-test passes
# "|| true" and then checks the verdicts itself.
#
# Poppy took from 27 s to 25 minutes for the top with all eight lanes, by the
# load of the machine and the lane netlist, with or without timeout around it
# and with 2 or 4 threads. --threads 1 took 16 minutes on a quiet machine.
define scan_run
	@mkdir -p $(1)
	@rm -f $(1)/record.txt $(1)/verdict.txt $(1)/sim.log
	$(PYTHON) scripts/scan/bench.py $(2) --liberty-dir $(LIB_DIR) --models $(SCAN_MODELS) \
	  --clock-gate-model $(SCAN_CLOCK_GATE_MODEL) --out $(1)
	@status=0; start=$$(date +%s); \
	( cd $(1) && timeout $(SCAN_TIMEOUT) $(POPPY) sim -f files.f --top scan_tb --timescale 1ns/1ps \
	  --seed $(SCAN_SEED) --threads $(SCAN_THREADS) > sim.log 2>&1 ) || status=$$?; \
	echo "scan: simulation exit $$status after $$(( $$(date +%s) - start )) s ($(1)/sim.log)"; \
	$(PYTHON) scripts/scan/verdict.py --run $(1) --status $$status $(3)
endef

.PHONY: scan-shift-top scan-shift-lane scan-selftest scan-selftest-small scan-selftest-layout

# The top runs twice. First its own chains with the lanes left empty, reading
# every flop back. Then all 68 chains with the lane netlist under all eight
# lane instances, judged at scan_out only, because reading flops back through
# hierarchical names made that run five times slower. The lane run reads back
# every flop of the lane.
scan-shift-top:
	$(call scan_run,$(SCAN_DIR)/top_own,--netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --top mlse_top --stub mlse_lane --only 64-67 --read own)
	$(call scan_run,$(SCAN_DIR)/top,--netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --top mlse_top --block $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) --read none)

scan-shift-lane:
	$(call scan_run,$(SCAN_DIR)/lane,--netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS) --top mlse_lane)

# SELF-TEST
# Every case is a bad input that must fail, with the other chains of the run
# still passing. The small netlist needs no layout and runs in seconds. The
# layout cases edit copies of the routed top and take the top's own chains
# with the lanes left empty, except the last, which needs the lane netlist.
SCAN_BAD := $(SCAN_DIR)/selftest
scan_top_own = --top mlse_top --stub mlse_lane --only 64-67
scan_expect = $(PYTHON) scripts/scan/selftest.py expect --verdicts $(1)/verdict.txt
scan_edit = $(PYTHON) scripts/scan/selftest.py $(1) --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS)
scan_edited = --netlist $(SCAN_BAD)/$(1)/input/$(notdir $(SCAN_TOP_NETLIST)) \
  --chains $(SCAN_BAD)/$(1)/input/$(notdir $(SCAN_TOP_CHAINS))

scan-selftest: scan-selftest-small scan-selftest-layout
	@echo "scan-selftest: every bad input failed as it must"

# Chain 1 of the small netlist has a rising-edge flop ahead of a falling-edge
# one, so a bit crosses both in one cycle. Chains 0 and 2 are good.
scan-selftest-small:
	$(call scan_run,$(SCAN_BAD)/small,--netlist tests/cases/scan/small.v --chains tests/cases/scan/small.tsv \
	  --top scan_small,|| true)
	$(call scan_expect,$(SCAN_BAD)/small) --fail 1 --pass 0,2 --reason "fits length 1"

	@mkdir -p $(SCAN_BAD)/cut
	cp $(SCAN_BAD)/small/expect.json $(SCAN_BAD)/small/stimulus.txt $(SCAN_BAD)/cut/
	head -n 50 $(SCAN_BAD)/small/record.txt > $(SCAN_BAD)/cut/record.txt
	@if $(PYTHON) scripts/scan/verdict.py --run $(SCAN_BAD)/cut --status 0; then \
	  echo "scan-selftest: a record cut short passed"; exit 1; fi
	@if $(PYTHON) scripts/scan/verdict.py --run $(SCAN_BAD)/small --status 1; then \
	  echo "scan-selftest: a run whose simulator failed passed"; exit 1; fi
	@if $(PYTHON) scripts/scan/bench.py --netlist $(SCAN_BAD)/none.v --chains tests/cases/scan/small.tsv \
	  --top scan_small --liberty-dir $(LIB_DIR) --models $(SCAN_MODELS) \
	  --clock-gate-model $(SCAN_CLOCK_GATE_MODEL) --out $(SCAN_BAD)/none; then \
	  echo "scan-selftest: a missing netlist passed"; exit 1; fi

scan-selftest-layout:
	$(call scan_edit,swap-links) --chain 65 --positions 100 110 --out $(SCAN_BAD)/swap/input
	$(call scan_run,$(SCAN_BAD)/swap,$(call scan_edited,swap) $(scan_top_own),|| true)
	$(call scan_expect,$(SCAN_BAD)/swap) --fail 65 --pass 64,66,67 --reason "fits length 484"

	$(call scan_edit,tie-input) --chain 66 --position 200 --value 0 --out $(SCAN_BAD)/tie/input
	$(call scan_run,$(SCAN_BAD)/tie,$(call scan_edited,tie) $(scan_top_own),|| true)
	$(call scan_expect,$(SCAN_BAD)/tie) --fail 66 --pass 64,65,67 --reason "stuck at"

	$(call scan_edit,swap-list) --chain 67 --positions 10 20 --out $(SCAN_BAD)/order/input
	$(call scan_run,$(SCAN_BAD)/order,$(call scan_edited,order) $(scan_top_own),|| true)
	$(call scan_expect,$(SCAN_BAD)/order) --fail 67 --pass 64,65,66 --reason "hold the wrong bit"

	$(call scan_edit,invert-input) --chain 64 --position 300 --out $(SCAN_BAD)/invert/input
	$(call scan_run,$(SCAN_BAD)/invert,$(call scan_edited,invert) $(scan_top_own),|| true)
	$(call scan_expect,$(SCAN_BAD)/invert) --fail 64 --pass 65,66,67 --reason "against the chain list's rule"

	$(call scan_edit,cross-pins) --instance u_lane_2 --pin scan_in --bits 3 4 --out $(SCAN_BAD)/cross/input
	$(call scan_run,$(SCAN_BAD)/cross,$(call scan_edited,cross) --top mlse_top \
	  --block $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) --read none,|| true)
	$(call scan_expect,$(SCAN_BAD)/cross) --fail 19,20 --pass 16,17,18,21,22,23,64 --reason "cycles differ"
