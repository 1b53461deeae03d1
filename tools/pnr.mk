# LANE LAYOUT (laypnr)
LAYPNR          ?= laypnr
PNR_THREADS     ?= 8
PNR_PLATFORM    ?= $(FLOW_HOME)/platforms/asap7
LANE_NETLIST    ?= build/lane/synth/mlse_lane.v
LANE_SDC        ?= constraints/mlse_lane.func.sdc
LANE_SHIFT_SDC  ?= constraints/mlse_lane.shift.sdc
LANE_PNR        ?= build/lane/pnr
LANE_FINAL      ?= build/lane/final
LANE_ABSTRACT   ?= build/lane/abstract
LANE_PICTURE    ?= build/lane/pictures/mlse_lane_placed.png
LANE_ROUTED_PICTURE ?= build/lane/pictures/mlse_lane_routed.png
LANE_FLOW       := flow/lane
LANE_CORNERS    := slow typical fast
# From the clock tree on, setup and hold are repaired at both corners in both modes.
LANE_REPAIR_CORNERS := slow fast
PYTHON_KLAYOUT  ?= $(or $(PYTHON_EXE),python3)

# The strict run stops at any constraint that the router's timer drops or guesses.
PNR_STRICT      ?= --no-guess

# From the clock tree on, the repairs price the power of lane 0's ports as
# traced in the workload (tools/power.mk).
LANE_PORTS_VCD  ?= build/lane/power/lane_ports.vcd
lane_power_hook := tools/hooks/lane_power_test.tcl

lane_pnr_env = PLATFORM_DIR=$(PNR_PLATFORM) NETLIST=$(LANE_NETLIST) SDC_FILE=$(LANE_SDC) \
	SHIFT_SDC_FILE=$(LANE_SHIFT_SDC) RESULTS_DIR=$(LANE_PNR) FINAL_DIR=$(LANE_FINAL) ABSTRACT_DIR=$(LANE_ABSTRACT) \
	PRE_GLOBAL_PLACE_TCL=tools/hooks/global_place_checks.tcl POST_PLACE_TCL=tools/hooks/place_report.tcl \
	PRE_CTS_TCL=tools/hooks/lane_noise_off.tcl HOLD_REPAIR_TCL=tools/hooks/lane_hold_repair.tcl \
	REPAIR_POWER_TCL=$(lane_power_hook) POWER_TEST_VCD=$(LANE_PORTS_VCD)

# $(call lane_pnr,LOG,SCRIPT,OPTIONS,ENVIRONMENT)
define lane_pnr
	@mkdir -p $(LANE_PNR)/logs
	@echo "laypnr $(2) > $(LANE_PNR)/logs/$(1).log"
	@env $(lane_pnr_env) $(4) $(LAYPNR) $(3) -threads $(PNR_THREADS) -exit $(2) \
		> $(LANE_PNR)/logs/$(1).log 2>&1 || { tail -30 $(LANE_PNR)/logs/$(1).log; exit 1; }
endef

lane_flow_common := $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/platform.tcl $(LANE_FLOW)/checks.tcl
lane_floorplan_scripts := $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/scan_swap.tcl $(LANE_FLOW)/pdn.tcl \
	$(LANE_FLOW)/reserve_m6.tcl $(LANE_FLOW)/pins.tcl
lane_routed_env = CORNERS="$(LANE_REPAIR_CORNERS)"

.PHONY: floorplan-lane global-place-lane place-lane cts-lane global-route-lane route-lane eco-lane final-lane \
	gds-lane abstract-lane picture-lane picture-routed-lane chains-lane check-floorplan-lane ci-lane clean-lane-pnr

# STAGES
$(LANE_PNR)/2_floorplan.odb: $(LANE_NETLIST) $(lane_flow_common) $(lane_floorplan_scripts)
	$(call lane_pnr,2_floorplan,$(LANE_FLOW)/floorplan.tcl,$(PNR_STRICT))

$(LANE_PNR)/3_global_place.odb: $(LANE_PNR)/2_floorplan.odb $(LANE_SDC) $(LANE_FLOW)/global_place.tcl \
	$(LANE_FLOW)/capture_row.tcl tools/hooks/global_place_checks.tcl
	$(call lane_pnr,3_global_place,$(LANE_FLOW)/global_place.tcl,$(PNR_STRICT))

# Placement stitches the scan chains by location before its repairs.
$(LANE_PNR)/3_place.odb: $(LANE_PNR)/3_global_place.odb $(LANE_SDC) $(LANE_FLOW)/place.tcl $(LANE_FLOW)/scan_stitch.tcl $(LANE_FLOW)/spare_cells.tcl \
	tools/hooks/place_report.tcl
	$(call lane_pnr,3_place,$(LANE_FLOW)/place.tcl)

# The trees are built in one session, and timing is repaired on them in the next.
$(LANE_PNR)/4_1_clock_tree.odb: $(LANE_PNR)/3_place.odb $(LANE_FLOW)/clock_tree.tcl tools/hooks/lane_noise_off.tcl
	$(call lane_pnr,4_1_clock_tree,$(LANE_FLOW)/clock_tree.tcl)

$(LANE_PNR)/4_cts.odb: $(LANE_PNR)/4_1_clock_tree.odb $(LANE_SHIFT_SDC) $(LANE_FLOW)/cts.tcl $(LANE_FLOW)/reports.tcl \
	$(LANE_FLOW)/scan_reorder.tcl tools/hooks/lane_hold_repair.tcl $(lane_power_hook) $(LANE_PORTS_VCD)
	$(call lane_pnr,4_cts,$(LANE_FLOW)/cts.tcl,,$(lane_routed_env))

# Overflow stops global routing, before the detailed route starts.
$(LANE_PNR)/5_1_grt.odb: $(LANE_PNR)/4_cts.odb $(LANE_FLOW)/global_route.tcl $(lane_power_hook) $(LANE_PORTS_VCD)
	$(call lane_pnr,5_1_grt,$(LANE_FLOW)/global_route.tcl,,$(lane_routed_env))

$(LANE_PNR)/5_2_route.odb: $(LANE_PNR)/5_1_grt.odb $(LANE_FLOW)/route.tcl
	$(call lane_pnr,5_2_route,$(LANE_FLOW)/route.tcl,,$(lane_routed_env))

$(LANE_PNR)/5_3_eco.odb: $(LANE_PNR)/5_2_route.odb $(LANE_FLOW)/eco.tcl $(lane_power_hook) $(LANE_PORTS_VCD)
	$(call lane_pnr,5_3_eco,$(LANE_FLOW)/eco.tcl,,$(lane_routed_env))

$(LANE_PNR)/6_final.odb: $(LANE_PNR)/5_3_eco.odb $(LANE_FLOW)/final.tcl
	$(call lane_pnr,6_final,$(LANE_FLOW)/final.tcl,,$(lane_routed_env))

floorplan-lane: $(LANE_PNR)/2_floorplan.odb
global-place-lane: $(LANE_PNR)/3_global_place.odb
place-lane: $(LANE_PNR)/3_place.odb
cts-lane: $(LANE_PNR)/4_cts.odb
global-route-lane: $(LANE_PNR)/5_1_grt.odb
route-lane: $(LANE_PNR)/5_2_route.odb
eco-lane: $(LANE_PNR)/5_3_eco.odb
final-lane: $(LANE_PNR)/6_final.odb

# GDS
lane_gds_lefs := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
lane_gds_cells := $(foreach vt,L R SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE_FINAL)/mlse_lane.gds: $(LANE_PNR)/6_final.odb $(LANE_FLOW)/gds.py
	$(PYTHON_KLAYOUT) $(LANE_FLOW)/gds.py --def $(LANE_FINAL)/mlse_lane.def --tech $(PNR_PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(lane_gds_lefs)) $(addprefix --gds ,$(lane_gds_cells)) --top mlse_lane --out $@ \
		> $(LANE_PNR)/logs/gds.log 2>&1 || { tail -20 $(LANE_PNR)/logs/gds.log; exit 1; }
	cat $(LANE_PNR)/logs/gds.log

gds-lane: $(LANE_FINAL)/mlse_lane.gds

LANE_LAYOUT     := $(LANE_FINAL)/mlse_lane.gds
LANE_VIEWS      := $(LANE_ABSTRACT)/mlse_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ABSTRACT)/mlse_lane_$(corner).lib \
	$(LANE_ABSTRACT)/mlse_lane_shift_$(corner).lib)

# ABSTRACT
# The views come from the final database and its extracted wires. Each timing view
# is written in a session of its own, with one corner loaded.
lane_view_env = ABSTRACT_SOURCE=6_final ABSTRACT_SPEF=$(LANE_FINAL)/mlse_lane.spef

$(LANE_ABSTRACT)/mlse_lane.lef: $(LANE_PNR)/6_final.odb $(LANE_FLOW)/abstract_lef.tcl
	$(call lane_pnr,abstract_lef,$(LANE_FLOW)/abstract_lef.tcl,,$(lane_view_env))

$(LANE_ABSTRACT)/mlse_lane_shift_%.lib: $(LANE_ABSTRACT)/mlse_lane_%.lib $(LANE_PNR)/6_final.odb $(LANE_FLOW)/timing_model.tcl $(LANE_FLOW)/reset_arcs.py \
	$(LANE_SHIFT_SDC)
	$(call lane_pnr,timing_model_shift_$*,$(LANE_FLOW)/timing_model.tcl,,$(lane_view_env) CORNERS=$* VIEW_MODE=shift)

$(LANE_ABSTRACT)/mlse_lane_%.lib: $(LANE_PNR)/6_final.odb $(LANE_FLOW)/timing_model.tcl $(LANE_FLOW)/reset_arcs.py $(LANE_SDC)
	$(call lane_pnr,timing_model_$*,$(LANE_FLOW)/timing_model.tcl,,$(lane_view_env) CORNERS=$*)

abstract-lane: $(LANE_VIEWS)

# PICTURES
$(LANE_PICTURE): $(LANE_PNR)/3_place.odb $(LANE_FLOW)/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) PICTURE_DEF=$(LANE_PNR)/3_place.def \
		PICTURE_PNG=$@ openroad -exit $(LANE_FLOW)/picture.tcl > $(LANE_PNR)/logs/picture.log 2>&1
	@test -s $@

$(LANE_ROUTED_PICTURE): $(LANE_PNR)/6_final.odb $(LANE_FLOW)/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) PICTURE_DEF=$(LANE_PNR)/6_final.def \
		PICTURE_PNG=$@ openroad -exit $(LANE_FLOW)/picture.tcl > $(LANE_PNR)/logs/picture_routed.log 2>&1
	@test -s $@

picture-lane: $(LANE_PICTURE)
picture-routed-lane: $(LANE_ROUTED_PICTURE)

# SCAN CHAINS
# The chain list as the clock tree left it, for the scan shift simulation.
chains-lane: $(LANE_PNR)/6_final.odb
	cp $(LANE_PNR)/scan_chains.tsv $(LANE_FLOW)/scan_chains.tsv

# CHECKS
check-floorplan-lane: $(LANE_PNR)/3_place.odb
	python3 scripts/check_floorplan.py --stage place --chains stitched --def $(LANE_PNR)/3_place.def \
		--floorplan-def $(LANE_PNR)/2_floorplan.def --settings $(LANE_FLOW)/settings.tcl --platform $(PNR_PLATFORM)

# CI
# Synthesis, floorplan and global placement of the lane, then the floorplan check on the
# placed DEF. The netlist and DEF of global placement are left for the equivalence check
# and the early sign-off run.
ci-lane: $(LANE_PNR)/3_global_place.odb
	python3 scripts/check_floorplan.py --stage global --def $(LANE_PNR)/3_global_place.def \
		--floorplan-def $(LANE_PNR)/2_floorplan.def --settings $(LANE_FLOW)/settings.tcl --platform $(PNR_PLATFORM)

clean-lane-pnr:
	rm -rf $(LANE_PNR) $(LANE_ABSTRACT) $(LANE_FINAL)
