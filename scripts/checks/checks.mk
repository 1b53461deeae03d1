# PROJECT CHECKS
# Each check writes one report under build/checks/<level>/ that ends in a
# RESULT line. A recipe goes on past a failing check so that every report is
# written. The summary then fails on any verdict but PASS, and on a report that
# is missing or has no RESULT line.

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
STA ?= sta
OPENROAD ?= openroad
PYTHON ?= python3

# STAGE
# At the placed stage the netlists and wires come from the placed DEF, the
# clocks are ideal, every timing report says that it is an estimate, and the
# clock report gives NOT_MEASURED. The routed stage reads the final netlists and
# the extracted SPEF of each corner.
CHECK_STAGE ?= placed

CHECK_LANE_PNR ?= $(BUILD)/lane/pnr
CHECK_TOP_PNR ?= $(BUILD)/top/pnr
CHECK_TOP_FINAL ?= $(BUILD)/top/final
CHECK_LANE_VIEWS ?= $(BUILD)/lane/abstract
CHECK_LANE_FLOORPLAN_DEF ?= $(CHECK_LANE_PNR)/2_floorplan.def
CHECK_TOP_FLOORPLAN_DEF ?= $(CHECK_TOP_PNR)/2_floorplan.def
ifeq ($(CHECK_STAGE),placed)
CHECK_FLOORPLAN_STAGE := place
CHECK_LANE_DEF ?= $(CHECK_LANE_PNR)/3_place.def
CHECK_TOP_DEF ?= $(CHECK_TOP_PNR)/3_place.def
CHECK_TOP_AREA_REPORT ?= $(CHECK_TOP_PNR)/reports/3_place.rpt
CHECK_LANE_NETLIST := $(CHECKS_DIR)/lane/estimate/mlse_lane.v
CHECK_TOP_NETLIST := $(CHECKS_DIR)/top/estimate/mlse_top.v
lane_spef = $(CHECKS_DIR)/lane/estimate/mlse_lane.spef
top_spef = $(CHECKS_DIR)/top/estimate/mlse_top.spef
lane_inputs = $(lane_spef) $(check_seq_libs)
top_inputs = $(lane_spef) $(top_spef) $(check_seq_libs)
else ifeq ($(CHECK_STAGE),routed)
CHECK_FLOORPLAN_STAGE := routed
CHECK_LANE_DEF ?= $(CHECK_LANE_PNR)/6_final.def
CHECK_TOP_DEF ?= $(CHECK_TOP_PNR)/6_final.def
CHECK_TOP_AREA_REPORT ?= $(CHECK_TOP_PNR)/reports/6_final.rpt
CHECK_LANE_NETLIST ?= $(CHECK_LANE_PNR)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_FINAL)/mlse_top.v
lane_spef = $(CHECK_LANE_PNR)/6_final.$(1).spef
top_spef = $(CHECK_TOP_FINAL)/mlse_top.spef
lane_inputs = $(check_seq_libs)
top_inputs = $(check_seq_libs)
else
$(error CHECK_STAGE must be placed or routed)
endif

# KIT
# Every threshold that layout may use is read. The SRAM has a typical view
# only, which the top's SDC derates at both corners.
CHECK_VTS := LVT RVT SLVT
corner_tag = $(if $(filter slow,$(1)),SS,FF)
check_kit_libs = $(foreach vt,$(CHECK_VTS), \
  $(call check_seq_lib,$(vt),$(call corner_tag,$(1))) \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(call corner_tag,$(1))_nldm_220122.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(call corner_tag,$(1))_nldm_211120.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(call corner_tag,$(1))_nldm_211120.lib.gz \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(call corner_tag,$(1))_nldm_211120.lib.gz)
# The sequential files are run-time copies in which the clock gates' CLK to
# GCLK arcs have no 'when' condition (scripts/checks/icg_arcs.py). With the
# kit's files, OpenSTA turns a gate's rising arc off once case analysis holds
# its SE or ENA pin at 1, as scan_mode does in shift, and leaves every register
# behind it without a clock and without a warning. The copies change no table,
# and in func, where no condition is constant, they time as the kit's files.
CHECK_LIBERTY ?= $(BUILD)/liberty
check_seq_lib = $(CHECK_LIBERTY)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
check_seq_libs := $(foreach vt,$(CHECK_VTS),$(foreach tag,SS TT FF,$(call check_seq_lib,$(vt),$(tag))))

$(CHECK_LIBERTY)/asap7sc7p5t_SEQ_%_nldm_220123.lib: $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_%_nldm_220123.lib \
    scripts/checks/icg_arcs.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/checks/icg_arcs.py --lib $< --out $@

CHECK_SRAM := fakeram7_128x64
CHECK_SRAM_LIB := $(CHECK_PLATFORM)/lib/NLDM/$(CHECK_SRAM).lib
CHECK_CELL_LEFS := $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_TECH_LEF := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECK_SRAM_LEF := $(CHECK_PLATFORM)/lef/$(CHECK_SRAM).lef

# LIMITS
# The specification's targets, in percent and ps.
SLVT_LIMIT_PCT := 35
LANE_UTILIZATION_PCT := 58
TOP_UTILIZATION_PCT := 54
TOP_UTILIZATION_OPEN := the required floorplan cannot reach it, as the plan derives under Floorplan
CORE_INSERTION_PS := 595
LANE_SKEW_PS := 80
HIERARCHY_SKEW_PS := 100
LANE_PIN_SKEW_PS := 20
ADC_INSERTION_PS := 350
CAPTURE_SPREAD_PS := 120

CHECK_CORNERS := slow fast
CHECK_MODES := func shift
CHECK_LANES := 0 1 2 3 4 5 6 7
CHECK_LANE_INSTANCES := $(foreach lane,$(CHECK_LANES),u_lane_$(lane))

# $(call check_run,LOG,COMMAND): run one session, keep its output, and go on.
# The summary judges by the report, which the session rewrites from scratch.
define check_run
	@mkdir -p $(dir $(1))
	@echo "check: $(notdir $(basename $(1)))"
	@timeout $(CHECK_TIMEOUT) $(2) > $(1) 2>&1 || echo "check: $(1) ended with status $$?" >> $(1)
endef

sta_run = $(STA) -no_init -threads $(CHECK_THREADS) -exit

.PHONY: checks checks-lane checks-top checks-selftest

checks: checks-lane checks-top

# ESTIMATED WIRES
# Only the placed stage needs these. They are made again on every call, and
# their inputs are not prerequisites, so that no layout or view rule of the
# flow can run from here.
# $(call estimate,DEF,SDC,LEFS,LIBS,NETLIST,SPEF)
define estimate
	@mkdir -p $(dir $(6))
	@echo "check: estimate $(notdir $(6))"
	@for input in $(1) $(2) $(3) $(4); do test -s $$input || { echo "missing input: $$input"; exit 1; }; done
	@CHECK_LEFS="$(3)" CHECK_LIBS="$(4)" CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_WIRE_RC=$(CHECK_PLATFORM)/setRC.tcl \
	  CHECK_NETLIST_OUT=$(5) CHECK_SPEF_OUT=$(6) timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init \
	  -threads $(CHECK_THREADS) -exit scripts/checks/estimate_parasitics.tcl > $(basename $(6)).log 2>&1 \
	  || { tail -5 $(basename $(6)).log; exit 1; }
endef

$(CHECKS_DIR)/lane/estimate/mlse_lane.spef: FORCE $(check_seq_libs)
	$(call estimate,$(CHECK_LANE_DEF),constraints/mlse_lane.func.sdc,$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS),\
	  $(call check_kit_libs,slow),$(CHECK_LANE_NETLIST),$@)

$(CHECKS_DIR)/top/estimate/mlse_top.spef: FORCE $(check_seq_libs)
	$(call estimate,$(CHECK_TOP_DEF),constraints/mlse_top.func.sdc,\
	  $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEF) $(CHECK_LANE_VIEWS)/mlse_lane.lef,\
	  $(call check_kit_libs,slow) $(CHECK_SRAM_LIB) $(CHECK_LANE_VIEWS)/mlse_lane_slow.lib,$(CHECK_TOP_NETLIST),$@)

# LANE
lane_reports := $(CHECKS_DIR)/lane/floorplan.rpt $(CHECKS_DIR)/lane/vt_mix.rpt $(CHECKS_DIR)/lane/utilization.rpt \
  $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/lane/capture.$(corner).rpt $(CHECKS_DIR)/lane/clocks.$(corner).rpt)

lane_session = CHECK_TOP=mlse_lane CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=func CHECK_CORNER=$(1) \
  CHECK_LIBS="$(call check_kit_libs,$(1))" CHECK_NETLISTS=$(CHECK_LANE_NETLIST) CHECK_SPEF=$(call lane_spef,$(1)) \
  CHECK_SDC=constraints/mlse_lane.func.sdc

# The floorplan and scan targets again on the latest DEF, which at the routed
# stage holds the chains as the clock tree regrouped them.
$(CHECKS_DIR)/lane/floorplan.rpt: FORCE
	@rm -f $@
	$(call check_run,$(@:.rpt=.log),$(PYTHON) scripts/check_floorplan.py --stage $(CHECK_FLOORPLAN_STAGE) \
	  --chains stitched --def $(CHECK_LANE_DEF) --floorplan-def $(CHECK_LANE_FLOORPLAN_DEF) \
	  --settings flow/lane/settings.tcl --platform $(CHECK_PLATFORM) --result $@)

$(CHECKS_DIR)/lane/vt_mix.rpt: FORCE
	@rm -f $@
	$(call check_run,$(@:.rpt=.log),$(PYTHON) scripts/checks/vt_mix.py --def $(CHECK_LANE_DEF) \
	  --limit $(SLVT_LIMIT_PCT) --report $@)

$(CHECKS_DIR)/lane/utilization.rpt: FORCE
	@rm -f $@
	$(call check_run,$(@:.rpt=.log),$(PYTHON) scripts/checks/utilization.py --level lane \
	  --start-def $(CHECK_LANE_FLOORPLAN_DEF) --def $(CHECK_LANE_DEF) $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --target $(LANE_UTILIZATION_PCT) --report $@)

$(CHECKS_DIR)/lane/capture.%.rpt: FORCE $(lane_inputs)
	@rm -f $@
	$(call check_run,$(@:.rpt=.log),env $(call lane_session,$*) CHECK_REPORT=$@ \
	  CHECK_SPREAD_LIMIT=$(CAPTURE_SPREAD_PS) CHECK_ADC_INSERTION_LIMIT=$(ADC_INSERTION_PS) \
	  CHECK_CAPTURE_LANES="mlse_lane adc_data adc_fclk" \
	  $(sta_run) scripts/checks/capture_report.tcl)

$(CHECKS_DIR)/lane/clocks.%.rpt: FORCE $(lane_inputs)
	@rm -f $@
	$(call check_run,$(@:.rpt=.log),env $(call lane_session,$*) CHECK_REPORT=$@ \
	  CHECK_CORE_INSERTION_LIMIT=$(CORE_INSERTION_PS) CHECK_LANE_SKEW_LIMIT=$(LANE_SKEW_PS) \
	  CHECK_ADC_INSERTION_LIMIT=$(ADC_INSERTION_PS) CHECK_ADC_CLOCKS=adc_fclk \
	  $(sta_run) scripts/checks/clock_report.tcl)

checks-lane: $(lane_reports)
	$(PYTHON) scripts/checks/summary.py $^

# TOP
# Flat: the top's netlist with the lane's own netlist and SPEF under each of
# the eight instances, and the mode settings and exceptions inside the lane
# from its own SDC.
top_reports := $(CHECKS_DIR)/top/floorplan.rpt $(CHECKS_DIR)/top/vt_mix.rpt $(CHECKS_DIR)/top/utilization.rpt \
  $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/top/capture_lanes.$(corner).rpt $(CHECKS_DIR)/top/clocks.$(corner).rpt \
    $(foreach mode,$(CHECK_MODES),$(CHECKS_DIR)/top/flat_timing.$(mode).$(corner).rpt))

top_session = CHECK_TOP=mlse_top CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$(2) CHECK_CORNER=$(1) \
  CHECK_LIBS="$(call check_kit_libs,$(1)) $(CHECK_SRAM_LIB)" \
  CHECK_NETLISTS="$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)" CHECK_SPEF=$(call top_spef,$(1)) \
  CHECK_BLOCKS="$(CHECK_LANE_INSTANCES)" CHECK_BLOCK_SPEF=$(call lane_spef,$(1)) CHECK_SDC=constraints/mlse_top.$(2).sdc \
  CHECK_BLOCK_SDC=constraints/mlse_lane.$(2).sdc CHECK_BLOCK_SECTIONS="$(block_sections_$(2))"

# The lane's mode settings in both modes, and its crossing exceptions in func.
# In shift the top runs scan_clk into the lane's core_clk pins, which the
# lane's shift constraints hold at 0. The lane's clock multiplexers pass
# scan_clk alone when scan_mode is 1, but the timer cannot see that through
# their gates and would take the later of the two arrivals.
block_sections_func := MODE,FIFO CROSSINGS
block_sections_shift := MODE

$(CHECKS_DIR)/top/floorplan.rpt: FORCE
	@rm -f $@
	$(call check_run,$(@:.rpt=.log),$(PYTHON) scripts/check_floorplan_top.py --stage $(CHECK_FLOORPLAN_STAGE) \
	  --def $(CHECK_TOP_DEF) --lane-lef $(CHECK_LANE_VIEWS)/mlse_lane.lef --settings flow/top/settings.tcl \
	  --platform $(CHECK_PLATFORM) --report $(CHECK_TOP_AREA_REPORT) --sources signoff/mlse_top.bumps.toml \
	  --result $@)

$(CHECKS_DIR)/top/vt_mix.rpt: FORCE
	@rm -f $@
	$(call check_run,$(@:.rpt=.log),$(PYTHON) scripts/checks/vt_mix.py --def $(CHECK_TOP_DEF) \
	  --block mlse_lane --block $(CHECK_SRAM) --limit $(SLVT_LIMIT_PCT) --report $@)

$(CHECKS_DIR)/top/utilization.rpt: FORCE
	@rm -f $@
	$(call check_run,$(@:.rpt=.log),$(PYTHON) scripts/checks/utilization.py --level top \
	  --start-def $(CHECK_TOP_FLOORPLAN_DEF) --def $(CHECK_TOP_DEF) \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEF) $(CHECK_LANE_VIEWS)/mlse_lane.lef) \
	  --block mlse_lane --block-def $(CHECK_LANE_DEF) --sram $(CHECK_SRAM) --target $(TOP_UTILIZATION_PCT) \
	  --open-below "$(TOP_UTILIZATION_OPEN)" --report $@)

# CAPTURE FROM THE TOP'S PORTS
# The hand-off report of every placed lane, timed flat from adc_data_L and
# adc_fclk_L. Each path must pass exactly one port buffer of the band, which
# the top's floorplan names adc_port_buffer_*, on extracted wires.
CHECK_PORT_BUFFERS ?= adc_port_buffer_*
capture_lanes = $(foreach lane,$(CHECK_LANES),u_lane_$(lane) adc_data_$(lane) adc_fclk_$(lane))
capture_reports := $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/top/capture_lanes.$(corner).rpt)

$(CHECKS_DIR)/top/capture_lanes.%.rpt: FORCE $(top_inputs)
	@rm -f $@
	$(call check_run,$(@:.rpt=.log),env $(call top_session,$*,func) CHECK_REPORT=$@ \
	  CHECK_SPREAD_LIMIT=$(CAPTURE_SPREAD_PS) CHECK_ADC_INSERTION_LIMIT=$(ADC_INSERTION_PS) \
	  CHECK_CAPTURE_LANES="$(capture_lanes)" CHECK_PORT_BUFFERS='$(CHECK_PORT_BUFFERS)' \
	  $(sta_run) scripts/checks/capture_report.tcl)

.PHONY: capture-report capture-report-fault
capture-report: $(capture_reports)
	$(PYTHON) scripts/checks/summary.py $^

# CAPTURE ON A BAD INPUT
# A copy of the top's netlist and SPEF with a chain of band buffers before the
# port buffer of one bit. The report must fail that lane and pass the others.
CAPTURE_FAULT_LANE ?= 3
CAPTURE_FAULT_BIT ?= 17
CAPTURE_FAULT_BUFFERS ?= 8
CAPTURE_FAULT_CORNER ?= slow
capture_fault_dir := $(CHECKS_DIR)/top/capture_fault
capture_fault_report := $(capture_fault_dir)/capture_lanes.$(CAPTURE_FAULT_CORNER).rpt

capture-report-fault: FORCE $(top_inputs)
	@rm -rf $(capture_fault_dir)
	@mkdir -p $(capture_fault_dir)
	$(PYTHON) scripts/checks/capture_fault.py --netlist $(CHECK_TOP_NETLIST) \
	  --spef $(call top_spef,$(CAPTURE_FAULT_CORNER)) --lane $(CAPTURE_FAULT_LANE) --bit $(CAPTURE_FAULT_BIT) \
	  --buffers $(CAPTURE_FAULT_BUFFERS) --out-netlist $(capture_fault_dir)/mlse_top.v \
	  --out-spef $(capture_fault_dir)/mlse_top.spef
	$(call check_run,$(capture_fault_report:.rpt=.log),env $(call top_session,$(CAPTURE_FAULT_CORNER),func) \
	  CHECK_NETLISTS="$(CHECK_LANE_NETLIST) $(capture_fault_dir)/mlse_top.v" CHECK_SPEF=$(capture_fault_dir)/mlse_top.spef \
	  CHECK_REPORT=$(capture_fault_report) CHECK_SPREAD_LIMIT=$(CAPTURE_SPREAD_PS) \
	  CHECK_ADC_INSERTION_LIMIT=$(ADC_INSERTION_PS) CHECK_CAPTURE_LANES="$(capture_lanes)" \
	  CHECK_PORT_BUFFERS='$(CHECK_PORT_BUFFERS)' $(sta_run) scripts/checks/capture_report.tcl)
	@report=$(capture_fault_report); lane=u_lane_$(CAPTURE_FAULT_LANE); \
	  grep -q "^RESULT .* FAIL $$lane [^;]*$$" $$report \
	  && grep -q "^$$lane .* FAIL$$" $$report \
	  && test "$$(grep -c '^u_lane_[0-9]* .* FAIL$$' $$report)" = 1 \
	  && test "$$(grep -c '^u_lane_[0-9]* .* PASS$$' $$report)" = $$(( $(words $(CHECK_LANES)) - 1 )) \
	  && echo "capture-report-fault: $$lane fails and the other lanes pass" \
	  || { echo "capture-report-fault: the report does not fail $$lane alone (see $$report)"; exit 1; }

$(CHECKS_DIR)/top/clocks.%.rpt: FORCE $(top_inputs)
	@rm -f $@
	$(call check_run,$(@:.rpt=.log),env $(call top_session,$*,func) CHECK_REPORT=$@ \
	  CHECK_CORE_INSERTION_LIMIT=$(CORE_INSERTION_PS) CHECK_LANE_SKEW_LIMIT=$(LANE_SKEW_PS) \
	  CHECK_HIERARCHY_SKEW_LIMIT=$(HIERARCHY_SKEW_PS) CHECK_PIN_SKEW_LIMIT=$(LANE_PIN_SKEW_PS) \
	  CHECK_ADC_INSERTION_LIMIT=$(ADC_INSERTION_PS) CHECK_ADC_CLOCKS="$(foreach lane,$(CHECK_LANES),adc_fclk_$(lane))" \
	  CHECK_GATED_CLOCKS=cfg_clk \
	  $(sta_run) scripts/checks/clock_report.tcl)

define flat_timing_rule
$(CHECKS_DIR)/top/flat_timing.$(1).%.rpt: FORCE $(top_inputs)
	@rm -f $$@
	$$(call check_run,$$(@:.rpt=.log),env $$(call top_session,$$*,$(1)) CHECK_REPORT=$$@ \
	  $$(sta_run) scripts/checks/flat_timing.tcl)
endef
$(foreach mode,$(CHECK_MODES),$(eval $(call flat_timing_rule,$(mode))))

checks-top: $(top_reports)
	$(PYTHON) scripts/checks/summary.py $^

# SELF-TEST
# Every check on inputs that must fail, and on inputs that are missing.
checks-selftest: $(check_seq_libs)
	@CHECKS_DIR=$(CHECKS_DIR)/selftest STA="$(sta_run)" PYTHON=$(PYTHON) CHECK_CELL_LEFS="$(CHECK_CELL_LEFS)" \
	  CHECK_SLOW_LIBS="$(call check_kit_libs,slow)" CHECK_PLATFORM=$(CHECK_PLATFORM) bash scripts/checks/selftest.sh
