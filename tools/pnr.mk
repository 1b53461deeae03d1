# LANE LAYOUT (laypnr)
LAYPNR          ?= laypnr
PNR_THREADS     ?= 8
PNR_PLATFORM    ?= $(FLOW_HOME)/platforms/asap7
LANE_NETLIST    ?= build/lane/synth/mlse_lane.v
LANE_SDC        ?= constraints/mlse_lane.func.sdc
LANE_PNR        ?= build/lane/pnr
LANE_ABSTRACT   ?= build/lane/abstract
LANE_PICTURE    ?= build/lane/pictures/mlse_lane_placed.png
LANE_FLOW       := flow/lane
LANE_CORNERS    := slow typical fast

# The strict run stops at any constraint that the router's timer drops or guesses.
PNR_STRICT      ?= --no-guess

lane_pnr_env = PLATFORM_DIR=$(PNR_PLATFORM) NETLIST=$(LANE_NETLIST) SDC_FILE=$(LANE_SDC) \
	RESULTS_DIR=$(LANE_PNR) ABSTRACT_DIR=$(LANE_ABSTRACT) ABSTRACT_SOURCE=3_place \
	PRE_GLOBAL_PLACE_TCL=tools/hooks/global_place_checks.tcl POST_PLACE_TCL=tools/hooks/place_report.tcl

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

.PHONY: floorplan-lane global-place-lane place-lane abstract-lane picture-lane check-floorplan-lane ci-lane clean-lane-pnr

# STAGES
$(LANE_PNR)/2_floorplan.odb: $(LANE_NETLIST) $(lane_flow_common) $(lane_floorplan_scripts)
	$(call lane_pnr,2_floorplan,$(LANE_FLOW)/floorplan.tcl,$(PNR_STRICT))

$(LANE_PNR)/3_global_place.odb: $(LANE_PNR)/2_floorplan.odb $(LANE_SDC) $(LANE_FLOW)/global_place.tcl \
	$(LANE_FLOW)/capture_row.tcl tools/hooks/global_place_checks.tcl
	$(call lane_pnr,3_global_place,$(LANE_FLOW)/global_place.tcl,$(PNR_STRICT))

$(LANE_PNR)/3_place.odb: $(LANE_PNR)/3_global_place.odb $(LANE_SDC) $(LANE_FLOW)/place.tcl tools/hooks/place_report.tcl
	$(call lane_pnr,3_place,$(LANE_FLOW)/place.tcl)

LANE_LAYOUT     := $(LANE_PNR)/3_place.odb
LANE_VIEWS      := $(LANE_ABSTRACT)/mlse_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ABSTRACT)/mlse_lane_$(corner).lib)

floorplan-lane: $(LANE_PNR)/2_floorplan.odb
global-place-lane: $(LANE_PNR)/3_global_place.odb
place-lane: $(LANE_PNR)/3_place.odb

# ABSTRACT
# Each timing view is written in a session of its own, with one corner loaded.
$(LANE_ABSTRACT)/mlse_lane.lef: $(LANE_PNR)/3_place.odb $(LANE_FLOW)/abstract_lef.tcl
	$(call lane_pnr,abstract_lef,$(LANE_FLOW)/abstract_lef.tcl)

$(LANE_ABSTRACT)/mlse_lane_%.lib: $(LANE_PNR)/3_place.odb $(LANE_FLOW)/timing_model.tcl $(LANE_SDC)
	$(call lane_pnr,timing_model_$*,$(LANE_FLOW)/timing_model.tcl,,CORNERS=$*)

abstract-lane: $(LANE_VIEWS)

# PICTURE
$(LANE_PICTURE): $(LANE_PNR)/3_place.odb $(LANE_FLOW)/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) PICTURE_DEF=$(LANE_PNR)/3_place.def \
		PICTURE_PNG=$@ openroad -exit $(LANE_FLOW)/picture.tcl > $(LANE_PNR)/logs/picture.log 2>&1
	@test -s $@

picture-lane: $(LANE_PICTURE)

# CHECKS
check-floorplan-lane: $(LANE_PNR)/3_place.odb
	python3 scripts/check_floorplan.py --stage place --def $(LANE_PNR)/3_place.def \
		--floorplan-def $(LANE_PNR)/2_floorplan.def --settings $(LANE_FLOW)/settings.tcl --platform $(PNR_PLATFORM)

# CI
# Synthesis, floorplan and global placement of the lane, then the floorplan check on the
# placed DEF. The netlist and DEF of global placement are left for the equivalence check
# and the early sign-off run.
ci-lane: $(LANE_PNR)/3_global_place.odb
	python3 scripts/check_floorplan.py --stage global --def $(LANE_PNR)/3_global_place.def \
		--floorplan-def $(LANE_PNR)/2_floorplan.def --settings $(LANE_FLOW)/settings.tcl --platform $(PNR_PLATFORM)

clean-lane-pnr:
	rm -rf $(LANE_PNR) $(LANE_ABSTRACT)
