# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

# ---------------------------------------------------------------- synthesis
# $(call synthesize,TOP,OUT_DIR,FILES,SDC,RESETS,BLOCKS,BLOCK_LIBS)
SYNTH_DONT_USE := DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_RESETS='$(5)' \
	SYNTH_BLACKBOX='$(6)' SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS) $(7)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	gatesyn --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(2)/synth.log || true
endef

# Reference of the RTL for equivalence, without the outputs that scan rewires.
# $(call reference,TOP,OUT_FILE,FILES,REMOVED_PORTS)
define reference
	gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(4),--remove-port $(port)) --findings $(2).found -o $(2) $(3) > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# ---------------------------------------------------------------- layout
# $(call layout,SCRIPT,LOG)
LAYOUT_HOOKS := tools/layout_hooks.tcl

define layout
	FLOW_HOOKS=$(LAYOUT_HOOKS) laypnr -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# ---------------------------------------------------------------- equivalence
# The placed netlist against the synthesized one, register by register, with
# scan held off and the scan output taken off both sides. Synthesis drops
# registers that are constant from reset on. With the five-entry request
# queues the placed netlist against the RTL ended INCONCLUSIVE after 827 s,
# and with the reset named it had not ended after 900 s. The synthesized
# netlist is proved against the RTL by sign-off's equivalence check.
# $(call prove_placed,WORK_DIR,TOP,SYNTHESIZED,BOXES,NETLIST,CLOCK,SCAN_OUT)
define prove_placed
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(4) $(1)/in/boxes
	sed -e 's/, $(7));/);/' -e '/^ *$(7),$$/d' -e 's/^ *output $(7);/ wire $(7);/' $(3) > $(1)/in/golden.v
	sed -e 's/, $(7));/);/' -e '/^ *$(7),$$/d' -e 's/^ *output $(7);/ wire $(7);/' $(5) > $(1)/in/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/boxes']" \
	  "  - ['in/netlist.v', 'in/boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "mode: strict" \
	  "registers: paired" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['$(6)']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.txt 2>&1; \
	  status=$$?; tail -3 run.txt; exit $$status
endef

# ---------------------------------------------------------------- simulation
# $(call simulate,FILE_LIST,TOP,SEED)
define simulate
	poppy sim -f $(1) --top $(2) --seed $(3)
endef

comma := ,
space := $(empty) $(empty)
