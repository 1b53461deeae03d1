# TOP LAYOUT (laypnr)
LAYPNR           ?= laypnr
PNR_PLATFORM     ?= $(FLOW_HOME)/platforms/asap7
TOP_PNR_THREADS  ?= $(or $(THREADS),4)
TOP_NETLIST      ?= build/top/synth/mlse_top.v
TOP_SDC          ?= constraints/mlse_top.func.sdc
TOP_PNR          ?= build/top/pnr
TOP_PICTURE      ?= build/top/pictures/mlse_top_placed.png
TOP_DETAIL       ?= build/top/pictures/mlse_top_strip.png
TOP_FLOW         := flow/top
TOP_LANE_VIEWS   ?= build/lane/abstract
TOP_CORNERS      ?= slow fast

# The strict run stops at any constraint or view that the router's timer drops or
# guesses. STA-9716 (scan_out of the lane view without arcs until its chains are
# stitched) and STA-9764 (the unconstrained endpoints that this leaves) are left
# to the flow's own endpoint check.
TOP_PNR_STRICT   ?= --no-guess --allow STA-9716 --allow STA-9764

top_pnr_env = PLATFORM_DIR=$(PNR_PLATFORM) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
	RESULTS_DIR=$(TOP_PNR) CORNERS="$(TOP_CORNERS)" LANE_LEF=$(TOP_LANE_VIEWS)/mlse_lane.lef \
	LANE_LIB_SLOW=$(TOP_LANE_VIEWS)/mlse_lane_slow.lib LANE_LIB_FAST=$(TOP_LANE_VIEWS)/mlse_lane_fast.lib \
	LANE_LIB_TYPICAL=$(TOP_LANE_VIEWS)/mlse_lane_typical.lib \
	POST_PLACE_TCL=tools/hooks/top_place_report.tcl

# $(call top_pnr,LOG,SCRIPT,OPTIONS)
define top_pnr
	@mkdir -p $(TOP_PNR)/logs
	@echo "laypnr $(2) > $(TOP_PNR)/logs/$(1).log"
	@env $(top_pnr_env) $(LAYPNR) $(3) -threads $(TOP_PNR_THREADS) -exit $(2) \
		> $(TOP_PNR)/logs/$(1).log 2>&1 || { tail -30 $(TOP_PNR)/logs/$(1).log; exit 1; }
endef

top_lane_views := $(TOP_LANE_VIEWS)/mlse_lane.lef $(foreach corner,$(TOP_CORNERS),$(TOP_LANE_VIEWS)/mlse_lane_$(corner).lib)
top_flow_common := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/platform.tcl $(TOP_FLOW)/checks.tcl flow/lane/checks.tcl flow/lane/settings.tcl
top_floorplan_scripts := $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/lanes.tcl $(TOP_FLOW)/srams.tcl \
	$(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/blockages.tcl $(TOP_FLOW)/report_area.tcl

.PHONY: floorplan-top place-top picture-top check-floorplan-top bumps-top

# STAGES
$(TOP_PNR)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(top_lane_views) $(top_flow_common) $(top_floorplan_scripts)
	$(call top_pnr,2_floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_PNR_STRICT))

# Placement does not run strict: before the clock tree every clock pin sees the
# slew of one unbuffered net, and the run's closing limit check fails on pulse width.
$(TOP_PNR)/3_place.odb: $(TOP_PNR)/2_floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/report_timing.tcl \
		tools/hooks/top_place_report.tcl
	$(call top_pnr,3_place,$(TOP_FLOW)/place.tcl)

floorplan-top: $(TOP_PNR)/2_floorplan.odb
place-top: $(TOP_PNR)/3_place.odb
TOP_LAYOUT := $(TOP_PNR)/3_place.odb

# PICTURE
$(TOP_PICTURE): $(TOP_PNR)/3_place.odb $(TOP_FLOW)/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) LANE_LEF=$(TOP_LANE_VIEWS)/mlse_lane.lef \
		PICTURE_DEF=$(TOP_PNR)/3_place.def PICTURE_PNG=$@ PICTURE_DETAIL_PNG=$(TOP_DETAIL) PICTURE_WIDTH=1600 \
		openroad -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_PNR)/logs/picture.log 2>&1
	@test -s $@ && test -s $(TOP_DETAIL)

picture-top: $(TOP_PICTURE)

# CHECKS
check-floorplan-top: $(TOP_PNR)/3_place.odb
	python3 scripts/check_floorplan_top.py --def $(TOP_PNR)/3_place.def \
		--lane-lef $(TOP_LANE_VIEWS)/mlse_lane.lef --settings $(TOP_FLOW)/settings.tcl \
		--platform $(PNR_PLATFORM) --report $(TOP_PNR)/reports/3_place.rpt --sources signoff/mlse_top.bumps.toml

# BUMPS
# The supply sources for the top's IR check follow the M9 straps of the placed DEF.
bumps-top: $(TOP_PNR)/3_place.odb
	python3 scripts/bump_sources.py --def $(TOP_PNR)/3_place.def --out signoff/mlse_top.bumps.toml
