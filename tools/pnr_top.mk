# TOP LAYOUT (laypnr)
LAYPNR           ?= laypnr
PNR_PLATFORM     ?= $(FLOW_HOME)/platforms/asap7
TOP_PNR_THREADS  ?= $(or $(THREADS),4)
TOP_PNR_NETLIST  ?= $(TOP_NETLIST)
TOP_SDC          ?= constraints/mlse_top.func.sdc
TOP_SHIFT_SDC    ?= constraints/mlse_top.shift.sdc
TOP_PNR          ?= build/top/pnr
TOP_PICTURE      ?= build/top/pictures/mlse_top_placed.png
TOP_DETAIL       ?= build/top/pictures/mlse_top_strip.png
TOP_ROUTED_PICTURE ?= build/top/pictures/mlse_top_routed.png
TOP_ROUTED_DETAIL  ?= build/top/pictures/mlse_top_routed_strip.png
TOP_FINAL        ?= build/top/final
PYTHON_KLAYOUT   ?= $(or $(PYTHON_EXE),python3)
TOP_FLOW         := flow/top
TOP_LANE_VIEWS   ?= $(ECO_BUILD)/lane/abstract
TOP_LANE_TIMING  ?= build/top/views
TOP_CORNERS      ?= slow fast

# The strict run stops at any constraint or view that the router's timer drops or
# guesses. STA-9716 (scan_out of the lane view without arcs until its chains are
# stitched) and STA-9764 (the unconstrained endpoints that this leaves) are left
# to the flow's own endpoint check.
TOP_PNR_STRICT   ?= --no-guess --allow STA-9716 --allow STA-9764

top_pnr_env = PLATFORM_DIR=$(PNR_PLATFORM) NETLIST=$(TOP_PNR_NETLIST) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
	RESULTS_DIR=$(TOP_PNR) CORNERS="$(TOP_CORNERS)" LANE_LEF=$(TOP_LANE_VIEWS)/mlse_lane.lef \
	LANE_LIB_SLOW=$(call top_lane_lib,slow) LANE_LIB_FAST=$(call top_lane_lib,fast) \
	LANE_LIB_TYPICAL=$(call top_lane_lib,typical) FINAL_DIR=$(TOP_FINAL) \
	PRE_PLACE_TCL=tools/hooks/top_noise_off.tcl POST_PLACE_TCL=tools/hooks/top_place_report.tcl \
	PRE_CTS_TCL=tools/hooks/top_cts_options.tcl POST_CTS_TCL=tools/hooks/top_cts_report.tcl \
	PRE_GLOBAL_ROUTE_TCL=tools/hooks/top_trunk_layers.tcl \
	HOLD_REPAIR_TCL=tools/hooks/top_hold_repair.tcl

# Floorplan and placement repair only setup, which has 10 ns in shift, so they
# time the lanes with the func view. From the clock tree on, the hold repairs
# need the lanes' scan_clk arcs and take the view of both modes.
top_lane_lib = $(TOP_LANE_TIMING)/mlse_lane_modes_$(1).lib
$(TOP_PNR)/2_floorplan.odb $(TOP_PNR)/3_place.odb: top_lane_lib = $(TOP_LANE_VIEWS)/mlse_lane_$(1).lib

# $(call top_pnr,LOG,SCRIPT,OPTIONS)
define top_pnr
	@mkdir -p $(TOP_PNR)/logs
	@echo "laypnr $(2) > $(TOP_PNR)/logs/$(1).log"
	@env $(top_pnr_env) $(LAYPNR) $(3) -threads $(TOP_PNR_THREADS) -exit $(2) \
		> $(TOP_PNR)/logs/$(1).log 2>&1 || { tail -30 $(TOP_PNR)/logs/$(1).log; exit 1; }
endef

top_lane_views := $(TOP_LANE_VIEWS)/mlse_lane.lef $(foreach corner,$(TOP_CORNERS),$(TOP_LANE_VIEWS)/mlse_lane_$(corner).lib)
top_lane_timing := $(foreach corner,$(TOP_CORNERS),$(TOP_LANE_TIMING)/mlse_lane_modes_$(corner).lib)
top_flow_common := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/platform.tcl $(TOP_FLOW)/checks.tcl flow/lane/checks.tcl flow/lane/settings.tcl
top_floorplan_scripts := $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/lanes.tcl $(TOP_FLOW)/srams.tcl \
	$(TOP_FLOW)/pins.tcl $(TOP_FLOW)/port_buffers.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/blockages.tcl $(TOP_FLOW)/report_area.tcl
top_report_scripts := $(TOP_FLOW)/report_area.tcl $(TOP_FLOW)/report_timing.tcl $(TOP_FLOW)/report_clock.tcl

.PHONY: lane-views-top framer-arrival-top floorplan-top place-top cts-top route-top eco-top final-top gds-top picture-routed-top chains-top picture-top check-floorplan-top bumps-top

# LANE TIMING VIEWS
# The lane's func and shift views of each corner in one library, so that the
# shift scenes time the lanes' scan_clk arcs (flow/top/lane_view.py).
$(TOP_LANE_TIMING)/mlse_lane_modes_%.lib: $(TOP_LANE_VIEWS)/mlse_lane_%.lib $(TOP_LANE_VIEWS)/mlse_lane_shift_%.lib $(TOP_FLOW)/lane_view.py
	@mkdir -p $(@D)
	python3 $(TOP_FLOW)/lane_view.py --func $< --shift $(word 2,$^) --library mlse_lane_modes_$* --out $@

lane-views-top: $(foreach corner,slow typical fast,$(TOP_LANE_TIMING)/mlse_lane_modes_$(corner).lib)

# STAGES
$(TOP_PNR)/2_floorplan.odb: $(TOP_PNR_NETLIST) $(TOP_SDC) $(top_lane_views) $(top_flow_common) $(top_floorplan_scripts)
	$(call top_pnr,2_floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_PNR_STRICT))

# Placement does not run strict: before the clock tree every clock pin sees the
# slew of one unbuffered net, and the run's closing limit check fails on pulse width.
$(TOP_PNR)/3_place.odb: $(TOP_PNR)/2_floorplan.odb $(TOP_SHIFT_SDC) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/report_timing.tcl \
		$(TOP_FLOW)/scan_swap.tcl $(TOP_FLOW)/scan_stitch.tcl flow/lane/spare_cells.tcl tools/hooks/top_noise_off.tcl tools/hooks/top_place_report.tcl
	$(call top_pnr,3_place,$(TOP_FLOW)/place.tcl)

$(TOP_PNR)/4_cts.odb: $(TOP_PNR)/3_place.odb $(top_lane_timing) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/scan_reorder.tcl $(top_report_scripts) \
		tools/hooks/top_cts_options.tcl tools/hooks/top_cts_report.tcl tools/hooks/top_hold_repair.tcl \
		tools/hooks/top_trunk_layers.tcl
	$(call top_pnr,4_cts,$(TOP_FLOW)/cts.tcl)

$(TOP_PNR)/5_2_route.odb: $(TOP_PNR)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/balance.tcl $(top_report_scripts) \
		tools/hooks/top_trunk_layers.tcl
	$(call top_pnr,5_route,$(TOP_FLOW)/route.tcl)

$(TOP_PNR)/5_3_eco.odb: $(TOP_PNR)/5_2_route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/balance.tcl $(top_report_scripts)
	$(call top_pnr,5_3_eco,$(TOP_FLOW)/eco.tcl)

$(TOP_PNR)/6_final.odb: $(TOP_PNR)/5_3_eco.odb $(TOP_FLOW)/final.tcl $(top_report_scripts)
	$(call top_pnr,6_final,$(TOP_FLOW)/final.tcl)

# GDS
# The kit's SRAM has no GDS and stays as its LEF view. The lane comes from its
# own routed GDS, after the ECO.
TOP_LANE_GDS     ?= $(ECO_BUILD)/lane/final/mlse_lane.gds
top_gds_lefs := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PNR_PLATFORM)/lef/fakeram7_128x64.lef $(TOP_LANE_VIEWS)/mlse_lane.lef
top_gds_cells := $(foreach vt,L R SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_LANE_GDS)

$(TOP_FINAL)/mlse_top.gds: $(TOP_PNR)/6_final.odb $(TOP_FLOW)/gds.py $(TOP_LANE_GDS)
	$(PYTHON_KLAYOUT) $(TOP_FLOW)/gds.py --def $(TOP_FINAL)/mlse_top.def --tech $(PNR_PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(top_gds_lefs)) $(addprefix --gds ,$(top_gds_cells)) \
		--abstract 'fakeram7_.*' --top mlse_top --out $@ > $(TOP_PNR)/logs/gds.log 2>&1 \
		|| { tail -20 $(TOP_PNR)/logs/gds.log; exit 1; }
	cat $(TOP_PNR)/logs/gds.log

# ROUTED PICTURE
$(TOP_ROUTED_PICTURE): $(TOP_PNR)/6_final.odb $(TOP_FLOW)/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) LANE_LEF=$(TOP_LANE_VIEWS)/mlse_lane.lef \
		PICTURE_DEF=$(TOP_PNR)/6_final.def PICTURE_PNG=$@ PICTURE_DETAIL_PNG=$(TOP_ROUTED_DETAIL) PICTURE_WIDTH=1600 \
		PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" PICTURE_SIGNALS_ONLY=1 \
		openroad -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_PNR)/logs/picture_routed.log 2>&1
	@test -s $@ && test -s $(TOP_ROUTED_DETAIL)

# FRAMER ARRIVAL
$(TOP_FINAL)/framer_arrival.rpt: $(TOP_PNR)/6_final.odb $(TOP_FLOW)/framer_arrival.tcl
	$(call top_pnr,framer_arrival,$(TOP_FLOW)/framer_arrival.tcl)

framer-arrival-top: $(TOP_FINAL)/framer_arrival.rpt

floorplan-top: $(TOP_PNR)/2_floorplan.odb
place-top: $(TOP_PNR)/3_place.odb
cts-top: $(TOP_PNR)/4_cts.odb
route-top: $(TOP_PNR)/5_2_route.odb
eco-top: $(TOP_PNR)/5_3_eco.odb
final-top: $(TOP_PNR)/6_final.odb
gds-top: $(TOP_FINAL)/mlse_top.gds
picture-routed-top: $(TOP_ROUTED_PICTURE)
TOP_LAYOUT := $(TOP_FINAL)/mlse_top.gds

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

# SCAN CHAINS
# The chain list of the top as its clock tree left it, for the scan shift simulation.
chains-top: $(TOP_PNR)/4_cts.odb
	cp $(TOP_PNR)/scan_chains.tsv $(TOP_FLOW)/scan_chains.tsv

# BUMPS
# The supply sources for the top's IR check follow the M9 straps of the placed DEF.
bumps-top: $(TOP_PNR)/3_place.odb
	python3 scripts/bump_sources.py --def $(TOP_PNR)/3_place.def --out signoff/mlse_top.bumps.toml

# ABSTRACT
# The top's LEF for chip integration, written from the final database. It is
# written again when the database or the script changes content.
TOP_ABSTRACT     ?= build/top/abstract
TOP_VIEWS        := $(TOP_ABSTRACT)/mlse_top.lef

$(TOP_ABSTRACT)/abstract_lef.stamp: FORCE
	$(call content_stamp,$(TOP_PNR)/6_final.odb $(TOP_FLOW)/abstract_lef.tcl $(TOP_FLOW)/platform.tcl,$(LAYPNR) -version)

$(TOP_ABSTRACT)/mlse_top.lef: $(TOP_ABSTRACT)/abstract_lef.stamp
	@echo "laypnr $(TOP_FLOW)/abstract_lef.tcl > $(TOP_ABSTRACT)/abstract_lef.log"
	@env $(top_pnr_env) ABSTRACT_DIR=$(TOP_ABSTRACT) ABSTRACT_SOURCE=6_final CORNERS=slow $(LAYPNR) -threads $(TOP_PNR_THREADS) \
		-exit $(TOP_FLOW)/abstract_lef.tcl > $(TOP_ABSTRACT)/abstract_lef.log 2>&1 \
		|| { tail -30 $(TOP_ABSTRACT)/abstract_lef.log; exit 1; }
	@test -s $@

.PHONY: abstract-top
abstract-top: $(TOP_VIEWS)
