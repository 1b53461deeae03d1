# LANE MODEL AGAINST FLAT TIMING
# The top is timed twice in each mode and corner: with the lane's Liberty view
# under the eight lane instances, and flat with the lane's routed netlist and
# SPEF under each. The slacks through every lane pin are then compared.
# Like the project checks, the sessions run on every call and their inputs
# are not prerequisites, so that no layout or view rule can run from here.

# RELEASE
# The lane's views and netlist come from the ECO's folders, and the top is the
# one laid out around them (scripts/handoff/handoff.mk).
MODEL_CHECK_TOP_NETLIST ?= $(or $(BUILD),build)/top/final/mlse_top.v
MODEL_CHECK_TOP_SPEF ?= $(or $(BUILD),build)/top/final/mlse_top.spef
MODEL_CHECK_DIR ?= $(ECO_BUILD)/handoff-checks
MODEL_CHECK_LANE_NETLIST ?= $(ECO_LANE_FINAL)/mlse_lane.v
MODEL_CHECK_LANE_SPEF ?= $(ECO_LANE_FINAL)/mlse_lane.spef
MODEL_CHECK_VIEWS ?= $(ECO_LANE_ABSTRACT)
MODEL_CHECK_MODES := func shift
MODEL_CHECK_CORNERS := slow fast
MODEL_CHECK_LANES := u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7

# A model slack may be better than the flat one by this much (ps), which
# covers the interpolation of the view's tables and its single pin
# capacitance. It stays below half of the lane's own worst slack, so that it
# cannot hide a violation inside the lane.
MODEL_CHECK_TOLERANCE_PS := 5

model_check_work = $(MODEL_CHECK_DIR)/model_vs_flat
model_check_view = $(MODEL_CHECK_VIEWS)/mlse_lane$(if $(filter shift,$(1)),_shift)_$(2).lib
model_check_port_clock = $(if $(filter shift,$(1)),scan_clk,core_clk)

# $(call model_check_session,VIEW,MODE,CORNER,LANE VIEW,SLACKS)
model_check_session = CHECK_TOP=mlse_top CHECK_STAGE=routed CHECK_MODE=$(2) CHECK_CORNER=$(3) \
  CHECK_SPEF=$(MODEL_CHECK_TOP_SPEF) CHECK_SDC=constraints/mlse_top.$(2).sdc CHECK_REPORT=$(5) \
  MODEL_CHECK_VIEW=$(1) MODEL_CHECK_SLACKS=$(5) MODEL_CHECK_INSTANCES="$(MODEL_CHECK_LANES)" \
  MODEL_CHECK_CLOCK_PINS="core_clk adc_fclk scan_clk" MODEL_CHECK_PORT_CLOCK=$(call model_check_port_clock,$(2)) \
  $(if $(filter model,$(1)), \
    CHECK_LIBS="$(call check_kit_libs,$(3)) $(CHECK_SRAM_LIB) $(4)" CHECK_NETLISTS=$(MODEL_CHECK_TOP_NETLIST), \
    CHECK_LIBS="$(call check_kit_libs,$(3)) $(CHECK_SRAM_LIB)" \
    CHECK_NETLISTS="$(MODEL_CHECK_LANE_NETLIST) $(MODEL_CHECK_TOP_NETLIST)" CHECK_BLOCKS="$(MODEL_CHECK_LANES)" \
    CHECK_BLOCK_SPEF=$(MODEL_CHECK_LANE_SPEF) CHECK_BLOCK_SDC=constraints/mlse_lane.$(2).sdc \
    CHECK_BLOCK_SECTIONS="$(block_sections_$(2))")

.PHONY: model-check-lane model-check-lane-selftest

# SESSIONS
define model_check_rules
$(model_check_work)/model.$(1).%.tsv: FORCE $(check_seq_libs)
	@rm -f $$@
	$$(call check_run,$$(@:.tsv=.log),env $$(call model_check_session,model,$(1),$$*,$$(call model_check_view,$(1),$$*),$$@) \
	  $$(sta_run) scripts/handoff/model_check.tcl)

$(model_check_work)/flat.$(1).%.tsv: FORCE $(check_seq_libs)
	@rm -f $$@
	$$(call check_run,$$(@:.tsv=.log),env $$(call model_check_session,flat,$(1),$$*,,$$@) \
	  $$(sta_run) scripts/handoff/model_check.tcl)

$(MODEL_CHECK_DIR)/model_vs_flat.$(1).%.rpt: $(model_check_work)/model.$(1).%.tsv $(model_check_work)/flat.$(1).%.tsv
	@rm -f $$@
	$$(call check_run,$$(@:.rpt=.log),$$(PYTHON) scripts/handoff/model_check.py compare --model $$(word 1,$$^) \
	  --flat $$(word 2,$$^) --mode $(1) --corner $$* --tolerance $(MODEL_CHECK_TOLERANCE_PS) \
	  --view $$(call model_check_view,$(1),$$*) --report $$@)
endef
$(foreach mode,$(MODEL_CHECK_MODES),$(eval $(call model_check_rules,$(mode))))

model_check_reports := $(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS), \
  $(MODEL_CHECK_DIR)/model_vs_flat.$(mode).$(corner).rpt))

# The flat sessions are the heavy ones, so they run one at a time.
.NOTPARALLEL: model-check-lane
model-check-lane: $(model_check_reports)
	@$(PYTHON) scripts/checks/summary.py $^ > $(MODEL_CHECK_DIR)/model_vs_flat.summary.txt; status=$$?; \
	  cat $(MODEL_CHECK_DIR)/model_vs_flat.summary.txt; exit $$status

# BAD VIEW
# The recipe runs under -e, so every expected failure is caught in the line.
# The comparison must fail on a copy of the slow view whose clock-to-output
# tables of frm_data[0] are scaled down by 5%, against the flat slacks that
# model-check-lane left, and name that pin in all eight lanes, where the good
# view names it in none. It must also stop on a cut slack file and a missing one.
MODEL_CHECK_BAD_PIN := frm_data[0]
MODEL_CHECK_BAD_FACTOR := 0.95
model_check_bad = $(MODEL_CHECK_DIR)/selftest

model-check-lane-selftest: $(check_seq_libs)
	@test -s $(model_check_work)/flat.func.slow.tsv || { echo "no flat slacks: run make model-check-lane first"; exit 1; }
	@test -s $(model_check_work)/model.func.slow.tsv || { echo "no model slacks: run make model-check-lane first"; exit 1; }
	@rm -rf $(model_check_bad) && mkdir -p $(model_check_bad)
	$(PYTHON) scripts/handoff/model_check.py scale --lib $(call model_check_view,func,slow) --pin '$(MODEL_CHECK_BAD_PIN)' \
	  --factor $(MODEL_CHECK_BAD_FACTOR) --out $(model_check_bad)/mlse_lane_slow.scaled.lib
	timeout $(CHECK_TIMEOUT) env $(call model_check_session,model,func,slow,$(model_check_bad)/mlse_lane_slow.scaled.lib,$(model_check_bad)/model.func.slow.tsv) \
	  $(sta_run) scripts/handoff/model_check.tcl > $(model_check_bad)/model.func.slow.log 2>&1
	@status=0; \
	compare() { $(PYTHON) scripts/handoff/model_check.py compare --mode func --corner slow --listed 100000 \
	  --tolerance $(MODEL_CHECK_TOLERANCE_PS) --report $(model_check_bad)/$$1.rpt --model $$2 --flat $$3 > /dev/null || true; \
	  verdict=$$(grep -o '^RESULT [^ ]* [A-Z]*' $(model_check_bad)/$$1.rpt | cut -d' ' -f3 || true); \
	  named=$$(grep -c 'u_lane_[0-7]/$(subst [,\[,$(subst ],\],$(MODEL_CHECK_BAD_PIN))): model' $(model_check_bad)/$$1.rpt || true); \
	  if { [ "$$4" = any ] || [ "$$verdict" = "$$4" ]; } && [ "$$named" = "$$5" ]; then echo "$$1: $$verdict, $$named misses on $(MODEL_CHECK_BAD_PIN), as expected"; \
	  else echo "$$1: $$verdict and $$named misses on $(MODEL_CHECK_BAD_PIN), expected $$4 and $$5"; status=1; fi; }; \
	head -n -30 $(model_check_work)/flat.func.slow.tsv > $(model_check_bad)/flat.cut.tsv; \
	compare good_view $(model_check_work)/model.func.slow.tsv $(model_check_work)/flat.func.slow.tsv any 0; \
	compare scaled_view $(model_check_bad)/model.func.slow.tsv $(model_check_work)/flat.func.slow.tsv FAIL 8; \
	compare cut_flat $(model_check_work)/model.func.slow.tsv $(model_check_bad)/flat.cut.tsv ERROR 0; \
	compare missing_model $(model_check_bad)/no_such.tsv $(model_check_work)/flat.func.slow.tsv ERROR 0; \
	exit $$status
