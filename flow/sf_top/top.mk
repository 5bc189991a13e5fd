# ============================================================================
# top.mk
# sf_top layout stages, views and checks
# ============================================================================

SYN_TOP      ?= $(BUILD)/synth/sf_top
TOP          := $(BUILD)/sf_top
SLICE_VIEWS  := $(BUILD)/sf_slice/abstract
TOP_FLOW     := flow/sf_top/setup.tcl flow/lib/common.tcl flow/lib/scan.tcl tools/top_hooks.tcl $(LAYOUT_HOOKS)
TOP_INPUTS   := $(SYN_TOP)/sf_top.v constraints/sf_top/func.sdc \
                $(SLICE_VIEWS)/sf_slice.lef $(SLICE_VIEWS)/sf_slice_slow.lib $(SLICE_VIEWS)/sf_slice_fast.lib

.PHONY: floorplan-top place-top sources-top picture-top check-top early-top clean-top

# ---------------------------------------------------------------- layout stages
# As for the slice, each stage is redone only when its script, the settings
# or the stage before it changes.
$(TOP)/stamps/2_floorplan.hash: $(TOP_FLOW) flow/sf_top/floorplan.tcl $(TOP_INPUTS) FORCE
$(TOP)/stamps/3_pdn.hash:       $(TOP_FLOW) flow/sf_top/pdn.tcl $(TOP)/2_floorplan.odb FORCE
$(TOP)/stamps/4_place.hash:     $(TOP_FLOW) flow/sf_top/place.tcl $(TOP)/3_pdn.odb FORCE
$(TOP)/stamps/%.hash:
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/2_floorplan.hash
	@mkdir -p $(TOP)/reports
	$(call layout,flow/sf_top/floorplan.tcl,$(TOP)/2_floorplan.log)
$(TOP)/3_pdn.odb: $(TOP)/stamps/3_pdn.hash
	$(call layout,flow/sf_top/pdn.tcl,$(TOP)/3_pdn.log)
$(TOP)/4_place.odb: $(TOP)/stamps/4_place.hash
	$(call layout,flow/sf_top/place.tcl,$(TOP)/4_place.log)

$(TOP)/4_place.def $(TOP)/4_place.v: $(TOP)/4_place.odb

floorplan-top: $(TOP)/3_pdn.odb
place-top:     $(TOP)/4_place.odb

# ---------------------------------------------------------------- sign-off feed points
# The feed points under the bumps are committed with their generator, so a
# change of the bump grid shows in review.
sources-top: $(TOP)/3_pdn.odb flow/sf_top/bump_sources.tcl
	$(call layout,flow/sf_top/bump_sources.tcl,$(TOP)/bump_sources.log)

# ---------------------------------------------------------------- picture
$(TOP)/4_place.png: $(TOP)/4_place.def flow/sf_top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(SLICE_VIEWS)/sf_slice.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads 1 flow/sf_top/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || { tail -20 $(TOP)/picture.log; exit 1; }

picture-top: $(TOP)/4_place.png

# ---------------------------------------------------------------- checks
check-top: $(TOP)/4_place.def
	openroad -no_init -no_splash -exit -threads 1 flow/sf_top/check.tcl 2>&1 | tee $(TOP)/check.log | grep -E '^(check|FAIL)'
	! grep -q '^FAIL' $(TOP)/check.log

early-top: $(TOP)/4_place.def
	signoff run signoff/sf_top.toml --early $< --out $(BUILD)/signoff/sf_top.early

clean-top:
	rm -rf $(TOP)
