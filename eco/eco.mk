# RELEASE SOURCES
# The patches in eco/ apply, in name order, to a copy of the RTL, the testbench
# and the design files in $(ECO_SRC): rtl.patch and bench.patch are release
# 1.2's change of the lane, rtl_1_3.patch and bench_1_3.patch release 1.3's
# change of the top. The committed sources stay those of release 1.1, from
# which make rebuilds the lane's layout before its ECO. The top is synthesized
# from the copy, and sign-off reads it.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb designs
ECO_DESIGNS := $(ECO_SRC)/designs/mlse_lane.json $(ECO_SRC)/designs/mlse_top.json

.PHONY: eco-sources

$(ECO_SRC).sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) scripts/eco/design_paths.py $(shell find $(ECO_COPIED) -type f | sort),echo '$(ECO_PATCHES)')

$(ECO_SRC)/applied: $(ECO_SRC).sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	for design in $(ECO_DESIGNS); do \
	  python3 scripts/eco/design_paths.py $$design --root $(ECO_SRC) || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/applied

# MASKS
# The GDS layers that the ECO changed in the lane, by an XOR of 1.1's GDS and
# 1.2's. A report for the release note, not a check.
.PHONY: eco-masks
eco-masks: $(ECO_BUILD)/lane/masks.txt

$(ECO_BUILD)/lane/masks.txt: $(BUILD)/lane/final/mlse_lane.gds $(ECO_BUILD)/lane/final/mlse_lane.gds scripts/eco/mask_diff.py
	$(PYTHON_KLAYOUT) scripts/eco/mask_diff.py --before $(BUILD)/lane/final/mlse_lane.gds \
	  --after $(ECO_BUILD)/lane/final/mlse_lane.gds --top mlse_lane > $@.new
	mv $@.new $@
	tail -1 $@

# REBUILD OF 1.1
# The layouts of this build against those of a release run's checkout, file
# by file: equal bytes, or for GDS, whose files carry their write time, an
# equal layout. COMPARE_REFERENCE names the other build folder.
.PHONY: compare-builds
compare-builds:
	@test -n "$(COMPARE_REFERENCE)" || { echo "compare-builds: set COMPARE_REFERENCE to a build folder"; exit 1; }
	$(PYTHON_KLAYOUT) scripts/eco/compare_builds.py --reference $(COMPARE_REFERENCE) --build $(BUILD)/

# PICTURE
# The ECO'd lane with the touched nets, the spare cells used and the tapped
# registers highlighted, drawn by OpenROAD from the final DEF.
ECO_PICTURE ?= $(ECO_BUILD)/lane/pictures/mlse_lane_eco.png
.PHONY: picture-eco-lane
picture-eco-lane: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_BUILD)/lane/final/mlse_lane.def flow/lane/picture_eco.tcl
	@mkdir -p $(@D)
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_BUILD)/lane/final/mlse_lane.def \
	  PICTURE_NETS=$(ECO_BUILD)/lane/pnr/touched_nets.txt PICTURE_PNG=$@ PICTURE_WIDTH=$(LANE_UNITS_WIDTH) \
	  $(OPENROAD) -no_init -exit flow/lane/picture_eco.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@grep '^picture_eco:' $(basename $@).log
	@test -s $@
