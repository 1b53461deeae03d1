# RELEASE 1.2 LANE (laypnr, gatesyn)
# The metal-only ECO of the lane on the routed database of release 1.1, and the
# patched lane RTL synthesized again as the reference of its equivalence check.
# The lane of release 1.3 is this lane unchanged.
# Stages: edit the netlist on spare cells, route the touched nets alone in a
# scratch copy, splice their wiring into the edited DEF, then check, extract
# and write the final files. The views come from the same scripts as 1.1's.
ECO_LANE          := $(ECO_BUILD)/lane
ECO_LANE_PNR      := $(ECO_LANE)/pnr
ECO_LANE_FINAL    := $(ECO_LANE)/final
ECO_LANE_ABSTRACT := $(ECO_LANE)/abstract
ECO_LANE_SYN      := $(ECO_LANE)/synth
ECO_LANE_RTL       = $(addprefix $(ECO_SRC)/,$(LANE_RTL))

eco_pnr_env = PLATFORM_DIR=$(PNR_PLATFORM) ECO_DIR=$(ECO_LANE_PNR) FINAL_DIR=$(ECO_LANE_FINAL) \
	SDC_FILE=$(LANE_SDC) SHIFT_SDC_FILE=$(LANE_SHIFT_SDC) RESULTS_DIR=$(ECO_LANE_PNR) ABSTRACT_DIR=$(ECO_LANE_ABSTRACT)

# $(call eco_pnr,LOG,SCRIPT,ENVIRONMENT)
define eco_pnr
	@mkdir -p $(ECO_LANE_PNR)/logs
	@echo "laypnr $(2) > $(ECO_LANE_PNR)/logs/$(1).log"
	@env $(eco_pnr_env) $(3) $(LAYPNR) -threads $(PNR_THREADS) -exit $(2) \
		> $(ECO_LANE_PNR)/logs/$(1).log 2>&1 || { tail -30 $(ECO_LANE_PNR)/logs/$(1).log; exit 1; }
endef

.PHONY: eco-1.2-lane eco-1.2-views-lane eco-1.2-synth eco-1.2-layout

# LANE STAGES
$(ECO_LANE_PNR)/eco_edit.odb: $(LANE_PNR)/6_final.odb $(LANE_FLOW)/eco_hold.tcl $(lane_flow_common)
	$(call eco_pnr,eco_hold,$(LANE_FLOW)/eco_hold.tcl,ECO_START=$(LANE_PNR)/6_final.odb)
	@grep '^eco_hold:' $(ECO_LANE_PNR)/logs/eco_hold.log

$(ECO_LANE_PNR)/eco_route.def: $(ECO_LANE_PNR)/eco_edit.odb $(LANE_FLOW)/eco_route.tcl
	$(call eco_pnr,eco_route,$(LANE_FLOW)/eco_route.tcl)
	@grep '^eco_route:' $(ECO_LANE_PNR)/logs/eco_route.log

$(ECO_LANE_PNR)/eco.def: $(ECO_LANE_PNR)/eco_route.def scripts/eco/splice_def.py
	python3 scripts/eco/splice_def.py --edited $(ECO_LANE_PNR)/eco_edit.def --routed $(ECO_LANE_PNR)/eco_route.def \
		--nets $(ECO_LANE_PNR)/touched_nets.txt --out $@

$(ECO_LANE_PNR)/6_final.odb: $(ECO_LANE_PNR)/eco.def $(LANE_FLOW)/eco_final.tcl $(LANE_SDC) $(LANE_SHIFT_SDC)
	$(call eco_pnr,6_final,$(LANE_FLOW)/eco_final.tcl,CORNERS="$(LANE_REPAIR_CORNERS)" ECO_CHAINS=$(LANE_FINAL)/mlse_lane.chains.tsv)
	@sed -n '/^cells /,/^drc_violations/p' $(ECO_LANE_PNR)/logs/6_final.log

$(ECO_LANE_FINAL)/mlse_lane.gds: $(ECO_LANE_PNR)/6_final.odb $(LANE_FLOW)/gds.py
	$(PYTHON_KLAYOUT) $(LANE_FLOW)/gds.py --def $(ECO_LANE_FINAL)/mlse_lane.def --tech $(PNR_PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(lane_gds_lefs)) $(addprefix --gds ,$(lane_gds_cells)) --top mlse_lane --out $@ \
		> $(ECO_LANE_PNR)/logs/gds.log 2>&1 || { tail -20 $(ECO_LANE_PNR)/logs/gds.log; exit 1; }
	cat $(ECO_LANE_PNR)/logs/gds.log

eco-1.2-lane: $(ECO_LANE_FINAL)/mlse_lane.gds

# LANE VIEWS
# Each timing view in a session of its own, with one corner loaded, as for 1.1.
eco_view_env = ABSTRACT_SOURCE=6_final ABSTRACT_SPEF=$(ECO_LANE_FINAL)/mlse_lane.spef
ECO_LANE_VIEWS := $(ECO_LANE_ABSTRACT)/mlse_lane.lef $(foreach corner,$(LANE_CORNERS),$(ECO_LANE_ABSTRACT)/mlse_lane_$(corner).lib \
	$(ECO_LANE_ABSTRACT)/mlse_lane_shift_$(corner).lib)

$(ECO_LANE_ABSTRACT)/mlse_lane.lef: $(ECO_LANE_PNR)/6_final.odb $(LANE_FLOW)/abstract_lef.tcl
	$(call eco_pnr,abstract_lef,$(LANE_FLOW)/abstract_lef.tcl,$(eco_view_env))

$(ECO_LANE_ABSTRACT)/mlse_lane_shift_%.lib: $(ECO_LANE_ABSTRACT)/mlse_lane_%.lib $(ECO_LANE_PNR)/6_final.odb \
	$(LANE_FLOW)/timing_model.tcl $(LANE_FLOW)/reset_arcs.py $(LANE_SHIFT_SDC)
	$(call eco_pnr,timing_model_shift_$*,$(LANE_FLOW)/timing_model.tcl,$(eco_view_env) CORNERS=$* VIEW_MODE=shift)

$(ECO_LANE_ABSTRACT)/mlse_lane_%.lib: $(ECO_LANE_PNR)/6_final.odb $(LANE_FLOW)/timing_model.tcl $(LANE_FLOW)/reset_arcs.py $(LANE_SDC)
	$(call eco_pnr,timing_model_$*,$(LANE_FLOW)/timing_model.tcl,$(eco_view_env) CORNERS=$*)

eco-1.2-views-lane: $(ECO_LANE_VIEWS)

# SYNTHESIS OF THE PATCHED RTL
$(ECO_LANE_SYN)/inputs.sha256: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$(ECO_LANE_RTL) $(LANE_FUNC_SDC) tools/synth.tcl $(SLOW_LIBS) $(KIT_LEFS) $(WIRE_RC),$(GATESYN) --version; echo '$(DONT_USE_CELLS)' '$(LANE_CLOCK_ROOTS)')

$(ECO_LANE_SYN)/mlse_lane.v: $(ECO_LANE_SYN)/inputs.sha256
	$(GATESYN) tools/synth.tcl top mlse_lane files "$(ECO_LANE_RTL)" sdc $(LANE_FUNC_SDC) \
	  $(call synth_args,$(ECO_LANE_SYN),,,$(LANE_CLOCK_ROOTS)) > $(ECO_LANE_SYN)/synth.log 2>&1 \
	  || { tail -20 $(ECO_LANE_SYN)/synth.log; exit 1; }
	cat $(ECO_LANE_SYN)/summary.txt $(ECO_LANE_SYN)/slack.txt

eco-1.2-synth: $(ECO_LANE_SYN)/mlse_lane.v

eco-1.2-layout: eco-1.2-lane eco-1.2-views-lane eco-1.2-synth
