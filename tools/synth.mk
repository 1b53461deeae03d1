GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr

LAYPNR_RUN = $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS)

synth_args = libs "$(SLOW_LIBS) $(2)" lefs "$(KIT_LEFS) $(3)" rc $(WIRE_RC) \
  dont_use '$(DONT_USE_CELLS)' clock_roots '$(4)' threads $(THREADS) out $(1)

# LANE SYNTHESIS
$(LANE_SYN)/inputs.sha256: FORCE
	$(call content_stamp,$(LANE_RTL) $(LANE_FUNC_SDC) tools/synth.tcl $(SLOW_LIBS) $(KIT_LEFS) $(WIRE_RC),$(GATESYN) --version; echo '$(DONT_USE_CELLS)' '$(LANE_CLOCK_ROOTS)')

$(LANE_NETLIST): $(LANE_SYN)/inputs.sha256
	$(GATESYN) tools/synth.tcl top mlse_lane files "$(LANE_RTL)" sdc $(LANE_FUNC_SDC) \
	  $(call synth_args,$(LANE_SYN),,,$(LANE_CLOCK_ROOTS)) > $(LANE_SYN)/synth.log 2>&1 \
	  || { tail -20 $(LANE_SYN)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(LANE_SYN)/synth.log
	cat $(LANE_SYN)/summary.txt $(LANE_SYN)/slack.txt

# LANE VIEWS FOR THE TOP
$(LANE_SYN)/view.%.sha256: FORCE $(LANE_NETLIST)
	$(call content_stamp,$(LANE_NETLIST) constraints/mlse_lane.$*.sdc syn/lane_view.tcl $(SLOW_LIBS),$(LAYPNR) --version)

$(LANE_SYN)/mlse_lane.%.lib: $(LANE_SYN)/view.%.sha256
	VIEW_LIBS="$(SLOW_LIBS)" VIEW_NETLIST=$(LANE_NETLIST) VIEW_SDC=constraints/mlse_lane.$*.sdc VIEW_OUT=$@ \
	  $(LAYPNR_RUN) syn/lane_view.tcl > $(LANE_SYN)/view.$*.log 2>&1 \
	  || { tail -20 $(LANE_SYN)/view.$*.log; exit 1; }

# TOP SYNTHESIS
$(TOP_SYN)/inputs.sha256: FORCE $(LANE_VIEW) $(ECO_SRC)/applied
	$(call content_stamp,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(SLOW_LIBS) $(LANE_VIEW) $(RAM_LIB) $(KIT_LEFS) $(RAM_LEF) $(WIRE_RC),$(GATESYN) --version; echo '$(DONT_USE_CELLS)' '$(TOP_CLOCK_ROOTS)')

$(TOP_NETLIST): $(TOP_SYN)/inputs.sha256
	$(GATESYN) tools/synth.tcl top mlse_top files "$(TOP_RTL)" sdc $(TOP_FUNC_SDC) \
	  $(call synth_args,$(TOP_SYN),$(LANE_VIEW) $(RAM_LIB),$(RAM_LEF),$(TOP_CLOCK_ROOTS)) > $(TOP_SYN)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYN)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(TOP_SYN)/synth.log
	cat $(TOP_SYN)/summary.txt $(TOP_SYN)/slack.txt

# CONSTRAINT CHECKS
# Each mode's constraints on the synthesized netlist: every name matches,
# check_setup is clean, and an input without a delay is bounded or unused.
# Scan outputs are left out until the chains are stitched.
define sdc_check
$(1)/check/$(5)/inputs.sha256: FORCE $(2) $(3)
	$$(call content_stamp,$(2) $(3) constraints/$(4).$(5).sdc syn/check_sdc.tcl,$$(LAYPNR) --version)

$(1)/check/$(5)/passed: $(1)/check/$(5)/inputs.sha256
	rm -f $$@
	CHECK_LIBS="$(3)" CHECK_NETLIST=$(2) CHECK_TOP=$(4) CHECK_SDC=constraints/$(4).$(5).sdc \
	  CHECK_OUT=$$(@D) CHECK_UNSTITCHED='scan_out*' \
	  $$(LAYPNR_RUN) syn/check_sdc.tcl > $$(@D)/check.log 2>&1 \
	  || { grep -A10 '^check_sdc' $$(@D)/check.log || tail -20 $$(@D)/check.log; exit 1; }
	grep '^check_sdc' $$(@D)/check.log
	touch $$@
endef
$(eval $(call sdc_check,$(LANE_SYN),$(LANE_NETLIST),$(SLOW_LIBS),mlse_lane,func))
$(eval $(call sdc_check,$(LANE_SYN),$(LANE_NETLIST),$(SLOW_LIBS),mlse_lane,shift))
$(eval $(call sdc_check,$(TOP_SYN),$(TOP_NETLIST),$(SLOW_LIBS) $(LANE_VIEW) $(RAM_LIB),mlse_top,func))
$(eval $(call sdc_check,$(TOP_SYN),$(TOP_NETLIST),$(SLOW_LIBS) $(LANE_SHIFT_VIEW) $(RAM_LIB),mlse_top,shift))

# LANE EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the real folder behind build/ with its inputs one level below.
# Layout swaps in scan flip-flops of every threshold that it loads and stitches
# the chains, so the job reads all three thresholds, holds scan_en at 0 and
# compares the scan outputs on neither side.
EQ_LIBS := $(strip $(call kit_libs,SS,LVT RVT SLVT))
LANE_EQ_HINTS ?= $(LANE_SYN)/stages
LANE_EQ_CUT := scan_out
comma := ,
space := $(subst x,,x x)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

$(LANE_EQ)/inputs.sha256: FORCE $(LANE_EQ_NETLIST)
	$(call content_stamp,$(LANE_RTL) $(LANE_EQ_NETLIST) tools/eq/mlse_lane.yaml syn/cut_ports.py $(SLOW_LIBS) $(EQ_LIBS),$(EQCHECK) --version; $(GATESYN) --version; echo '$(LANE_EQ_CUT)')

$(LANE_EQ)/equivalent: $(LANE_EQ)/inputs.sha256
	rm -rf $@ $(LANE_EQ)/in
	mkdir -p $(LANE_EQ)/in
	$(GATESYN) ref --top mlse_lane $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(LANE_EQ_CUT)) \
	  -o $(LANE_EQ)/in/ref.v --findings $(LANE_EQ)/in/ref.findings $(LANE_RTL) > $(LANE_EQ)/ref.log 2>&1 \
	  || { tail -20 $(LANE_EQ)/ref.log; exit 1; }
	python3 syn/cut_ports.py --top mlse_lane $(addprefix --port ,$(LANE_EQ_CUT)) $(LANE_EQ_NETLIST) $(LANE_EQ)/in/netlist.v
	cp -r $(LANE_EQ_HINTS) $(LANE_EQ)/in/stages
	sed -e "s|@LIBERTY@|$(call quoted_list,$(EQ_LIBS))|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eq/mlse_lane.yaml > $(LANE_EQ)/job.yaml
	cd "$$(readlink -f $(LANE_EQ))" && start=$$(date +%s) \
	  && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } \
	  && echo "eqcheck exit $${status:-0} after $$(( $$(date +%s) - start )) s" | tee eqcheck.time \
	  && grep -h 'Verdict' eqcheck.out | tail -1 \
	  && { [ "$${status:-0}" = 0 ] || { grep -h 'diagnosis' eqcheck.out | tail -8; exit 1; }; }
	touch $@

# PROBES
# Clock gating behind the scan clock multiplexers (tools/probes/clock_gating).
PROBE_DIR := $(BUILD)/probes/clock_gating
PROBE_LIBS := $(call kit_libs,SS,RVT)
.PHONY: probe-clock-gating probe-lane-clock-gating
probe-clock-gating:
	@mkdir -p $(PROBE_DIR)
	@status=0; for path in 0:2 1:2 2:0; do \
	  clock_path=$${path%%:*}; expected=$${path##*:}; \
	  $(GATESYN) tools/probes/clock_gating/probe.tcl "$(PROBE_LIBS)" $$clock_path $(PROBE_DIR)/path$$clock_path.v \
	    > $(PROBE_DIR)/path$$clock_path.log 2>&1 || { tail -5 $(PROBE_DIR)/path$$clock_path.log; exit 1; }; \
	  gates=$$(grep -c '^ *ICGx2_ASAP7_75t_R ' $(PROBE_DIR)/path$$clock_path.v || true); \
	  note=$$(grep -h 'SEQ-011' $(PROBE_DIR)/path$$clock_path.log | sed 's/^.*SEQ-011\] //'); \
	  echo "clock path $$clock_path: $$gates clock gates, expected $$expected ($$note)"; \
	  [ "$$gates" = "$$expected" ] || status=1; \
	done; exit $$status

probe-lane-clock-gating: $(LANE_SYN)/inputs.sha256
	@mkdir -p $(PROBE_DIR)/lane
	$(GATESYN) tools/synth.tcl top mlse_lane files "$(LANE_RTL)" sdc $(LANE_FUNC_SDC) setup tools/probes/clock_gating/lane.tcl \
	  $(call synth_args,$(PROBE_DIR)/lane,,,$(LANE_CLOCK_ROOTS)) > $(PROBE_DIR)/lane/synth.log 2>&1 \
	  || { tail -20 $(PROBE_DIR)/lane/synth.log; exit 1; }
	grep -h 'SEQ-011' $(PROBE_DIR)/lane/synth.log
	@echo "clock gates in the netlist: $$(grep -c '^ *ICGx2_ASAP7_75t_L ' $(PROBE_DIR)/lane/mlse_lane.v || true) (211 instantiated in the RTL)"
