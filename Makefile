# ============================================================================
# Makefile
# ANORTHITE-SF synthesis, layout and sign-off
# ============================================================================

THREADS   ?= 4
# The whole sign-off runs may take more threads than the layout, whose
# results hold only at a fixed thread count.
SIGNOFF_THREADS ?= $(THREADS)
.DEFAULT_GOAL := all
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
export BUILD
KIT   := $(FLOW_HOME)/platforms/asap7
NLDM  := $(KIT)/lib/NLDM

# ---------------------------------------------------------------- kit views
VT_FLAVOURS := RVT LVT SLVT
kit_libs = $(foreach vt,$(VT_FLAVOURS), \
             $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS      := $(call kit_libs,SS)
SLOW_LIB_FIRST := $(firstword $(SLOW_LIBS))
MACRO_LIBS     := $(NLDM)/fakeram_256x64.lib
TECH_LEF       := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach f,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)
MACRO_LEFS     := $(KIT)/lef/fakeram_256x64.lef

# ============================================================================
# Testbench
# ============================================================================

# The testbench and reference model are frozen, so the changes made to them
# since are patches, applied in order to a copy. Every bench run reads the
# copy's sf_tb.sv and sf_ref_model.sv.
BENCH         := $(BUILD)/bench
BENCH_PATCHES := tb/patches/broadcast.patch tb/patches/repairs.patch

$(BENCH)/inputs.hash: $(BENCH_PATCHES) $(wildcard tb/*.sv) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BENCH)/tb/sf_tb.sv: $(BENCH)/inputs.hash
	rm -rf $(BENCH)/tb && mkdir -p $(BENCH)
	cp -r tb $(BENCH)/
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH) < $$patch || { rm -rf $(BENCH)/tb; exit 1; }; done

$(BENCH)/tb/sf_ref_model.sv: $(BENCH)/tb/sf_tb.sv

.PHONY: bench-sources
bench-sources: $(BENCH)/tb/sf_tb.sv

include tools/tools.mk
include tools/checks.mk
-include model/model.mk
-include flow/sf_top/top.mk
include tools/handoff.mk

STAMP := flow/lib/stamp.sh
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all ci ci-signoff-top ci-signoff-slice check-slice-negative ci-early-top slice picture-slice budgets-slice synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice final-slice \
        gds-slice abstract-slice early-slice check-slice equiv-slice signoff-slice signoff clean-slice \
        synth-top FORCE

all: slice

# ============================================================================
# sf_slice
# ============================================================================

SLICE_FILES := $(call design_files,sf_slice)
SYN_SLICE   := $(BUILD)/synth/sf_slice
SLICE       := $(BUILD)/sf_slice
SLICE_FLOW  := flow/sf_slice/setup.tcl flow/lib/common.tcl flow/lib/scan.tcl $(LAYOUT_HOOKS)

# ---------------------------------------------------------------- synthesis
$(SYN_SLICE)/inputs.hash: $(SLICE_FILES) constraints/sf_slice/func.sdc constraints/sf_slice/budgets.sdc \
                          tools/synth.tcl tools/tools.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SYN_SLICE)/sf_slice.v: $(SYN_SLICE)/inputs.hash
	$(call synthesize,sf_slice,$(SYN_SLICE),$(SLICE_FILES),constraints/sf_slice/func.sdc,slice_rst_n)

$(SYN_SLICE)/reference.v: $(SYN_SLICE)/inputs.hash
	$(call reference,sf_slice,$@,$(SLICE_FILES),scan_out)

synth-slice: $(SYN_SLICE)/sf_slice.v

# ---------------------------------------------------------------- layout stages
# Each stage restarts from the one before it and is redone only when the
# content of its script, the settings or the stage before it changes.
$(SLICE)/stamps/2_floorplan.hash: $(SLICE_FLOW) flow/sf_slice/floorplan.tcl flow/sf_slice/pins.txt $(SYN_SLICE)/sf_slice.v FORCE
$(SLICE)/stamps/3_pdn.hash:       $(SLICE_FLOW) flow/sf_slice/pdn.tcl $(SLICE)/2_floorplan.odb FORCE
$(SLICE)/stamps/4_place.hash:     $(SLICE_FLOW) flow/sf_slice/place.tcl $(SLICE)/3_pdn.odb FORCE
$(SLICE)/stamps/5_cts.hash:       $(SLICE_FLOW) flow/sf_slice/clock.tcl $(SLICE)/4_place.odb FORCE
$(SLICE)/stamps/6_route.hash:     $(SLICE_FLOW) flow/sf_slice/route.tcl $(SLICE)/5_cts.odb FORCE
$(SLICE)/stamps/6_eco.hash:       $(SLICE_FLOW) flow/sf_slice/eco.tcl $(SLICE)/6_route.odb FORCE
$(SLICE)/stamps/7_final.hash:     $(SLICE_FLOW) flow/sf_slice/finish.tcl $(SLICE)/6_eco.odb FORCE
$(SLICE)/stamps/%.hash:
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SLICE)/2_floorplan.odb: $(SLICE)/stamps/2_floorplan.hash
	$(call layout,flow/sf_slice/floorplan.tcl,$(SLICE)/2_floorplan.log)
$(SLICE)/3_pdn.odb: $(SLICE)/stamps/3_pdn.hash
	$(call layout,flow/sf_slice/pdn.tcl,$(SLICE)/3_pdn.log)
$(SLICE)/4_place.odb: $(SLICE)/stamps/4_place.hash
	$(call layout,flow/sf_slice/place.tcl,$(SLICE)/4_place.log)
$(SLICE)/5_cts.odb: $(SLICE)/stamps/5_cts.hash
	$(call layout,flow/sf_slice/clock.tcl,$(SLICE)/5_cts.log)
$(SLICE)/6_route.odb: $(SLICE)/stamps/6_route.hash
	$(call layout,flow/sf_slice/route.tcl,$(SLICE)/6_route.log)
$(SLICE)/6_eco.odb: $(SLICE)/stamps/6_eco.hash
	$(call layout,flow/sf_slice/eco.tcl,$(SLICE)/6_eco.log)
$(SLICE)/7_final.odb: $(SLICE)/stamps/7_final.hash
	$(call layout,flow/sf_slice/finish.tcl,$(SLICE)/7_final.log)

$(SLICE)/4_place.def $(SLICE)/4_place.v: $(SLICE)/4_place.odb
$(SLICE)/7_final.def $(SLICE)/7_final.v: $(SLICE)/7_final.odb

# ---------------------------------------------------------------- GDS and abstract
# The GDS follows the database, since the DEF written beside it has no rule
# of its own and make would not see it change within one call.
$(SLICE)/7_final.gds: $(SLICE)/7_final.odb flow/lib/def2gds.py
	klayout -zz -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd def_file=$(SLICE)/7_final.def -rd gds="$(foreach f,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(f)_220121a.gds)" \
	  -rd out=$@ -r flow/lib/def2gds.py > $(SLICE)/gds.log 2>&1 || { tail -20 $(SLICE)/gds.log; exit 1; }

$(SLICE)/abstract/sf_slice.lef: $(SLICE)/7_final.odb flow/sf_slice/abstract.tcl
	$(call layout,flow/sf_slice/abstract.tcl,$(SLICE)/abstract.log)
	SF_CORNER=typical $(call layout,flow/sf_slice/abstract.tcl,$(SLICE)/abstract_typical.log)
	SF_CORNER=fast $(call layout,flow/sf_slice/abstract.tcl,$(SLICE)/abstract_fast.log)

synth-slice:     $(SYN_SLICE)/sf_slice.v
floorplan-slice: $(SLICE)/3_pdn.odb
place-slice:     $(SLICE)/4_place.odb
cts-slice:       $(SLICE)/5_cts.odb
route-slice:     $(SLICE)/6_route.odb
eco-slice:       $(SLICE)/6_eco.odb
final-slice:     $(SLICE)/7_final.odb
gds-slice:       $(SLICE)/7_final.gds
abstract-slice:  $(SLICE)/abstract/sf_slice.lef
slice:           gds-slice abstract-slice

$(SLICE)/%.png: $(SLICE)/%.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -exit -threads 1 flow/lib/picture.tcl > $(SLICE)/picture.log 2>&1

picture-slice: $(SLICE)/4_place.png

# ---------------------------------------------------------------- port budgets
# From a routed top and the slice views that it was built with. The slow
# session reports the late figures, and the fast one the early figures and
# then writes constraints/sf_slice/budgets.sdc from both.
TOP_DIR   ?= $(BUILD)/sf_top
TOP_VIEWS ?= $(BUILD)/sf_slice/abstract
TOP_RUN   ?= the routed top

budgets-slice:
	mkdir -p $(BUILD)/budgets
	TOP_DIR=$(TOP_DIR) TOP_VIEWS=$(TOP_VIEWS) TOP_RUN='$(TOP_RUN)' SF_CORNER=slow \
	  $(call layout,flow/sf_slice/derive_budgets.tcl,$(BUILD)/budgets/slow.log)
	TOP_DIR=$(TOP_DIR) TOP_VIEWS=$(TOP_VIEWS) TOP_RUN='$(TOP_RUN)' SF_CORNER=fast \
	  $(call layout,flow/sf_slice/derive_budgets.tcl,$(BUILD)/budgets/fast.log)
	cat $(BUILD)/budgets/worst_slow.txt

# ---------------------------------------------------------------- checks
# $(call floorplan_check,SCRIPT,DEF,LOG) fails unless the script ends with
# status 0 and its last line counts no failure, so a script that stops on an
# error part-way fails as well.
define floorplan_check
	@mkdir -p $(dir $(3))
	@status=0; CHECK_DEF=$(2) openroad -no_init -no_splash -exit -threads 1 $(1) > $(3) 2>&1 || status=$$?; \
	grep -E '^(check|FAIL)' $(3); \
	if [ $$status -ne 0 ]; then echo "FAIL $(notdir $(1)) on $(2) ended with status $$status, see $(3)"; exit 1; fi; \
	if ! tail -1 $(3) | grep -q '^check: 0 failed$$'; then echo "FAIL $(notdir $(1)) on $(2): the log does not end with 'check: 0 failed', see $(3)"; exit 1; fi
endef

SLICE_CHECK_DEF ?= $(SLICE)/4_place.def
SLICE_CHECK_LOG ?= $(SLICE)/check.log

check-slice: $(SLICE)/4_place.def
	$(call floorplan_check,flow/sf_slice/check.tcl,$(SLICE_CHECK_DEF),$(SLICE_CHECK_LOG))

early-slice: $(SLICE)/4_place.def
	signoff run signoff/sf_slice.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/sf_slice.early

equiv-slice: $(SLICE)/4_place.v $(SYN_SLICE)/sf_slice.v $(SYN_SLICE)/reference.v
	$(call prove_placed,$(SLICE)/equiv,sf_slice,$(SYN_SLICE)/sf_slice.v,$(SYN_SLICE)/reference.v.boxes,$(SLICE)/4_place.v,clk_sf,scan_out)

# Whole sign-off runs in one build folder take turns on this lock, and make
# signoff holds it from the slice's flow to the last check. Another call's
# slice run would otherwise empty build/signoff/sf_slice while the top's
# levels check reads it.
SIGNOFF_LOCK := $(BUILD)/signoff/.lock

# A run that moves the main figures must record them (SIGNOFF_FLAGS=--record),
# and runs/signoff.csv is then committed.
SIGNOFF_FLAGS ?=
signoff_turn  = $(if $(SIGNOFF_HELD),,mkdir -p $(BUILD)/signoff && flock $(SIGNOFF_LOCK))

signoff-slice: $(SLICE)/7_final.gds $(SLICE)/abstract/sf_slice.lef $(BENCH)/tb/sf_tb.sv
	$(signoff_turn) signoff run signoff/sf_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sf_slice

clean-slice:
	rm -rf $(SYN_SLICE) $(SLICE)

# ============================================================================
# sf_top synthesis
# ============================================================================

# The slices stay instances of the hardened block, timed by its slow view.
TOP_FILES := $(call design_files,sf_top)
SYN_TOP   := $(BUILD)/synth/sf_top
SLICE_LIB := $(SLICE)/abstract/sf_slice_slow.lib

# Synthesis reads the functional constraints only.
TOP_SYNTH_SDC := $(foreach f,func clocks interfaces crossings resets,constraints/sf_top/$(f).sdc)

$(SYN_TOP)/inputs.hash: $(TOP_FILES) $(TOP_SYNTH_SDC) $(SLICE_LIB) \
                        tools/synth.tcl tools/tools.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(SYN_TOP)/sf_top.v: $(SYN_TOP)/inputs.hash
	$(call synthesize,sf_top,$(SYN_TOP),$(TOP_FILES),constraints/sf_top/func.sdc,rst_sf_n hresetn,sf_slice,$(SLICE_LIB))

synth-top: $(SYN_TOP)/sf_top.v

# ============================================================================
# Continuous integration
# ============================================================================

CI := $(BUILD)/ci

# The steps share THREADS out between their groups.
ci:
	THREADS=$(THREADS) bash .ci/steps.sh

# Sign-off on the sources of each level
CI_SOURCE_CHECKS := lock,design,bench,coverage,mutants

ci-signoff-top: $(BENCH)/tb/sf_tb.sv
	signoff run signoff/sf_top.toml -j $(THREADS) --only $(CI_SOURCE_CHECKS) --out $(CI)/signoff_top

ci-signoff-slice: $(BENCH)/tb/sf_tb.sv
	signoff run signoff/sf_slice.toml -j $(THREADS) --only $(CI_SOURCE_CHECKS) --out $(CI)/signoff_slice

# The floorplan check must fail on a placement with one macro turned away,
# and on one with a port moved to another edge, and its target must fail on
# one with a port left without a pin and on one with a scan flop's QN left
# unconnected, on each of which the script stops.
check-slice-negative: $(SLICE)/4_place.def tests/cases/floorplan/turn_macro.py tests/cases/floorplan/move_slice_pin.py \
                      tests/cases/floorplan/drop_pin.py tests/cases/floorplan/cut_chain.py
	mkdir -p $(CI)
	python3 tests/cases/floorplan/turn_macro.py $< $(CI)/turned_macro.def
	CHECK_DEF=$(CI)/turned_macro.def openroad -no_init -no_splash -exit -threads 1 flow/sf_slice/check.tcl \
	  > $(CI)/check_negative.log 2>&1 || true
	grep -q '^FAIL  macro_orientation' $(CI)/check_negative.log
	python3 tests/cases/floorplan/move_slice_pin.py $< $(CI)/moved_pin.def
	CHECK_DEF=$(CI)/moved_pin.def openroad -no_init -no_splash -exit -threads 1 flow/sf_slice/check.tcl \
	  > $(CI)/check_moved_pin.log 2>&1 || true
	grep -q '^FAIL  pin_order' $(CI)/check_moved_pin.log
	python3 tests/cases/floorplan/drop_pin.py $< $(CI)/dropped_pin.def 'req_valid[0]'
	if $(MAKE) --no-print-directory check-slice SLICE_CHECK_DEF=$(CI)/dropped_pin.def SLICE_CHECK_LOG=$(CI)/check_dropped_pin.log; then \
	  echo "FAIL check-slice passed a placement with a port left without a pin"; exit 1; fi
	python3 tests/cases/floorplan/cut_chain.py $< $(CI)/cut_chain.def
	if $(MAKE) --no-print-directory check-slice SLICE_CHECK_DEF=$(CI)/cut_chain.def SLICE_CHECK_LOG=$(CI)/check_cut_chain.log; then \
	  echo "FAIL check-slice passed a placement with a scan flop's QN unconnected"; exit 1; fi

# CI builds no slice views, so the top is synthesized with the slices as
# black boxes and its constraints are judged on that netlist.
$(CI)/synth_top/sf_top.v: $(TOP_FILES) $(TOP_SYNTH_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,sf_top,$(CI)/synth_top,$(TOP_FILES),constraints/sf_top/func.sdc,rst_sf_n hresetn,sf_slice,)

ci-early-top: $(CI)/synth_top/sf_top.v
	signoff run signoff/sf_top.toml -j $(THREADS) --early $< --out $(CI)/early_top

# ============================================================================
# Sign-off of both levels
# ============================================================================

# Each step is a make call of its own, so -j never runs two of them at once.
# The order is the slice to GDS, its sign-off, the top to GDS, its sign-off,
# the floorplan checks of both placed levels and the project's own checks on
# the final netlists.
.PHONY: signoff-steps

signoff:
	@mkdir -p $(BUILD)/signoff
	flock $(SIGNOFF_LOCK) $(MAKE) --no-print-directory signoff-steps SIGNOFF_HELD=1

# The top's calls take the slice's database and abstract as old, so nothing
# of the slice is remade after its run judged it. The checks take both
# synthesized netlists as old for the same reason. A failed sign-off or
# check lets the later steps run, and fails the call at the end.
SLICE_BUILT    := -o $(SLICE)/7_final.odb -o $(SLICE)/abstract/sf_slice.lef
NETLISTS_BUILT := -o $(SYN_SLICE)/sf_slice.v -o $(SYN_TOP)/sf_top.v

signoff-steps:
	$(MAKE) bench-sources
	$(MAKE) slice
	@status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) $(SLICE_BUILT) gds-top || exit 1; \
	$(MAKE) $(SLICE_BUILT) signoff-top || status=1; \
	$(MAKE) $(SLICE_BUILT) -o $(SLICE)/4_place.odb check-slice || status=1; \
	$(MAKE) $(SLICE_BUILT) -o $(TOP)/4_place.odb check-top || status=1; \
	$(MAKE) -k $(SLICE_BUILT) $(NETLISTS_BUILT) checks || status=1; \
	exit $$status

FORCE:

# ============================================================================
# Pictures for the documents
# ============================================================================

# Committed with their generator, flow/lib/gds_picture.py
runs/%.png: $(BUILD)/%/7_final.gds flow/lib/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/lib/gds_picture.py -rd gds=$< -rd png=$@ -rd width=900

# The README's floorplan of the top, committed with its generator,
# flow/sf_top/floorplan_picture.py
runs/sf_top_floorplan.png: $(BUILD)/sf_top/7_final.def $(BUILD)/sf_slice/7_final.def flow/sf_top/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/sf_top/floorplan_picture.py -rd def=$< \
	  -rd slice_def=$(BUILD)/sf_slice/7_final.def -rd png=$@ -rd width=900 \
	  -rd lefs="$(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/sf_slice/abstract/sf_slice.lef"

pictures: runs/sf_top.png runs/sf_slice.png runs/sf_top_floorplan.png
