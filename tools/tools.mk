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
