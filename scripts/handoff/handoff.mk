# HAND-OFF
# The views that chip integration takes, in one folder with a manifest. They
# are copied from the final results of both levels or written from them. The
# flow's results are no prerequisites here, so that no layout rule can run
# from this include, and a step whose input is missing fails.

# RELEASE
# make handoff hands off release 1.3.1: the lane of 1.1 changed by the ECO of 1.2,
# from the ECO's folders, and the top laid out from the release sources around
# it. The lane's sign-off runs on mlse_lane_eco, the top's on mlse_top, and the
# project's checks of the release write to build/eco/checks.
HANDOFF_RELEASE ?= 1.3.1

# RUNS
# The layout and sign-off runs of the release, as runs/runs.csv names them.
HANDOFF_LANE_RUN ?= lane_eco_2
HANDOFF_TOP_RUN ?= top_route_10
HANDOFF_LANE_SIGNOFF_RUN ?= lane_signoff_10
HANDOFF_TOP_SIGNOFF_RUN ?= top_signoff_11

# FOLDERS
HANDOFF_TOP_FINAL ?= $(BUILD)/top/final
HANDOFF_TOP_LEF ?= $(or $(TOP_VIEWS),$(BUILD)/top/abstract/mlse_top.lef)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_DIR ?= $(ECO_BUILD)/handoff
HANDOFF_WORK ?= $(ECO_BUILD)/handoff_work
HANDOFF_LANE_FINAL ?= $(ECO_LANE_FINAL)
HANDOFF_LANE_PNR ?= $(ECO_LANE_PNR)
HANDOFF_LANE_VIEWS ?= $(ECO_LANE_ABSTRACT)
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_FINAL)/mlse_top.gds
HANDOFF_CAPTURE ?= $(ECO_BUILD)/checks/top

HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 3600
STA ?= sta
OPENROAD ?= openroad
PYTHON ?= python3

# The sign-off command's output folder of each level, with report.json,
# layout/final.odb, layout/final.v and parasitics/CORNER.spef.
HANDOFF_LANE_SIGNOFF ?= $(HANDOFF_SIGNOFF)/$(LANE_CONFIG)
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/$(TOP_CONFIG)
handoff_signoff_dir = $(if $(filter mlse_lane,$(1)),$(HANDOFF_LANE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF))

# The per-lane capture report, which its own target writes.
HANDOFF_CAPTURE_FILES := $(foreach corner,slow fast,capture_lanes.$(corner).rpt capture_lanes.$(corner).tsv)

# The record of the lane's Liberty against flat timing: the summary that
# make model-check-lane writes. The manifest fails when it is missing; set the
# variable empty to list the comparison as not run.
HANDOFF_LIB_COMPARE ?= $(MODEL_CHECK_DIR)/model_vs_flat.summary.txt

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
handoff_corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_corner_name = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

# KIT
# The sequential files are the checks' run-time copies, in which the clock
# gates' arcs have no 'when' condition (CHECK_LIBERTY in scripts/checks/checks.mk):
# with the kit's files, OpenSTA leaves every register behind a gate unclocked
# in shift.
handoff_seq_lib = $(call check_seq_lib,$(1),$(2))
handoff_kit_libs = $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(call handoff_seq_lib,$(vt),$(1)) \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
handoff_seq_libs = $(check_seq_libs)

# At the top, each lane is its timing view of the same mode and each SRAM the
# kit's typical view.
# $(call handoff_libs,LEVEL,CORNER NAME,MODE)
handoff_libs = $(strip $(call handoff_kit_libs,$(call handoff_corner_tag,$(2))) \
  $(if $(filter mlse_top,$(1)),$(RAM_LIB) $(HANDOFF_LANE_VIEWS)/mlse_lane$(if $(filter shift,$(3)),_shift)_$(2).lib))

handoff_netlist_mlse_lane := $(HANDOFF_LANE_FINAL)/mlse_lane.v
handoff_netlist_mlse_top := $(HANDOFF_TOP_FINAL)/mlse_top.v
# The parasitics that sign-off extracted from the final layouts, with the via
# resistances that the flow's own extraction leaves out. The port budgets are
# resolved on them, since the reference register nearest the mean clock
# arrival moved by up to 2.3 ps of budget on the flow's SPEF.
handoff_spef = $(call handoff_signoff_dir,$(1))/parasitics/$(call handoff_corner_tag,$(2)).spef

# COPIES
# DEST|SOURCE|LEVEL
handoff_copies := \
  gds/mlse_lane.gds|$(HANDOFF_LANE_FINAL)/mlse_lane.gds|lane \
  gds/mlse_top.gds|$(HANDOFF_TOP_GDS)|top \
  lef/mlse_lane.lef|$(HANDOFF_LANE_VIEWS)/mlse_lane.lef|lane \
  $(foreach corner,$(HANDOFF_CORNERS), \
    lib/mlse_lane_$(corner).lib|$(HANDOFF_LANE_VIEWS)/mlse_lane_$(corner).lib|lane \
    lib/mlse_lane_shift_$(corner).lib|$(HANDOFF_LANE_VIEWS)/mlse_lane_shift_$(corner).lib|lane \
    spef/mlse_lane.$(corner).spef|$(call handoff_spef,mlse_lane,$(corner))|lane \
    spef/mlse_top.$(corner).spef|$(call handoff_spef,mlse_top,$(corner))|top) \
  netlist/mlse_lane.v|$(HANDOFF_LANE_FINAL)/mlse_lane.v|lane \
  netlist/mlse_lane.pg.v|$(HANDOFF_LANE_FINAL)/mlse_lane.pg.v|lane \
  netlist/mlse_top.v|$(HANDOFF_TOP_FINAL)/mlse_top.v|top \
  netlist/mlse_top.pg.v|$(HANDOFF_TOP_FINAL)/mlse_top.pg.v|top

# Files that the hand-off writes itself: DEST|INPUT|LEVEL.
handoff_written := lef/mlse_top.lef|$(HANDOFF_TOP_LEF)|top \
  $(foreach level,lane top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    sdc/mlse_$(level).$(mode).$(corner).sdc|constraints/mlse_$(level).$(mode).sdc|$(level))))

.PHONY: handoff handoff-copy handoff-top-lef handoff-sdc handoff-check handoff-capture handoff-manifest \
  handoff-selftest

# Every step runs even when an earlier one fails, and the target fails if
# any did, so that the manifest shows all that is missing at once.
handoff:
	@status=0; \
	$(MAKE) --no-print-directory handoff-copy || status=1; \
	$(MAKE) --no-print-directory handoff-top-lef || status=1; \
	$(MAKE) --no-print-directory handoff-sdc || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory handoff-capture || status=1; \
	$(MAKE) --no-print-directory handoff-manifest || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff: release $(HANDOFF_RELEASE) incomplete, see the steps above and $(HANDOFF_DIR)/MANIFEST.tsv"; fi; \
	exit $$status

handoff-copy:
	@missing=0; \
	for entry in $(foreach entry,$(handoff_copies),'$(entry)'); do \
	  IFS='|' read -r dest source level <<< "$$entry"; \
	  if [ -s "$$source" ]; then \
	    mkdir -p $(HANDOFF_DIR)/$$(dirname $$dest); cp "$$source" $(HANDOFF_DIR)/$$dest; \
	  else \
	    echo "handoff: missing $$source"; missing=1; \
	  fi; \
	done; \
	exit $$missing

# TOP LEF
# The layout include writes it, from the final database.
handoff-top-lef:
	@test -n "$(TOP_VIEWS)" || { echo "handoff: no layout rule names the top's LEF (TOP_VIEWS)"; exit 1; }
	$(MAKE) --no-print-directory $(HANDOFF_TOP_LEF)
	@mkdir -p $(HANDOFF_DIR)/lef
	cp $(HANDOFF_TOP_LEF) $(HANDOFF_DIR)/lef/mlse_top.lef

# SDC
# Each mode's constraints read on the database and SPEF that sign-off timed,
# one corner a session, with propagated clocks, and written by the router's
# timer with the sign-off helper's reference register resolved. Sign-off
# resolves it in a session of each corner, and the register it picks differs
# from corner to corner, so there is one SDC for each mode and corner.
# $(call handoff_sdc_rule,LEVEL,MODE,CORNER)
define handoff_sdc_rule
$(HANDOFF_WORK)/$(1).$(2).$(3).stamp: FORCE $(handoff_seq_libs)
	$$(call content_stamp,$(call handoff_signoff_dir,$(1))/layout/final.odb $$(call handoff_spef,$(1),$(3)) $$(call handoff_libs,$(1),$(3),$(2)) \
	  constraints/$(1).$(2).sdc scripts/handoff/write_sdc.tcl,echo $(3))

$(HANDOFF_DIR)/sdc/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/$(1).$(2).$(3).stamp
	@mkdir -p $$(dir $$@)
	@echo "openroad write_sdc.tcl > $(HANDOFF_WORK)/$(1).$(2).$(3).log"
	@env HANDOFF_TOP=$(1) HANDOFF_CORNERS=$(3) HANDOFF_WORK=$(HANDOFF_WORK)/$(1).$(2).$(3) HANDOFF_OUT=$$@ \
	  HANDOFF_ODB=$(call handoff_signoff_dir,$(1))/layout/final.odb HANDOFF_SDC=constraints/$(1).$(2).sdc \
	  HANDOFF_LIBS_$(3)="$$(call handoff_libs,$(1),$(3),$(2))" HANDOFF_SPEF_$(3)=$$(call handoff_spef,$(1),$(3)) \
	  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff/write_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1).$(2).$(3).log 2>&1 || { grep -v '^Warning 1212' $(HANDOFF_WORK)/$(1).$(2).$(3).log | tail -10; exit 1; }
endef
$(foreach level,mlse_lane mlse_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff_sdc_files := $(foreach level,mlse_lane mlse_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/sdc/$(level).$(mode).$(corner).sdc)))

handoff-sdc: $(handoff_sdc_files)

# SDC CHECK
# Each hand-off SDC alone in a fresh timer, one corner a session, on the
# netlist and SPEF that sign-off timed: no warning while it is read, no
# endpoint left open, and the worst setup and hold of the sign-off run to
# within HANDOFF_TOLERANCE_PS.
HANDOFF_TOLERANCE_PS ?= 1
HANDOFF_CHECK_CORNERS ?= SS TT FF

# The top's sign-off gives the lane one timing view a corner for every mode,
# which holds the func view and the shift view's scan_clk arcs
# (flow/top/lane_view.py). The hand-off gives the integrator the lane's view of
# each mode. The check of the top's shift SDC therefore times it twice: with
# the lane's shift view and with the view that sign-off read. Every endpoint
# must be timed and met in both, and with sign-off's view the slack must equal
# sign-off's.
HANDOFF_TOP_LANE_MODES ?= $(BUILD)/top/views
# $(call handoff_signoff_view,LEVEL,MODE,CORNER NAME)
handoff_signoff_view = $(if $(filter mlse_top.shift,$(1).$(2)),$(strip $(call handoff_kit_libs,$(call handoff_corner_tag,$(3))) \
  $(RAM_LIB) $(HANDOFF_TOP_LANE_MODES)/mlse_lane_modes_$(3).lib))

# $(call handoff_check_rule,LEVEL,MODE,CORNER)
define handoff_check_rule
$(HANDOFF_WORK)/check.$(1).$(2).$(3).stamp: FORCE $(handoff_seq_libs)
	$$(call content_stamp,$(HANDOFF_DIR)/sdc/$(1).$(2).$$(call handoff_corner_name,$(3)).sdc $(call handoff_signoff_dir,$(1))/report.json \
	  $(call handoff_signoff_dir,$(1))/layout/final.v $(call handoff_signoff_dir,$(1))/parasitics/$(3).spef \
	  $$(call handoff_libs,$(1),$$(call handoff_corner_name,$(3)),$(2)) \
	  $$(call handoff_signoff_view,$(1),$(2),$$(call handoff_corner_name,$(3))) scripts/handoff/check_sdc.py scripts/handoff/check_sdc.tcl,\
	  echo $(HANDOFF_TOLERANCE_PS))

$(HANDOFF_DIR)/check/sdc.$(1).$(2).$(3).rpt: $(HANDOFF_WORK)/check.$(1).$(2).$(3).stamp
	@echo "check: hand-off SDC of $(1), $(2), $(3)"
	@$(PYTHON) scripts/handoff/check_sdc.py --top $(1) --mode $(2) --corner $(3) \
	  --sdc $(HANDOFF_DIR)/sdc/$(1).$(2).$$(call handoff_corner_name,$(3)).sdc --netlist $(call handoff_signoff_dir,$(1))/layout/final.v \
	  --spef $(call handoff_signoff_dir,$(1))/parasitics/$(3).spef \
	  $$(addprefix --lib ,$$(call handoff_libs,$(1),$$(call handoff_corner_name,$(3)),$(2))) \
	  $$(addprefix --signoff-lib ,$$(call handoff_signoff_view,$(1),$(2),$$(call handoff_corner_name,$(3)))) \
	  --figures $(call handoff_signoff_dir,$(1))/report.json --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  --sta "$(STA) -no_init -threads $(HANDOFF_THREADS) -exit" --timeout $(HANDOFF_TIMEOUT) --report $$@ || true
endef
$(foreach level,mlse_lane mlse_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  $(eval $(call handoff_check_rule,$(level),$(mode),$(corner))))))

handoff_check_reports := $(foreach level,mlse_lane mlse_top,$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_DIR)/check/sdc.$(level).$(mode).$(corner).rpt)))

handoff-check: $(handoff_check_reports)
	$(PYTHON) scripts/checks/summary.py $^ | tee $(HANDOFF_DIR)/check/sdc_summary.txt

# CAPTURE REPORT
handoff-capture:
	@for file in $(HANDOFF_CAPTURE_FILES); do \
	  test -s $(HANDOFF_CAPTURE)/$$file || { echo "handoff: the per-lane capture report $(HANDOFF_CAPTURE)/$$file is missing; its own target writes it"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)/capture
	cp $(addprefix $(HANDOFF_CAPTURE)/,$(HANDOFF_CAPTURE_FILES)) $(HANDOFF_DIR)/capture/

# MANIFEST
handoff-manifest:
	$(PYTHON) scripts/handoff/manifest.py --dir $(HANDOFF_DIR) --release $(HANDOFF_RELEASE) --runs runs/runs.csv \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo +changes)" \
	  --run lane=$(HANDOFF_LANE_RUN) --run top=$(HANDOFF_TOP_RUN) \
	  --signoff lane=$(HANDOFF_LANE_SIGNOFF_RUN)=$(HANDOFF_LANE_SIGNOFF)/report.json \
	  --signoff top=$(HANDOFF_TOP_SIGNOFF_RUN)=$(HANDOFF_TOP_SIGNOFF)/report.json \
	  $(foreach entry,$(handoff_copies),--copied '$(entry)') $(foreach entry,$(handoff_written),--written '$(entry)') \
	  $(addprefix --capture ,$(addprefix capture/,$(HANDOFF_CAPTURE_FILES))) \
	  --checks "check/sdc.*.rpt" --liberty-comparison "$(HANDOFF_LIB_COMPARE)"

# SELF-TEST
# The SDC check and the manifest on inputs that must fail.
handoff-selftest: $(handoff_seq_libs)
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) HANDOFF_WORK=$(HANDOFF_WORK)/selftest PYTHON=$(PYTHON) \
	  STA="$(STA) -no_init -threads $(HANDOFF_THREADS) -exit" HANDOFF_TOP_LIBS="$(call handoff_libs,mlse_top,slow,func)" \
	  HANDOFF_TOP_SHIFT_LIBS="$(call handoff_libs,mlse_top,slow,shift)" HANDOFF_KIT_LIB_DIR=$(LIB_DIR) \
	  HANDOFF_TOP_SHIFT_FAST_LIBS="$(call handoff_libs,mlse_top,fast,shift)" \
	  HANDOFF_TOP_FUNC_FAST_LIBS="$(call handoff_libs,mlse_top,fast,func)" \
	  HANDOFF_TOP_MODES_FAST_LIBS="$(call handoff_signoff_view,mlse_top,shift,fast)" \
	  bash scripts/handoff/selftest.sh
