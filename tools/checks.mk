# ============================================================================
# checks.mk
# Project checks beside sign-off
# ============================================================================

THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow

CHECKS      := build/checks
SIGNOFF_OUT := build/signoff
KIT_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_SEQ     := $(KIT_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

check_json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' designs/$(1).json)

TOP_RTL_FILES   ?= $(call check_json,sf_top,d["files"])
SLICE_RTL_FILES ?= $(call check_json,sf_slice,d["files"])
MACRO_MODEL     := tb/sf_mem_inject_pkg.sv tb/fakeram_256x64.sv

# Netlists of both levels. The final ones are those that sign-off writes
# from the routed layouts, so that every check judges the same netlist.
SYNTH_TOP_NETLIST   ?= build/synth/sf_top/sf_top.v
SYNTH_SLICE_NETLIST ?= build/synth/sf_slice/sf_slice.v
FINAL_TOP_NETLIST   ?= $(SIGNOFF_OUT)/sf_top/layout/final.v
FINAL_SLICE_NETLIST ?= $(SIGNOFF_OUT)/sf_slice/layout/final.v
TOP_PLACE_LOG       ?= build/sf_top/4_place.log
SLICE_PLACE_LOG     ?= build/sf_slice/4_place.log
SLICE_VIEWS         ?= build/sf_slice/abstract

# ---------------------------------------------------------------- tools
# The simulator runs in four states from X unless a recipe says otherwise.
CHECK_SIM    = poppy sim -nospecify --threads $(THREADS) --seed 1
CHECK_LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit

# $(call run_sim,DIR,TOP,FILES,OPTIONS) runs a bench and prints its verdict.
# check_sim passes only on a PASS line with a clean exit.
define run_sim
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@$(CHECK_SIM) -f $(1)/files.f --top $(2) $(4) > $(1)/run.log 2>&1; echo $$? > $(1)/status; \
	  grep -E '^(PASS|FAIL)' $(1)/run.log || echo "FAIL $(2): no verdict, see $(1)/run.log"
endef

define check_sim
	$(call run_sim,$(1),$(2),$(3),$(4))
	@test "$$(cat $(1)/status)" -eq 0 && grep -q '^PASS' $(1)/run.log
endef

# $(call run_tcl,LOG,SCRIPT,ENVIRONMENT) and check_tcl, likewise for the
# layout tool's scripts
define run_tcl
	@mkdir -p $(dir $(1))
	@env $(3) $(CHECK_LAYOUT) $(2) > $(1) 2>&1; echo $$? > $(1).status; \
	  grep -E '^(PASS|FAIL)' $(1) || echo "FAIL $(notdir $(2)): no verdict, see $(1)"
endef

define check_tcl
	$(call run_tcl,$(1),$(2),$(3))
	@test "$$(cat $(1).status)" -eq 0 && grep -q '^PASS' $(1)
endef

# $(call expect_fail,LOG,VERDICT)
# A negative case passes only when its check failed with the expected line.
define expect_fail
	@if grep -q '$(2)' $(1); then \
	  echo "PASS $@: the check failed on the bad input, as it must"; \
	else \
	  echo "FAIL $@: the check did not report '$(2)', see $(1)"; exit 1; \
	fi
endef

# Number of flops in a stitched chain, from the placement log's line
# "scan: one chain of N flops from IN to OUT"
chain_length = $(shell grep -F 'flops from $(2) to $(3)' $(1) 2>/dev/null | tail -1 | awk '{print $$5}')

.PHONY: checks checks-rtl checks-negative \
        check-reset-rtl check-reset-synth check-reset-final check-reset-negative \
        check-reset-synth-slice check-reset-synth-top check-reset-final-slice check-reset-final-top \
        check-reset-random-slice check-reset-random-top \
        check-power-cycle-rtl check-power-cycle-final check-power-cycle-negative \
        check-scan-case check-scan-final check-scan-negative \
        check-flat-timing check-flat-timing-one check-flat-timing-negative \
        check-clock-slew check-clock-slew-one check-clock-slew-negative \
        check-level-figures check-level-figures-negative \
        check-macro-power check-macro-power-negative check-sweep-power check-sweep-power-negative \
        macro-adder check-upf check-upf-negative check-isolation-rtl check-isolation-negative check-take-spacing-negative \
        check-hold-cells check-hold-cells-negative check-snapshot-rtl check-snapshot-negative check-isolation-broadcast-rtl

checks-rtl: check-reset-rtl check-power-cycle-rtl check-isolation-rtl check-isolation-broadcast-rtl check-snapshot-rtl

checks: check-reset-rtl check-reset-synth check-reset-final check-power-cycle-rtl check-power-cycle-final \
        check-scan-final check-flat-timing check-clock-slew check-level-figures check-macro-power check-sweep-power \
        check-upf check-hold-cells check-isolation-rtl check-isolation-broadcast-rtl check-snapshot-rtl

checks-negative: check-reset-negative check-power-cycle-negative check-scan-case check-scan-negative \
                 check-flat-timing-negative check-clock-slew-negative check-level-figures-negative \
                 check-macro-power-negative check-sweep-power-negative check-upf-negative \
                 check-isolation-negative check-take-spacing-negative check-hold-cells-negative \
                 check-snapshot-negative

# ============================================================================
# Cell models
# ============================================================================

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(dir $@)
	python3 checks/cell_models.py $(KIT_STDCELL) $@

# ============================================================================
# Four-state reset check
# ============================================================================

RESET_TOP_BENCH   := +incdir+checks checks/reset_top_tb.sv
RESET_SLICE_BENCH := checks/reset_slice_tb.sv

check-reset-rtl:
	$(call check_sim,$(CHECKS)/reset/rtl_top,reset_top_tb,-v $(KIT_SEQ) $(MACRO_MODEL) $(TOP_RTL_FILES) $(RESET_TOP_BENCH))
	$(call check_sim,$(CHECKS)/reset/rtl_slice,reset_slice_tb,-v $(KIT_SEQ) $(MACRO_MODEL) $(SLICE_RTL_FILES) $(RESET_SLICE_BENCH))

check-reset-synth: check-reset-synth-slice check-reset-synth-top
check-reset-final: check-reset-final-slice check-reset-final-top check-reset-random-slice check-reset-random-top

check-reset-synth-slice: $(CELL_MODELS) $(SYNTH_SLICE_NETLIST)
	$(call check_sim,$(CHECKS)/reset/synth_slice,reset_slice_tb,-v $(CELL_MODELS) $(MACRO_MODEL) rtl/sf_pkg.sv $(SYNTH_SLICE_NETLIST) $(RESET_SLICE_BENCH))

check-reset-synth-top: $(CELL_MODELS) $(SYNTH_TOP_NETLIST) $(SYNTH_SLICE_NETLIST)
	$(call check_sim,$(CHECKS)/reset/synth_top,reset_top_tb,-v $(CELL_MODELS) $(MACRO_MODEL) rtl/sf_pkg.sv $(SYNTH_SLICE_NETLIST) $(SYNTH_TOP_NETLIST) $(RESET_TOP_BENCH))

check-reset-final-slice: $(CELL_MODELS) $(FINAL_SLICE_NETLIST)
	$(call check_sim,$(CHECKS)/reset/final_slice,reset_slice_tb,-v $(CELL_MODELS) $(MACRO_MODEL) rtl/sf_pkg.sv $(FINAL_SLICE_NETLIST) $(RESET_SLICE_BENCH))

check-reset-final-top: $(CELL_MODELS) $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST)
	$(call check_sim,$(CHECKS)/reset/final_top,reset_top_tb,-v $(CELL_MODELS) $(MACRO_MODEL) rtl/sf_pkg.sv $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST) $(RESET_TOP_BENCH))

# The same benches on the final netlists from a random start state, with
# every register drawn at random instead of unknown
RANDOM_START := -initreg random:3

check-reset-random-slice: $(CELL_MODELS) $(FINAL_SLICE_NETLIST)
	$(call check_sim,$(CHECKS)/reset/random_slice,reset_slice_tb,-v $(CELL_MODELS) $(MACRO_MODEL) rtl/sf_pkg.sv $(FINAL_SLICE_NETLIST) $(RESET_SLICE_BENCH),$(RANDOM_START))

check-reset-random-top: $(CELL_MODELS) $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST)
	$(call check_sim,$(CHECKS)/reset/random_top,reset_top_tb,-v $(CELL_MODELS) $(MACRO_MODEL) rtl/sf_pkg.sv $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST) $(RESET_TOP_BENCH),$(RANDOM_START))

# The reset synchroniser without its asynchronous assertion never resets
# the registers behind it.
check-reset-negative:
	$(call run_sim,$(CHECKS)/reset/negative,reset_top_tb,-v $(KIT_SEQ) $(MACRO_MODEL) \
	  $(patsubst rtl/sf_reset_sync.sv,tests/cases/reset_x/sf_reset_sync.sv,$(TOP_RTL_FILES)) $(RESET_TOP_BENCH))
	$(call expect_fail,$(CHECKS)/reset/negative/run.log,^FAIL reset_x sf_top)

# ============================================================================
# Isolated slice
# ============================================================================

# The testbench's isolation run, with the hook that forces slice 5's ports
# as a second top. Sign-off's bench may not reach inside the design, so the
# run stands here.
ISOLATION_FILES := -v $(KIT_SEQ) $(TOP_RTL_FILES) tb/sf_mem_inject_pkg.sv tb/fakeram_256x64.sv \
                   $(BENCH)/tb/sf_ref_model.sv $(BENCH)/tb/sf_tb.sv tb/sf_isolation_hook.sv
ISOLATION_RUN   := --top sf_tb --top sf_isolation_hook --timescale 1ns/1ps +test=isolation +period_ns=1

# $(call isolation_run,DIR,FILES[,EXTRA]) prints the run's last line
define isolation_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@$(CHECK_SIM) -f $(1)/files.f $(ISOLATION_RUN) $(3) > $(1)/run.log 2>&1; echo $$? > $(1)/status; tail -1 $(1)/run.log
endef

check-isolation-rtl: $(BENCH)/tb/sf_tb.sv
	$(call isolation_run,$(CHECKS)/isolation/rtl,$(ISOLATION_FILES))
	@test "$$(cat $(CHECKS)/isolation/rtl/status)" -eq 0 && test "$$(tail -1 $(CHECKS)/isolation/rtl/run.log)" = "BENCH PASS"

# The same run with the broadcast flag set, under which the isolated slice's
# answers must stay the top's own
check-isolation-broadcast-rtl: $(BENCH)/tb/sf_tb.sv
	$(call isolation_run,$(CHECKS)/isolation/broadcast,$(ISOLATION_FILES),+broadcast)
	@test "$$(cat $(CHECKS)/isolation/broadcast/status)" -eq 0 && test "$$(tail -1 $(CHECKS)/isolation/broadcast/run.log)" = "BENCH PASS"

# A clamp that lets parity reports through while closed
check-isolation-negative: $(BENCH)/tb/sf_tb.sv
	$(call isolation_run,$(CHECKS)/isolation/negative,$(patsubst rtl/sf_clamp.sv,tests/cases/isolation/sf_clamp.sv,$(ISOLATION_FILES)))
	$(call expect_fail,$(CHECKS)/isolation/negative/run.log,^BENCH FAIL)

# A merge that takes one slice every five cycles, against the six that the
# take spacing check of the evict run holds it to
TAKE_SPACING_FILES := -v $(KIT_SEQ) $(patsubst rtl/sf_bi_merge.sv,tests/cases/take_spacing/sf_bi_merge.sv,$(TOP_RTL_FILES)) \
                      tb/sf_mem_inject_pkg.sv tb/fakeram_256x64.sv $(BENCH)/tb/sf_ref_model.sv $(BENCH)/tb/sf_tb.sv

check-take-spacing-negative: $(BENCH)/tb/sf_tb.sv
	@mkdir -p $(CHECKS)/take_spacing
	@printf '%s\n' $(TAKE_SPACING_FILES) > $(CHECKS)/take_spacing/files.f
	@$(CHECK_SIM) -f $(CHECKS)/take_spacing/files.f --top sf_tb --timescale 1ns/1ps +test=evict +period_ns=1 \
	  > $(CHECKS)/take_spacing/run.log 2>&1; tail -1 $(CHECKS)/take_spacing/run.log
	$(call expect_fail,$(CHECKS)/take_spacing/run.log,victims 5 cycles apart on bi_data)

# ============================================================================
# Snapshot copy across rst_sf_n
# ============================================================================

# The testbench's snap_reset run, with the hook that checks every copy of
# the snapshot bank into hclk as a second top. The hook reads registers
# inside the design by name, so the run stands here beside sign-off's bench.
SNAPSHOT_FILES := -v $(KIT_SEQ) $(TOP_RTL_FILES) tb/sf_mem_inject_pkg.sv tb/fakeram_256x64.sv \
                  $(BENCH)/tb/sf_ref_model.sv $(BENCH)/tb/sf_tb.sv tb/sf_snapshot_hook.sv
SNAPSHOT_RUN   := --top sf_tb --top sf_snapshot_hook --timescale 1ns/1ps +test=snap_reset +period_ns=1
SNAPSHOT_BAD   := $(CHECKS)/snapshot/negative/sf_counters.sv

# $(call snapshot_run,DIR,FILES) prints the run's last line
define snapshot_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@$(CHECK_SIM) -f $(1)/files.f $(SNAPSHOT_RUN) > $(1)/run.log 2>&1; echo $$? > $(1)/status; tail -1 $(1)/run.log
endef

check-snapshot-rtl: $(BENCH)/tb/sf_tb.sv
	$(call snapshot_run,$(CHECKS)/snapshot/rtl,$(SNAPSHOT_FILES))
	@test "$$(cat $(CHECKS)/snapshot/rtl/status)" -eq 0 && test "$$(tail -1 $(CHECKS)/snapshot/rtl/run.log)" = "BENCH PASS"

# Counters whose bank takes the clear of rst_sf_n while a command's request
# is still high, so that hclk can copy a cleared bank
$(SNAPSHOT_BAD): rtl/sf_counters.sv tests/cases/snapshot/clear_in_request.sed
	@mkdir -p $(dir $@)
	sed -f tests/cases/snapshot/clear_in_request.sed $< > $@
	@if cmp -s $< $@; then echo "FAIL $@: clear_in_request.sed changed nothing"; rm -f $@; exit 1; fi

check-snapshot-negative: $(SNAPSHOT_BAD) $(BENCH)/tb/sf_tb.sv
	$(call snapshot_run,$(CHECKS)/snapshot/negative,$(patsubst rtl/sf_counters.sv,$(SNAPSHOT_BAD),$(SNAPSHOT_FILES)))
	$(call expect_fail,$(CHECKS)/snapshot/negative/run.log,^ERROR.*snapshot bank changed)

# ============================================================================
# Power cycle with unknown slice outputs
# ============================================================================

# Registers start at 0 here, so that the only unknowns are the forced slice
# outputs. Registers left unknown by reset are the reset check's concern.
POWER_CYCLE_SIM  := --x-initial 0 -initreg 0
POWER_CYCLE_LIBS := $(KIT_NLDM)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(KIT_NLDM)/fakeram_256x64.lib

$(CHECKS)/power_cycle/rtl/top_registers.svh: checks/flop_list.py $(TOP_RTL_FILES)
	@mkdir -p $(dir $@)
	python3 checks/flop_list.py $@ --rtl $(TOP_RTL_FILES) --lib $(POWER_CYCLE_LIBS)

$(CHECKS)/power_cycle/final/top_registers.svh: checks/flop_list.py $(FINAL_TOP_NETLIST)
	@mkdir -p $(dir $@)
	python3 checks/flop_list.py $@ --netlist $(FINAL_TOP_NETLIST)

$(CHECKS)/power_cycle/negative/top_registers.svh: $(CHECKS)/power_cycle/rtl/top_registers.svh
	@mkdir -p $(dir $@)
	cp $< $@

check-power-cycle-rtl: $(CHECKS)/power_cycle/rtl/top_registers.svh
	$(call check_sim,$(CHECKS)/power_cycle/rtl,power_cycle_tb,-v $(KIT_SEQ) $(MACRO_MODEL) $(TOP_RTL_FILES) \
	  +incdir+checks +incdir+$(CHECKS)/power_cycle/rtl checks/power_cycle_tb.sv,$(POWER_CYCLE_SIM))

check-power-cycle-final: $(CELL_MODELS) $(CHECKS)/power_cycle/final/top_registers.svh $(FINAL_SLICE_NETLIST)
	$(call check_sim,$(CHECKS)/power_cycle/final,power_cycle_tb,-v $(CELL_MODELS) $(MACRO_MODEL) rtl/sf_pkg.sv \
	  $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST) +incdir+checks +incdir+$(CHECKS)/power_cycle/final checks/power_cycle_tb.sv, \
	  $(POWER_CYCLE_SIM) +sweep_vcd=$(CHECKS)/power_cycle/final/sweep.vcd)

# A clamp that passes the response valids lets the forced slice outputs in
check-power-cycle-negative: $(CHECKS)/power_cycle/negative/top_registers.svh
	$(call run_sim,$(CHECKS)/power_cycle/negative,power_cycle_tb,-v $(KIT_SEQ) $(MACRO_MODEL) \
	  $(patsubst rtl/sf_clamp.sv,tests/cases/power_cycle/sf_clamp.sv,$(TOP_RTL_FILES)) \
	  +incdir+checks +incdir+$(CHECKS)/power_cycle/negative checks/power_cycle_tb.sv,$(POWER_CYCLE_SIM))
	$(call expect_fail,$(CHECKS)/power_cycle/negative/run.log,^FAIL power_cycle.*first unknown while VDD_SF is off)

# ============================================================================
# Scan shift
# ============================================================================

SCAN_BENCH := +incdir+checks checks/scan_chain_check.sv checks/scan_top_tb.sv

# $(call scan_sim,DIR,SLICE_NETLIST,TOP_NETLIST,SLICE_LOG,TOP_LOG), and
# scan_run for a bad case, which runs the top alone and never fails
scan_slice_files = -v $(CELL_MODELS) $(MACRO_MODEL) rtl/sf_pkg.sv $(1) checks/scan_chain_check.sv checks/scan_slice_tb.sv
scan_top_files   = -v $(CELL_MODELS) $(MACRO_MODEL) rtl/sf_pkg.sv $(1) $(2) $(SCAN_BENCH)
scan_top_lengths = +slice_chain=$(call chain_length,$(1),scan_in,scan_out) \
                   +clk_sf_chain=$(call chain_length,$(2),scan_in[8],scan_out[8]) \
                   +hclk_chain=$(call chain_length,$(2),scan_in[9],scan_out[9])

define scan_sim
	$(call check_sim,$(1)/slice,scan_slice_tb,$(call scan_slice_files,$(2)),+slice_chain=$(call chain_length,$(4),scan_in,scan_out))
	$(call check_sim,$(1)/top,scan_top_tb,$(call scan_top_files,$(2),$(3)),$(call scan_top_lengths,$(4),$(5)))
endef

define scan_run
	$(call run_sim,$(1)/top,scan_top_tb,$(call scan_top_files,$(2),$(3)),$(call scan_top_lengths,$(4),$(5)))
endef

check-scan-final: $(CELL_MODELS) $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST) $(SLICE_PLACE_LOG) $(TOP_PLACE_LOG)
	$(call scan_sim,$(CHECKS)/scan/final,$(FINAL_SLICE_NETLIST),$(FINAL_TOP_NETLIST),$(SLICE_PLACE_LOG),$(TOP_PLACE_LOG))

# Small stitched netlists of both levels, first sound, then with clamps that
# ignore test_mode
SCAN_CASE := $(CHECKS)/scan/case
SCAN_BAD  := $(CHECKS)/scan/bad

$(SCAN_CASE)/netlists/sf_top/final.v: tests/cases/scan_shift/make_netlists.py
	python3 $< $(SCAN_CASE)/netlists

$(SCAN_BAD)/netlists/sf_top/final.v: tests/cases/scan_shift/make_netlists.py
	python3 $< $(SCAN_BAD)/netlists --fault clamp

check-scan-case: $(CELL_MODELS) $(SCAN_CASE)/netlists/sf_top/final.v
	$(call scan_sim,$(SCAN_CASE),$(SCAN_CASE)/netlists/sf_slice/final.v,$(SCAN_CASE)/netlists/sf_top/final.v,\
	  $(SCAN_CASE)/netlists/sf_slice/4_place.log,$(SCAN_CASE)/netlists/sf_top/4_place.log)

check-scan-negative: $(CELL_MODELS) $(SCAN_BAD)/netlists/sf_top/final.v
	$(call scan_run,$(SCAN_BAD),$(SCAN_BAD)/netlists/sf_slice/final.v,$(SCAN_BAD)/netlists/sf_top/final.v,\
	  $(SCAN_BAD)/netlists/sf_slice/4_place.log,$(SCAN_BAD)/netlists/sf_top/4_place.log)
	$(call expect_fail,$(SCAN_BAD)/top/run.log,^FAIL scan_shift sf_top)

# ============================================================================
# Flat timing across the levels
# ============================================================================

MODES   := func sf_off shift
CORNERS := slow fast

FLAT_ENV = TOP_SIGNOFF=$(SIGNOFF_OUT)/sf_top SLICE_SIGNOFF=$(SIGNOFF_OUT)/sf_slice

check-flat-timing:
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  $(MAKE) --no-print-directory check-flat-timing-one MODE=$$mode CORNER=$$corner || status=1; \
	done; done; exit $$status

check-flat-timing-one:
	$(call check_tcl,$(CHECKS)/flat_timing/$(MODE)_$(CORNER).log,checks/flat_timing.tcl,\
	  $(FLAT_ENV) CHECK_MODE=$(MODE) CHECK_CORNER=$(CORNER) CHECK_REPORT=$(CHECKS)/flat_timing/$(MODE)_$(CORNER).rpt)

# A clk_sf period of 200 ps leaves negative setup slack
check-flat-timing-negative:
	$(call run_tcl,$(CHECKS)/flat_timing/negative.log,checks/flat_timing.tcl,\
	  $(FLAT_ENV) CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC_DIR=tests/cases/flat_timing \
	  CHECK_REPORT=$(CHECKS)/flat_timing/negative.rpt)
	$(call expect_fail,$(CHECKS)/flat_timing/negative.log,^FAIL flat_timing func slow: setup -)

# ============================================================================
# Clock-tree slew
# ============================================================================

LEVELS       := sf_slice sf_top
SLEW_CORNERS := slow typical fast

check-clock-slew:
	@status=0; for level in $(LEVELS); do for mode in $(MODES); do for corner in $(SLEW_CORNERS); do \
	  $(MAKE) --no-print-directory check-clock-slew-one LEVEL=$$level MODE=$$mode CORNER=$$corner || status=1; \
	done; done; done; exit $$status

check-clock-slew-one:
	$(call check_tcl,$(CHECKS)/clock_slew/$(LEVEL)_$(MODE)_$(CORNER).log,checks/clock_slew.tcl,\
	  CHECK_LEVEL=$(LEVEL) CHECK_MODE=$(MODE) CHECK_CORNER=$(CORNER) CHECK_SIGNOFF=$(SIGNOFF_OUT)/$(LEVEL) \
	  SLICE_VIEWS=$(SLICE_VIEWS) CHECK_REPORT=$(CHECKS)/clock_slew/$(LEVEL)_$(MODE)_$(CORNER).rpt)

# The slice's constraints with a clock-path limit of 5 ps
check-clock-slew-negative:
	$(call run_tcl,$(CHECKS)/clock_slew/negative.log,checks/clock_slew.tcl,\
	  CHECK_LEVEL=sf_slice CHECK_MODE=func CHECK_CORNER=slow CHECK_SIGNOFF=$(SIGNOFF_OUT)/sf_slice \
	  CHECK_SDC_DIR=tests/cases/clock_slew CHECK_REPORT=$(CHECKS)/clock_slew/negative.rpt)
	$(call expect_fail,$(CHECKS)/clock_slew/negative.log,^FAIL clock_slew sf_slice func slow: [0-9]* pins over)

# ============================================================================
# Utilization and SLVT share
# ============================================================================

# The top's run also counts the cluster, from the slice's counts.
check-level-figures:
	@rm -f $(CHECKS)/level_figures/sf_slice.counts
	$(call run_tcl,$(CHECKS)/level_figures/sf_slice.log,checks/level_figures.tcl,\
	  CHECK_LEVEL=sf_slice CHECK_SIGNOFF=$(SIGNOFF_OUT)/sf_slice CHECK_COUNTS=$(CHECKS)/level_figures/sf_slice.counts)
	$(call check_tcl,$(CHECKS)/level_figures/sf_top.log,checks/level_figures.tcl,\
	  CHECK_LEVEL=sf_top CHECK_SIGNOFF=$(SIGNOFF_OUT)/sf_top SLICE_VIEWS=$(SLICE_VIEWS) \
	  SLICE_COUNTS=$(CHECKS)/level_figures/sf_slice.counts)
	@test "$$(cat $(CHECKS)/level_figures/sf_slice.log.status)" -eq 0 && grep -q '^PASS' $(CHECKS)/level_figures/sf_slice.log

# The slice's final layout with every cell moved to its SLVT twin, and the
# top's own layout with eight such slices
check-level-figures-negative: $(SIGNOFF_OUT)/sf_slice/layout/final.def
	@mkdir -p $(CHECKS)/level_figures/negative/layout
	sed -f tests/cases/level_figures/all_slvt.sed $< > $(CHECKS)/level_figures/negative/layout/final.def
	$(call run_tcl,$(CHECKS)/level_figures/negative.log,checks/level_figures.tcl,\
	  CHECK_LEVEL=sf_slice CHECK_SIGNOFF=$(CHECKS)/level_figures/negative \
	  CHECK_COUNTS=$(CHECKS)/level_figures/negative/sf_slice.counts)
	$(call expect_fail,$(CHECKS)/level_figures/negative.log,^FAIL level_figures sf_slice: SLVT share over 35%)
	$(call run_tcl,$(CHECKS)/level_figures/negative_top.log,checks/level_figures.tcl,\
	  CHECK_LEVEL=sf_top CHECK_SIGNOFF=$(SIGNOFF_OUT)/sf_top SLICE_VIEWS=$(SLICE_VIEWS) \
	  SLICE_COUNTS=$(CHECKS)/level_figures/negative/sf_slice.counts)
	$(call expect_fail,$(CHECKS)/level_figures/negative_top.log,^FAIL level_figures sf_top: cluster SLVT share over 35%)

# ============================================================================
# Hold cells of the top
# ============================================================================

# Release 1.1 allows the top 2,500 hold cells, 500 of them on scan inputs.
HOLD_CELL_LEFS := $(CELL_LEFS) $(SLICE_VIEWS)/sf_slice.lef

check-hold-cells:
	@mkdir -p $(CHECKS)/hold_cells
	python3 checks/hold_cells.py $(SIGNOFF_OUT)/sf_top/layout/final.def 2500 500 $(HOLD_CELL_LEFS) \
	  > $(CHECKS)/hold_cells/final.log 2>&1; cat $(CHECKS)/hold_cells/final.log
	@grep -q '^PASS' $(CHECKS)/hold_cells/final.log

# The same layout against ceilings of one cell
check-hold-cells-negative:
	@mkdir -p $(CHECKS)/hold_cells
	-python3 checks/hold_cells.py $(SIGNOFF_OUT)/sf_top/layout/final.def 1 1 $(HOLD_CELL_LEFS) \
	  > $(CHECKS)/hold_cells/negative.log 2>&1
	$(call expect_fail,$(CHECKS)/hold_cells/negative.log,^FAIL hold_cells: [0-9]* hold cells (at most 1))

# ============================================================================
# Macro power and sweep-window power
# ============================================================================

# The duty is read from the macro clock activity of the slice's own
# sign-off run, over the window that its power check used.
check-macro-power:
	python3 checks/power_check.py macro --signoff $(SIGNOFF_OUT)/sf_slice \
	  --config signoff/sf_slice.toml --design designs/sf_slice.json

# Writes the adder derived from a sign-off run of the slice into its
# configuration. The duty depends on the RTL and the testbench alone, so a
# power run of the same sources serves (ADDER_RUN). The slice must then be
# signed off again, so that its figure includes the new adder.
ADDER_RUN ?= $(SIGNOFF_OUT)/sf_slice

macro-adder:
	python3 checks/power_check.py write-adder --signoff $(ADDER_RUN) \
	  --config signoff/sf_slice.toml --design designs/sf_slice.json

# A sign-off run of the slice, cut down to its macros, whose report counts
# them by their Liberty view alone, without the adder
check-macro-power-negative:
	@mkdir -p $(CHECKS)/power
	python3 checks/power_check.py macro --signoff tests/cases/macro_power \
	  --config signoff/sf_slice.toml --design designs/sf_slice.json > $(CHECKS)/power/macro_negative.log 2>&1 || true
	@cat $(CHECKS)/power/macro_negative.log
	$(call expect_fail,$(CHECKS)/power/macro_negative.log,^FAIL macro_power: [0-9.]* mW per macro)

# The slice's sweep comes from the slice's reset check on its final netlist,
# the top's from the power cycle on the final netlists.
$(CHECKS)/power/sweep_slice.vcd: $(CELL_MODELS) $(FINAL_SLICE_NETLIST)
	$(call check_sim,$(CHECKS)/power/sweep_slice,reset_slice_tb,-v $(CELL_MODELS) $(MACRO_MODEL) rtl/sf_pkg.sv \
	  $(FINAL_SLICE_NETLIST) $(RESET_SLICE_BENCH),+sweep_vcd=$@)

$(CHECKS)/power/sweep_top.vcd: check-power-cycle-final
	cp $(CHECKS)/power_cycle/final/sweep.vcd $@

$(CHECKS)/power/sweep_%.txt: $(CHECKS)/power/sweep_%.vcd
	env CHECK_LEVEL=$(if $(filter top,$*),sf_top,sf_slice) SWEEP_VCD=$< \
	  SWEEP_SCOPE=$(if $(filter top,$*),power_cycle_tb/dut,reset_slice_tb/dut) $(FLAT_ENV) \
	  MACRO_ADDER_MW=$$(python3 checks/power_check.py adder --config signoff/sf_slice.toml) CHECK_FIGURE=$@ \
	  $(CHECK_LAYOUT) checks/sweep_power.tcl > $(CHECKS)/power/sweep_$*.log 2>&1 \
	  || { grep -E '^FAIL' $(CHECKS)/power/sweep_$*.log || tail -5 $(CHECKS)/power/sweep_$*.log; exit 1; }
	@grep '^sweep_power' $(CHECKS)/power/sweep_$*.log

check-sweep-power: $(CHECKS)/power/sweep_slice.txt $(CHECKS)/power/sweep_top.txt
	python3 checks/power_check.py sweep --level sf_slice --report $(SIGNOFF_OUT)/sf_slice/report.json \
	  --sweep $(CHECKS)/power/sweep_slice.txt
	python3 checks/power_check.py sweep --level sf_top --report $(SIGNOFF_OUT)/sf_top/report.json \
	  --sweep $(CHECKS)/power/sweep_top.txt

# A workload figure below the sweep's
check-sweep-power-negative:
	@mkdir -p $(CHECKS)/power
	python3 checks/power_check.py sweep --level sf_slice --report tests/cases/sweep_power/report.json \
	  --sweep tests/cases/sweep_power/sweep.txt > $(CHECKS)/power/sweep_negative.log 2>&1 || true
	@cat $(CHECKS)/power/sweep_negative.log
	$(call expect_fail,$(CHECKS)/power/sweep_negative.log,^FAIL sweep_power sf_slice)

# ============================================================================
# Power intent
# ============================================================================

check-upf:
	$(call check_tcl,$(CHECKS)/upf/sf_slice.log,checks/upf_names.tcl,\
	  CHECK_LEVEL=sf_slice CHECK_UPF=upf/sf_slice.upf CHECK_SIGNOFF=$(SIGNOFF_OUT)/sf_slice)
	$(call check_tcl,$(CHECKS)/upf/sf_top.log,checks/upf_names.tcl,\
	  CHECK_LEVEL=sf_top CHECK_UPF=upf/sf_top.upf CHECK_SIGNOFF=$(SIGNOFF_OUT)/sf_top SLICE_VIEWS=$(SLICE_VIEWS))

# The top's power intent with the clamp enables named on a pin that the
# enable registers do not have
check-upf-negative:
	@mkdir -p $(CHECKS)/upf
	sed -f tests/cases/upf/wrong_pin.sed upf/sf_top.upf > $(CHECKS)/upf/wrong_pin.upf
	$(call run_tcl,$(CHECKS)/upf/negative.log,checks/upf_names.tcl,\
	  CHECK_LEVEL=sf_top CHECK_UPF=$(CHECKS)/upf/wrong_pin.upf CHECK_SIGNOFF=$(SIGNOFF_OUT)/sf_top SLICE_VIEWS=$(SLICE_VIEWS))
	$(call expect_fail,$(CHECKS)/upf/negative.log,^FAIL upf_names sf_top: [0-9]* faults, first: pin u_power_ctrl)
