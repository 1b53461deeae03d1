# LANE CAPACITY RUN (Poppy)
# One testbench run on the RTL with lane 6's ADC period CAPACITY_FAST percent
# short, from a patched copy of the testbench that scripts/capacity_run.py
# writes into CAPACITY_DIR. The bench is expected to fail once the lane loses
# blocks, so the simulator's exit status is only logged. The summary exits 1
# when any decision of the lane was wrong, and 2 when the run did not finish.
POPPY ?= poppy
PYTHON ?= python3
CAPACITY_FAST ?= 2.5
CAPACITY_TEST ?= registers
CAPACITY_SEED ?= 1
CAPACITY_THREADS ?= 4
CAPACITY_DIR ?= $(BUILD)/checks/capacity/$(CAPACITY_TEST)_$(CAPACITY_FAST)

.PHONY: capacity

capacity:
	$(PYTHON) scripts/capacity_run.py bench --fast $(CAPACITY_FAST) --test $(CAPACITY_TEST) --out $(CAPACITY_DIR)
	status=0; $(POPPY) sim -f $(CAPACITY_DIR)/files.f --top mlse_tb \
	  --timescale $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["timescale"])' $(CAPACITY_DIR)/run.json) \
	  --seed $(CAPACITY_SEED) --threads $(CAPACITY_THREADS) +test=$(CAPACITY_TEST) > $(CAPACITY_DIR)/sim.log 2>&1 \
	  || status=$$?; echo "simulator exit $$status" >> $(CAPACITY_DIR)/sim.log
	$(PYTHON) scripts/capacity_run.py summary --out $(CAPACITY_DIR) | tee $(CAPACITY_DIR)/summary.txt
