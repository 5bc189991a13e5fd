# ============================================================================
# handoff.mk
# Hand-off views of both levels after sign-off
# ============================================================================

# The hand-off reads what make signoff left in BUILD and rebuilds nothing,
# so none of the layout stages is a prerequisite here. Each input is checked
# when it is read, and a missing one fails the target.
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF).work
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

HANDOFF_LEVELS  := sf_slice sf_top
HANDOFF_MODES   := func sf_off shift
HANDOFF_CORNERS := slow typical fast
handoff_tag_slow    := SS
handoff_tag_typical := TT
handoff_tag_fast    := FF

HANDOFF_FLOW := flow/handoff/write_sdc.tcl flow/handoff/top_views.tcl flow/handoff/check_views.py \
                flow/handoff/ir_summary.py flow/handoff/manifest.py

.PHONY: handoff handoff-views handoff-check-lef check-handoff-negative

# ---------------------------------------------------------------- SDC
# $(call handoff_sdc,LEVEL,MODE,CORNER), one session each
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: flow/handoff/write_sdc.tcl flow/handoff/check_views.py
	@mkdir -p $(HANDOFF_WORK) $$(dir $$@)
	@rm -f $$@
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$$@ HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(handoff_tag_$(3)).spef \
	  $(call layout,flow/handoff/write_sdc.tcl,$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc.log)
	python3 flow/handoff/check_views.py sdc $$@ || { rm -f $$@; exit 1; }

HANDOFF_SDC_FILES += $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# ---------------------------------------------------------------- top LEF and Liberty
# One corner a session. The slow session also writes the abstract.
$(HANDOFF)/sf_top/sf_top_%.lib: flow/handoff/top_views.tcl
	@mkdir -p $(HANDOFF_WORK) $(dir $@)
	HANDOFF_CORNER=$* HANDOFF_LEVEL_DIR=$(HANDOFF)/sf_top HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/sf_top/parasitics/$(handoff_tag_$*).spef \
	  $(call layout,flow/handoff/top_views.tcl,$(HANDOFF_WORK)/sf_top_views_$*.log)

$(HANDOFF)/sf_top/sf_top.lef: $(HANDOFF)/sf_top/sf_top_slow.lib

HANDOFF_TOP_VIEWS := $(HANDOFF)/sf_top/sf_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sf_top/sf_top_$(corner).lib)

# ---------------------------------------------------------------- LEF checks
# The top is reached on M9 through the bumps, the slice on M6 from the top's
# M7 straps.
handoff-check-lef: $(HANDOFF)/sf_top/sf_top.lef flow/handoff/check_views.py
	python3 flow/handoff/check_views.py lef $(HANDOFF)/sf_top/sf_top.lef --def $(BUILD)/sf_top/7_final.def \
	  --supply VDD:M9:Pad VDD_SF:M9:Pad VSS:M9:Pad --blocked M1 M2 M3 M4 M5 M6 M7 M8 M9
	python3 flow/handoff/check_views.py lef $(BUILD)/sf_slice/abstract/sf_slice.lef --def $(BUILD)/sf_slice/7_final.def \
	  --supply VDD:M6:M7 VSS:M6:M7 --blocked M1 M2 M3 M4 M5 M6

# ---------------------------------------------------------------- IR
$(HANDOFF)/ir_summary.txt: flow/handoff/ir_summary.py FORCE
	@mkdir -p $(dir $@)
	python3 flow/handoff/ir_summary.py --top $(HANDOFF_SIGNOFF)/sf_top --slice $(HANDOFF_SIGNOFF)/sf_slice --out $@

# ---------------------------------------------------------------- hand-off
handoff-views: $(HANDOFF_SDC_FILES) $(HANDOFF_TOP_VIEWS) handoff-check-lef $(HANDOFF)/ir_summary.txt

handoff: handoff-views
	python3 flow/handoff/manifest.py --build $(BUILD) --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF)

# ---------------------------------------------------------------- bad inputs
HANDOFF_CASES := tests/cases/handoff

check-handoff-negative:
	@mkdir -p $(HANDOFF_WORK)/negative
	python3 flow/handoff/check_views.py sdc $(HANDOFF_CASES)/referenced.sdc > $(HANDOFF_WORK)/negative/sdc.log 2>&1 || true
	$(call expect_fail,$(HANDOFF_WORK)/negative/sdc.log,^FAIL sdc .*reference pin)
	python3 flow/handoff/check_views.py lef $(HANDOFF_CASES)/block.lef --def $(HANDOFF_CASES)/block.def \
	  --supply VDD:M9:Pad VSS:M9:Pad --blocked M1 M2 M9 > $(HANDOFF_WORK)/negative/lef.log 2>&1 || true
	$(call expect_fail,$(HANDOFF_WORK)/negative/lef.log,^FAIL lef .*under an obstruction)
	python3 flow/handoff/ir_summary.py --top $(HANDOFF_CASES)/no_load/sf_top --slice $(HANDOFF_CASES)/no_load/sf_slice \
	  --out $(HANDOFF_WORK)/negative/ir_summary.txt > $(HANDOFF_WORK)/negative/ir.log 2>&1 || true
	$(call expect_fail,$(HANDOFF_WORK)/negative/ir.log,^FAIL ir_summary: sf_top VDD_SF carries no load)
	python3 flow/handoff/manifest.py --build $(HANDOFF_CASES) --signoff $(HANDOFF_CASES) \
	  --out $(HANDOFF_WORK)/negative/handoff > $(HANDOFF_WORK)/negative/manifest.log 2>&1 || true
	$(call expect_fail,$(HANDOFF_WORK)/negative/manifest.log,^FAIL handoff: missing)
