# ============================================================================
# top.mk
# sf_top layout stages, views and checks
# ============================================================================

SYN_TOP      ?= $(BUILD)/synth/sf_top
TOP          := $(BUILD)/sf_top
SLICE_VIEWS  := $(BUILD)/sf_slice/abstract
TOP_FLOW     := flow/sf_top/setup.tcl flow/lib/common.tcl flow/lib/scan.tcl tools/top_hooks.tcl $(LAYOUT_HOOKS)
SLICE_LEF    := $(SLICE_VIEWS)/sf_slice.lef
TOP_INPUTS   := $(SYN_TOP)/sf_top.v constraints/sf_top/func.sdc \
                $(SLICE_LEF) $(SLICE_VIEWS)/sf_slice_slow.lib $(SLICE_VIEWS)/sf_slice_fast.lib

.PHONY: floorplan-top place-top cts-top route-top eco-top final-top gds-top sources-top picture-top \
        check-top check-top-negative early-top signoff-top clean-top

# ---------------------------------------------------------------- layout stages
# As for the slice, each stage is redone only when its script, the settings
# or the stage before it changes.
$(TOP)/stamps/2_floorplan.hash: $(TOP_FLOW) flow/sf_top/floorplan.tcl flow/sf_top/pin_order.txt $(TOP_INPUTS) FORCE
$(TOP)/stamps/3_pdn.hash:       $(TOP_FLOW) flow/sf_top/pdn.tcl $(TOP)/2_floorplan.odb FORCE
$(TOP)/stamps/4_place.hash:     $(TOP_FLOW) flow/sf_top/place.tcl $(TOP)/3_pdn.odb FORCE
$(TOP)/stamps/5_cts.hash:       $(TOP_FLOW) flow/sf_top/clock.tcl $(TOP)/4_place.odb FORCE
$(TOP)/stamps/6_route.hash:     $(TOP_FLOW) flow/sf_top/route.tcl $(TOP)/5_cts.odb FORCE
$(TOP)/stamps/6_eco.hash:       $(TOP_FLOW) flow/sf_top/eco.tcl constraints/sf_top/shift.sdc $(TOP)/6_route.odb FORCE
$(TOP)/stamps/6_fix.hash:       $(TOP_FLOW) flow/sf_top/eco.tcl $(TOP)/6_eco.odb FORCE
$(TOP)/stamps/7_final.hash:     $(TOP_FLOW) flow/sf_top/finish.tcl $(TOP)/6_fix.odb FORCE
$(TOP)/stamps/%.hash:
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/2_floorplan.hash
	@mkdir -p $(TOP)/reports
	$(call layout,flow/sf_top/floorplan.tcl,$(TOP)/2_floorplan.log)
$(TOP)/3_pdn.odb: $(TOP)/stamps/3_pdn.hash
	$(call layout,flow/sf_top/pdn.tcl,$(TOP)/3_pdn.log)
$(TOP)/4_place.odb: $(TOP)/stamps/4_place.hash
	$(call layout,flow/sf_top/place.tcl,$(TOP)/4_place.log)

$(TOP)/5_cts.odb: $(TOP)/stamps/5_cts.hash
	$(call layout,flow/sf_top/clock.tcl,$(TOP)/5_cts.log)
$(TOP)/6_route.odb: $(TOP)/stamps/6_route.hash
	$(call layout,flow/sf_top/route.tcl,$(TOP)/6_route.log)
$(TOP)/6_eco.odb: $(TOP)/stamps/6_eco.hash
	SF_TOP_ECO_OUT=6_eco_func $(call layout,flow/sf_top/eco.tcl,$(TOP)/6_eco_func.log)
	SF_TOP_ECO_IN=6_eco_func SF_TOP_SDC=constraints/sf_top/shift.sdc $(call layout,flow/sf_top/eco.tcl,$(TOP)/6_eco.log)
# The shift pass's hold buffers on port paths can spend the functional
# bound of a reset-gated output (fab0_rsp_valid, -15.6 ps against 600 ps), so
# a last functional pass closes what the shift pass opened.
$(TOP)/6_fix.odb: $(TOP)/stamps/6_fix.hash
	SF_TOP_ECO_IN=6_eco SF_TOP_ECO_OUT=6_fix $(call layout,flow/sf_top/eco.tcl,$(TOP)/6_fix.log)
$(TOP)/7_final.odb: $(TOP)/stamps/7_final.hash
	$(call layout,flow/sf_top/finish.tcl,$(TOP)/7_final.log)

$(TOP)/4_place.def $(TOP)/4_place.v: $(TOP)/4_place.odb
$(TOP)/7_final.def $(TOP)/7_final.v: $(TOP)/7_final.odb

floorplan-top: $(TOP)/3_pdn.odb
place-top:     $(TOP)/4_place.odb
cts-top:       $(TOP)/5_cts.odb
route-top:     $(TOP)/6_route.odb
eco-top:       $(TOP)/6_eco.odb
final-top:     $(TOP)/7_final.odb

# ---------------------------------------------------------------- GDS
# The top's cells are merged first, with each slice left as an empty cell,
# and the slice's own GDS then fills it. The GDS follows the database, as
# the slice's does.
$(TOP)/7_final.gds: $(TOP)/7_final.odb $(BUILD)/sf_slice/7_final.gds flow/lib/def2gds.py flow/sf_top/merge_slices.py
	klayout -zz -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)" \
	  -rd def_file=$(TOP)/7_final.def -rd gds="$(foreach f,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(f)_220121a.gds)" \
	  -rd out=$(TOP)/7_final.cells.gds -r flow/lib/def2gds.py > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	klayout -zz -rd top_gds=$(TOP)/7_final.cells.gds -rd slice_gds=$(BUILD)/sf_slice/7_final.gds -rd slice_lef=$(SLICE_LEF) -rd out=$@ \
	  -r flow/sf_top/merge_slices.py >> $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	grep -E '^(def2gds|merge_slices):' $(TOP)/gds.log

gds-top: $(TOP)/7_final.gds

# ---------------------------------------------------------------- sign-off feed points
# The feed points under the bumps are committed with their generator, so a
# change of the bump grid shows in review.
sources-top: $(TOP)/3_pdn.odb flow/sf_top/bump_sources.tcl
	$(call layout,flow/sf_top/bump_sources.tcl,$(TOP)/bump_sources.log)

# ---------------------------------------------------------------- picture
$(TOP)/%.png: $(TOP)/%.def flow/sf_top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(SLICE_LEF)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads 1 flow/sf_top/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || { tail -20 $(TOP)/picture.log; exit 1; }

picture-top: $(TOP)/7_final.png

# ---------------------------------------------------------------- hold and repeater records
# Hold cells traced to the skew behind them, the flow's hold slack against
# sign-off's at the fast corner, and repeaters by the nets they drive. Each
# reads the routed top and, where it needs them, sign-off's parasitics.
TOP_SIGNOFF_SPEF ?= $(BUILD)/signoff/sf_top/parasitics/FF.spef
CELL_LEF_FILES   := $(foreach f,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)

hold-causes-top: $(TOP)/7_final.odb
	SF_TOP_CAUSES_SPEF=$(TOP_SIGNOFF_SPEF) $(call layout,flow/sf_top/hold_causes.tcl,$(TOP)/hold_causes.log)
	head -12 $(TOP)/reports/hold_causes.txt

hold-gap-top: $(TOP)/7_final.odb
	$(call layout,flow/sf_top/hold_gap.tcl,$(TOP)/hold_gap_flow.log)
	SF_TOP_GAP_SPEF=$(TOP_SIGNOFF_SPEF) $(call layout,flow/sf_top/hold_gap.tcl,$(TOP)/hold_gap_signoff.log)
	python3 flow/sf_top/hold_gap.py $(TOP)/reports/hold_gap.flow.txt $(TOP)/reports/hold_gap.signoff.txt

cells-top: $(TOP)/7_final.odb
	for stage in 4_place 5_cts 6_route 7_final; do \
	  CLASS_STAGE=$$stage $(call layout,flow/sf_top/cell_classes.tcl,$(TOP)/cell_classes.log); \
	  echo "$$stage"; cat $(TOP)/reports/$$stage.cell_area.txt; done

repeaters-top: $(TOP)/7_final.def
	python3 flow/sf_top/repeaters.py $< $(CELL_LEF_FILES) $(SLICE_LEF) > $(TOP)/reports/repeaters.txt
	cat $(TOP)/reports/repeaters.txt

.PHONY: hold-causes-top hold-gap-top repeaters-top cells-top

# ---------------------------------------------------------------- checks
TOP_CHECK_DEF ?= $(TOP)/4_place.def
TOP_CHECK_LOG ?= $(TOP)/check.log

check-top: $(TOP)/4_place.def
	$(call floorplan_check,flow/sf_top/check.tcl,$(TOP_CHECK_DEF),$(TOP_CHECK_LOG))

# The floorplan check must fail on a placement with one fabric pin moved to
# the west edge, and its target must fail on one with a scan flop's QN left
# unconnected, on which the script stops.
check-top-negative: $(TOP)/4_place.def tests/cases/floorplan/move_pin.py tests/cases/floorplan/cut_chain.py
	@mkdir -p $(TOP)/negative
	python3 tests/cases/floorplan/move_pin.py $< $(TOP)/negative/moved_pin.def
	CHECK_DEF=$(TOP)/negative/moved_pin.def openroad -no_init -no_splash -exit -threads 1 flow/sf_top/check.tcl \
	  > $(TOP)/negative/check.log 2>&1 || true
	grep '^FAIL  pin_sides' $(TOP)/negative/check.log
	python3 tests/cases/floorplan/cut_chain.py $< $(TOP)/negative/cut_chain.def
	if $(MAKE) --no-print-directory check-top TOP_CHECK_DEF=$(TOP)/negative/cut_chain.def TOP_CHECK_LOG=$(TOP)/negative/check_cut_chain.log; then \
	  echo "FAIL check-top passed a placement with a scan flop's QN unconnected"; exit 1; fi

early-top: $(TOP)/4_place.def
	signoff run signoff/sf_top.toml --early $< --out $(BUILD)/signoff/sf_top.early

signoff-top: $(TOP)/7_final.gds $(BENCH)/tb/sf_tb.sv
	signoff run signoff/sf_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sf_top

clean-top:
	rm -rf $(TOP)
