# ============================================================================
# eco.mk
# Release 1.2 broadcast ECO on the release 1.1 top
# ============================================================================

ECO     := $(BUILD)/eco
ECO_SRC := $(ECO)/src

# ---------------------------------------------------------------- patched sources
# The frozen RTL and testbench are copied and patched, so the release 1.1
# sources stay as they were taped out.
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/stamp

ECO_TOP_FILES   := $(call check_json,sf_top_eco,d["files"])
ECO_BENCH_FILES := $(call check_json,sf_top_eco,d["bench"]["files"])

$(ECO_TOP_FILES) $(ECO_BENCH_FILES): $(ECO_SRC)/stamp

.PHONY: eco-sources synth-eco layout-eco gds-eco picture-eco signoff-eco checks-eco check-floorplan-eco \
        check-isolation-eco handoff-eco ci-signoff-eco ci-isolation-eco

# ---------------------------------------------------------------- synthesis
# The patched top is synthesized as release 1.1's was, and sign-off proves
# the ECO's final netlist against it. The Makefile sets the constraints and
# the slice's view after this file is read, so the stamp names them in its
# recipe.
ECO_SYN := $(ECO)/synth

$(ECO_SYN)/inputs.hash: $(ECO_TOP_FILES) FORCE
	@$(STAMP) $@ $(ECO_TOP_FILES) $(TOP_SYNTH_SDC) $(SLICE_LIB) tools/synth.tcl tools/tools.mk

$(ECO_SYN)/sf_top.v: $(ECO_SYN)/inputs.hash
	$(call synthesize,sf_top,$(ECO_SYN),$(ECO_TOP_FILES),constraints/sf_top/func.sdc,rst_sf_n hresetn,sf_slice,$(SLICE_LIB))

synth-eco: $(ECO_SYN)/sf_top.v

# ---------------------------------------------------------------- layout
# One stage on release 1.1's final database, which also reads the top's
# constraints and extracts its own parasitics.
ECO_TOP   := $(BUILD)/sf_top_eco
ECO_FLOW  := eco/sf_top_eco.tcl tools/eco_hooks.tcl $(TOP_FLOW)
ECO_START := $(TOP)/7_final.odb

$(ECO_TOP)/stamps/8_eco.hash: $(ECO_FLOW) $(wildcard constraints/sf_top/*.sdc) $(ECO_START) FORCE
	@mkdir -p $(ECO_TOP)/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Views of an earlier run are removed first, so that none outlives it.
$(ECO_TOP)/8_eco.odb: $(ECO_TOP)/stamps/8_eco.hash
	rm -f $(ECO_TOP)/8_eco.*
	@mkdir -p $(ECO_TOP)/reports
	SF_ECO_START=$(ECO_START) SF_ECO_OUT=$(ECO_TOP) $(call layout,eco/sf_top_eco.tcl,$(ECO_TOP)/8_eco.log)

$(ECO_TOP)/8_eco.def $(ECO_TOP)/8_eco.v: $(ECO_TOP)/8_eco.odb

layout-eco: $(ECO_TOP)/8_eco.odb

# ---------------------------------------------------------------- GDS
# Made as release 1.1's: the top's cells first, then the slice's GDS into
# each empty slice cell.
$(ECO_TOP)/8_eco.gds: $(ECO_TOP)/8_eco.odb $(BUILD)/sf_slice/7_final.gds flow/lib/def2gds.py flow/sf_top/merge_slices.py
	klayout -zz -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)" \
	  -rd def_file=$(ECO_TOP)/8_eco.def -rd gds="$(foreach f,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(f)_220121a.gds)" \
	  -rd out=$(ECO_TOP)/8_eco.cells.gds -r flow/lib/def2gds.py > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }
	klayout -zz -rd top_gds=$(ECO_TOP)/8_eco.cells.gds -rd slice_gds=$(BUILD)/sf_slice/7_final.gds -rd slice_lef=$(SLICE_LEF) -rd out=$@ \
	  -r flow/sf_top/merge_slices.py >> $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }
	grep -E '^(def2gds|merge_slices):' $(ECO_TOP)/gds.log

gds-eco: $(ECO_TOP)/8_eco.gds

# ---------------------------------------------------------------- picture
$(ECO_TOP)/%.png: $(ECO_TOP)/%.def flow/sf_top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(SLICE_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads 1 flow/sf_top/picture.tcl > $(ECO_TOP)/picture.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/picture.log; exit 1; }

picture-eco: $(ECO_TOP)/8_eco.png

# ---------------------------------------------------------------- sign-off
# The ECO's run reads the slice's sign-off folder, so it takes its turn on
# the lock as the slice's run does.
ECO_SIGNOFF := $(BUILD)/signoff/sf_top_eco

signoff-eco: $(ECO_TOP)/8_eco.gds $(ECO_SYN)/sf_top.v $(ECO_SRC)/stamp
	$(signoff_turn) signoff run signoff/sf_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# ============================================================================
# Project checks on the ECO top
# ============================================================================

# The checks of tools/checks.mk run in a make call of their own, on the
# patched sources and the ECO's netlists, with the ECO's sign-off folder in
# place of the top's. They read the slice's outputs of release 1.1, and
# build nothing: both synthesized netlists are taken as they are.
ECO_CHECKS  := $(BUILD)/checks_eco
# The isolated slice's answers run with the broadcast flag set, under which
# they must stay the top's own.
ECO_ISOLATION_RUN = $(ISOLATION_RUN) +broadcast
ECO_LEVELS  := $(ECO_CHECKS)/signoff
ECO_ISOLATION_FILES := -v $(KIT_SEQ) $(ECO_TOP_FILES) $(patsubst tb/%,$(ECO_SRC)/tb/%,$(filter tb/%,$(ISOLATION_FILES)))

ECO_CHECK_VARIABLES = CHECKS=$(ECO_CHECKS) SIGNOFF_OUT=$(ECO_LEVELS) TOP_RTL_FILES='$(ECO_TOP_FILES)' \
                      MACRO_MODEL='$(patsubst tb/%,$(ECO_SRC)/tb/%,$(MACRO_MODEL))' \
                      ISOLATION_FILES='$(ECO_ISOLATION_FILES)' ISOLATION_RUN='$(ECO_ISOLATION_RUN)' \
                      SYNTH_TOP_NETLIST=$(ECO_SYN)/sf_top.v FINAL_TOP_NETLIST=$(ECO_LEVELS)/sf_top/layout/final.v \
                      TOP_PLACE_LOG=$(ECO_TOP)/8_eco.log LEVELS=sf_top
ECO_CHECK_OLD       = -o $(SYNTH_SLICE_NETLIST) -o $(ECO_SYN)/sf_top.v

# The slice's own checks are those of release 1.1 and are not repeated,
# apart from the slice halves of the RTL reset, level, sweep and intent
# checks.
ECO_CHECK_TARGETS := check-reset-rtl check-reset-synth-top check-reset-final-top check-reset-random-top \
                     check-power-cycle-rtl check-power-cycle-final check-scan-final check-flat-timing \
                     check-clock-slew check-level-figures check-sweep-power check-upf check-hold-cells \
                     check-isolation-rtl check-floorplan-eco

# The gate-level benches read rtl/sf_pkg.sv, which the patches must leave
# as it is.
checks-eco: eco-sources
	@mkdir -p $(ECO_LEVELS)
	ln -sfn ../../signoff/sf_top_eco $(ECO_LEVELS)/sf_top
	ln -sfn ../../signoff/sf_slice $(ECO_LEVELS)/sf_slice
	@status=0; \
	cmp -s rtl/sf_pkg.sv $(ECO_SRC)/rtl/sf_pkg.sv || { echo "FAIL checks-eco: the patches change rtl/sf_pkg.sv"; status=1; }; \
	$(MAKE) -k $(ECO_CHECK_OLD) $(ECO_CHECK_TARGETS) $(ECO_CHECK_VARIABLES) || status=1; \
	exit $$status

# Floorplan, grid and scan targets on the ECO's DEF
check-floorplan-eco:
	@mkdir -p $(ECO_CHECKS)/floorplan
	CHECK_DEF=$(ECO_TOP)/8_eco.def openroad -no_init -no_splash -exit -threads 1 flow/sf_top/check.tcl \
	  > $(ECO_CHECKS)/floorplan/check.log 2>&1; grep -E '^(check|FAIL)' $(ECO_CHECKS)/floorplan/check.log
	@grep -q '^check: 0 failed' $(ECO_CHECKS)/floorplan/check.log

# The isolation run alone, on the patched sources
check-isolation-eco: eco-sources
	$(MAKE) check-isolation-rtl $(ECO_CHECK_VARIABLES)

# ============================================================================
# Hand-off of the ECO top
# ============================================================================

# The hand-off rules run on a build folder of links, in which the ECO's
# database, DEF, GDS and netlist stand under release 1.1's names and the
# slice's folders are release 1.1's own. The gathering then matches each
# link with the file that sign-off judged by the file it resolves to.
HANDOFF_ECO := $(BUILD)/handoff_eco
ECO_VIEWS   := $(ECO)/views

# make handoff writes the ECO top's views beside release 1.1's.
handoff: handoff-eco

handoff-eco:
	@mkdir -p $(ECO_VIEWS)/sf_top $(ECO_VIEWS)/signoff
	ln -sfn ../../sf_slice $(ECO_VIEWS)/sf_slice
	ln -sfn ../../../signoff/sf_top_eco $(ECO_VIEWS)/signoff/sf_top
	ln -sfn ../../../signoff/sf_slice $(ECO_VIEWS)/signoff/sf_slice
	for view in odb def gds pg.v; do ln -sfn ../../../sf_top_eco/8_eco.$$view $(ECO_VIEWS)/sf_top/7_final.$$view || exit 1; done
	$(MAKE) handoff-views BUILD=$(ECO_VIEWS) HANDOFF=$(HANDOFF_ECO) HANDOFF_WORK=$(HANDOFF_ECO).work \
	  HANDOFF_SIGNOFF=$(ECO_VIEWS)/signoff
	python3 eco/manifest.py --build $(ECO_VIEWS) --signoff $(ECO_VIEWS)/signoff --out $(HANDOFF_ECO)

# ============================================================================
# Continuous integration
# ============================================================================

# Sign-off on the patched sources, and the isolation run on them
ci-signoff-eco: eco-sources
	signoff run signoff/sf_top_eco.toml -j $(THREADS) --only $(CI_SOURCE_CHECKS) --out $(CI)/signoff_eco

ci-isolation-eco:
	$(MAKE) check-isolation-eco ECO_CHECKS=$(CI)/checks_eco

# ---------------------------------------------------------------- record picture
# The spine of the ECO top with its new cells marked, committed with its
# generator, eco/eco_picture.py
runs/sf_top_eco.png: $(ECO_TOP)/8_eco.def eco/eco_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r eco/eco_picture.py -rd def=$< \
	  -rd lefs="$(CELL_LEFS) $(SLICE_LEF)" -rd png=$@ -rd width=1400
