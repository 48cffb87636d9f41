# Tools of the flow

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# Run a layout script, keeping its log
# $(1) script, $(2) log file
run_layout = $(LAYOUT_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -25 $(2); exit 1; }

# Synthesis
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	@echo "synthesis: $(words $(RTL_FILES)) RTL files against $(SDC)"
	@rm -rf $(BUILD)/synth/stages
	@$(SYNTHESIS_TOOL) tools/synth.tcl $(BUILD)/synth $(SDC) $(RTL_FILES) \
		> $(BUILD)/synth/synth.log 2>&1 || { tail -25 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/synth/synth.log || true
	@cat $(BUILD)/synth/reports/cells_by_unit.rpt

# Equivalence of the synthesized netlist
# Several clocks and crossings, so glitches on clocks and resets are left
# unchecked (control_rule off); the run starts from a reset on rst_n.
EQUIVALENCE_FOLDER = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equivalence/synth
SLOW_LIBS = $(shell echo 'source flow/fcsa_chip/setup.tcl; puts [join $$slow_libs]' | tclsh)

.PHONY: check-synth-equivalence
check-synth-equivalence: $(SYNTH_NETLIST)
	@python3 tools/eqcheck_job.py --folder $(EQUIVALENCE_FOLDER) --reference $(BUILD)/synth/reference.v \
		--netlist $(SYNTH_NETLIST) --stages $(BUILD)/synth/stages --threads $(THREADS) \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib))
	@cd $(EQUIVALENCE_FOLDER) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
		|| { tail -5 run.log; echo "eqcheck: the synthesized netlist is not proven equal to the RTL"; exit 1; }
	@grep -m1 'Verdict' $(EQUIVALENCE_FOLDER)/run.log

# Layout tool hooks
# The layout scripts source tools/hooks/STEP.tcl, where one exists, for the
# layout tool's own commands; any other tool runs them without.
export FCSA_HOOKS := tools/hooks
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)
