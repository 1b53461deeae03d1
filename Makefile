SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD := build
THREADS ?= 4

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Synthesis maps to the thresholds that layout uses, so SLVT is left out.
SYNTH_VTS ?= LVT RVT
vt_tag = $(if $(filter SLVT,$(1)),SL,$(if $(filter LVT,$(1)),L,R))
kit_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(strip $(call kit_libs,SS,$(SYNTH_VTS)))
KIT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl
RAM_LIB := $(LIB_DIR)/fakeram7_128x64.lib
RAM_LEF := $(LEF_DIR)/fakeram7_128x64.lef

# Cells that synthesis must not use:
# - x1p and xp sizes, which the platform bars for pin access;
# - DFFHQx4 and DFFLQx4, which have no scan twin for the swap in layout;
# - scan flip-flops and latches, which only layout adds (swap and lock-ups).
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*

# Clock multiplexers that synthesis keeps as written, so that the registers
# behind them keep cells of their own clock edge.
LANE_CLOCK_ROOTS := u_adc_clock_mux u_core_clock_mux
TOP_CLOCK_ROOTS := u_clocking.u_core_mux

# SOURCES
# The lane is laid out from the committed RTL of release 1.1 and changed by the
# ECO of 1.2. The top is synthesized from the release sources, which make
# patches from the committed ones into $(ECO_SRC) (eco/eco.mk).
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_ONLY_RTL := $(sort $(wildcard rtl/top/*.sv))
TOP_RTL_FILES := $(COMMON_RTL) $(filter %_pkg.sv,$(TOP_ONLY_RTL)) $(filter-out %_pkg.sv,$(TOP_ONLY_RTL))
TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL_FILES))

LANE_FUNC_SDC := constraints/mlse_lane.func.sdc
TOP_FUNC_SDC := constraints/mlse_top.func.sdc

# RESULTS
LANE_SYN := $(BUILD)/lane/synth
TOP_SYN := $(BUILD)/top/synth
LANE_NETLIST := $(LANE_SYN)/mlse_lane.v
TOP_NETLIST := $(TOP_SYN)/mlse_top.v

# The lane's equivalence check runs on the synthesized netlist unless another
# one is named, such as build/lane/pnr/3_global_place.v, each in its own folder.
LANE_EQ_NETLIST ?= $(LANE_NETLIST)
LANE_EQ := $(BUILD)/lane/eq/$(basename $(notdir $(LANE_EQ_NETLIST)))

# The top sees each lane as a black box with a timing view for each mode.
# Until the placed lane has its own, views of the synthesized lane stand in:
# ideal clocks, no wires, so top figures that rest on them are estimates.
# The ECO of 1.2 changes no lane port, so the 1.1 lane's views serve.
LANE_VIEW ?= $(LANE_SYN)/mlse_lane.func.lib
LANE_SHIFT_VIEW ?= $(LANE_SYN)/mlse_lane.shift.lib

# CONTENT STAMPS
# A stage depends on a stamp that holds one hash of its input files and of
# the settings given in $(2). The stamp is rewritten only when that hash
# changes, so a stage is redone when an input changes content, not date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include eco/eco.mk
include $(sort $(filter-out tools/eco.mk,$(wildcard tools/*.mk)))
include tools/eco.mk

# TARGETS
.PHONY: all synth synth-lane synth-top eq-lane check-sdc check-sdc-lane check-sdc-top
.PHONY: layout-lane layout-top views-lane

all: synth eq-lane check-sdc

synth: synth-lane synth-top

synth-lane: $(LANE_NETLIST)

synth-top: $(TOP_NETLIST)

eq-lane: $(LANE_EQ)/equivalent

check-sdc: check-sdc-lane check-sdc-top

check-sdc-lane: $(LANE_SYN)/check/func/passed $(LANE_SYN)/check/shift/passed

check-sdc-top: $(TOP_SYN)/check/func/passed $(TOP_SYN)/check/shift/passed

# LAYOUT
# The layout include in tools/ names the final file of each stage.
layout-lane: $(or $(LANE_LAYOUT),no-layout-rules)

layout-top: $(or $(TOP_LAYOUT),no-layout-rules)

views-lane: $(or $(LANE_VIEWS),no-layout-rules)

.PHONY: no-layout-rules
no-layout-rules:
	@echo "no layout rules are included for this stage (tools/pnr.mk)"
	@exit 1

# PICTURES
# The lane's placed cells coloured by unit, drawn by OpenROAD from the routed
# DEF. No layout rule runs from here: the DEF must exist.
OPENROAD ?= openroad
LANE_UNITS_DEF ?= $(BUILD)/lane/final/mlse_lane.def
LANE_UNITS_PICTURE ?= $(BUILD)/lane/pictures/mlse_lane_units.png
LANE_UNITS_WIDTH ?= 600

.PHONY: picture-units-lane
picture-units-lane: $(LANE_UNITS_PICTURE)

$(LANE_UNITS_PICTURE): $(LANE_UNITS_DEF) flow/lane/picture_units.tcl
	@mkdir -p $(@D)
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LANE_UNITS_DEF) PICTURE_PNG=$@ \
		PICTURE_WIDTH=$(LANE_UNITS_WIDTH) $(OPENROAD) -no_init -exit flow/lane/picture_units.tcl \
		> $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@grep '^picture_units:' $(basename $@).log
	@test -s $@

# SIGN-OFF
# Every level from the checkout to GDS, the sign-off command on each level and
# the project's own checks on the routed design. The lane's run goes side by
# side with the top's layout, and the checks side by side with both runs. The
# top's run waits for the lane's, whose verdict it needs. Each step runs even
# when an earlier one fails, and the target fails if any did.
# make signoff is release 1.3.1: the lane of 1.1 is rebuilt and changed by the
# ECO of 1.2 (eco/, tools/eco.mk), the top is laid out from the release
# sources around the ECO'd lane, and the checks run on that hierarchy.
# SIGNOFF_FLAGS=--record writes the figures of both runs to runs/signoff.csv.
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS ?= $(BUILD)/signoff-logs
LANE_CONFIG ?= mlse_lane_eco
TOP_CONFIG ?= mlse_top
ECO_CHECK_VARS = CHECK_STAGE=routed CHECKS_DIR=$(ECO_BUILD)/checks CHECK_LANE_PNR=$(ECO_LANE_PNR) \
  CHECK_LANE_VIEWS=$(ECO_LANE_ABSTRACT) CHECK_LANE_FLOORPLAN_DEF=$(LANE_PNR)/2_floorplan.def \
  SCAN_DIR=$(ECO_BUILD)/scan SCAN_LANE_NETLIST=$(ECO_LANE_FINAL)/mlse_lane.v SCAN_LANE_CHAINS=$(ECO_LANE_FINAL)/mlse_lane.chains.tsv \
  XCHECK_DESIGN=$(ECO_SRC)/designs/mlse_top.json XCHECK_DIR=$(ECO_BUILD)/checks/xcheck

# $(call signoff_run,LANE CONFIGURATION,TOP CONFIGURATION,LAYOUT TARGETS,CHECK VARIABLES,MORE CHECKS)
define signoff_run
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) -j 4 layout-lane views-lane $(3) || status=1; \
	echo "signoff run signoff/$(1).toml > $(SIGNOFF_LOGS)/$(1).log"; \
	{ $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; } & lane_run=$$!; \
	$(MAKE) layout-top lane-views-top picture-routed-top || status=1; \
	$(MAKE) lane-feeds || status=1; \
	echo "checks > $(SIGNOFF_LOGS)/checks.log"; \
	{ status=0; $(MAKE) -k -j 2 checks CHECK_STAGE=routed $(4) || status=1; \
	  $(MAKE) -k xcheck scan-shift-lane scan-shift-top $(5) $(4) || status=1; exit $$status; } \
	  > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks_run=$$!; \
	wait $$lane_run || status=1; \
	tail -3 $(SIGNOFF_LOGS)/$(1).log; \
	echo "signoff run signoff/$(2).toml > $(SIGNOFF_LOGS)/$(2).log"; \
	$(SIGNOFF) run signoff/$(2).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(2).log 2>&1 || status=1; \
	tail -3 $(SIGNOFF_LOGS)/$(2).log; \
	wait $$checks_run || status=1; \
	tail -40 $(SIGNOFF_LOGS)/checks.log; \
	exit $$status
endef

.PHONY: signoff
signoff:
	$(call signoff_run,$(LANE_CONFIG),$(TOP_CONFIG),eco-1.2-lane eco-1.2-views-lane eco-1.2-synth,$(ECO_CHECK_VARS),xcheck-eco hold-monitor eco-masks bench-1.3)

# DRC DRAWS
# The DRC deck runs on a sample of windows. Two more draws of each level, each
# in a folder of its own, after the final layouts.
DRC_SEEDS ?= 1 2
DRC_LEVELS ?= $(LANE_CONFIG) $(TOP_CONFIG)
.PHONY: drc-draws
drc-draws:
	@mkdir -p $(BUILD)/signoff-drc; status=0; \
	for level in $(DRC_LEVELS); do for seed in $(DRC_SEEDS); do \
	  echo "signoff run signoff/$$level.toml --only drc --seed $$seed"; \
	  $(SIGNOFF) run signoff/$$level.toml --only drc --seed $$seed --out $(BUILD)/signoff-drc/$$level-seed$$seed \
	    > $(BUILD)/signoff-drc/$$level-seed$$seed.log 2>&1 || status=1; \
	  tail -2 $(BUILD)/signoff-drc/$$level-seed$$seed.log; \
	done; done; exit $$status

# RELEASE
# The release bars on both levels, on the layouts and the record of the last
# make signoff. Every open item fails here.
RELEASE_LEVELS ?= $(LANE_CONFIG) $(TOP_CONFIG)
.PHONY: release

release:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	for level in $(RELEASE_LEVELS); do \
	  echo "signoff run signoff/$$level.toml --release > $(SIGNOFF_LOGS)/$$level.release.log"; \
	  $(SIGNOFF) run signoff/$$level.toml --release --out $(BUILD)/signoff-release/$$level \
	    > $(SIGNOFF_LOGS)/$$level.release.log 2>&1 || status=1; \
	  tail -3 $(SIGNOFF_LOGS)/$$level.release.log; \
	done; exit $$status

# LANE FEEDS
# The lane's IR check is fed only where the top's M7 straps drop onto the
# lane's M6 pins. Those sites come from the routed top, which is built after
# the lane's own sign-off run, so lane-feeds fails when the committed file no
# longer matches the top. The lane's IR check must then run again on the file
# that lane-feeds-update writes.
FEEDS_TOP_DEF ?= $(BUILD)/top/final/mlse_top.def
FEEDS_LANE_LEF ?= $(ECO_BUILD)/lane/abstract/mlse_lane.lef
FEEDS_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(RAM_LEF) $(FEEDS_LANE_LEF)
FEEDS_OUT ?= $(BUILD)/lane_feeds/mlse_lane.feeds.toml
LANE_FEEDS := signoff/mlse_lane.feeds.toml
OPENROAD ?= openroad
.PHONY: lane-feeds lane-feeds-update

$(FEEDS_OUT): FORCE
	@mkdir -p $(@D)
	@$(OPENROAD) -python -no_splash -threads 1 -exit scripts/lane_feeds.py --def $(FEEDS_TOP_DEF) \
	  $(addprefix --lef ,$(FEEDS_LEFS)) --out $@ > $(@:.toml=.log) 2>&1 || { tail -5 $(@:.toml=.log); exit 1; }
	@grep '^lane_feeds:' $(@:.toml=.log)

lane-feeds: $(FEEDS_OUT)
	@diff -u $(LANE_FEEDS) $(FEEDS_OUT) || { echo "lane-feeds: $(LANE_FEEDS) does not match $(FEEDS_TOP_DEF)"; exit 1; }
	@echo "lane-feeds: $(LANE_FEEDS) matches $(FEEDS_TOP_DEF)"

lane-feeds-update: $(FEEDS_OUT)
	cp $(FEEDS_OUT) $(LANE_FEEDS)

include ci.mk
include scripts/checks/checks.mk
include scripts/handoff/handoff.mk
include scripts/handoff/model_check.mk
