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

# Equivalence of the placed netlist
# The pads are given their Liberty function as Verilog modules in both designs,
# so that scan_en and test_mode, held at 0, reach the core through their pads.
# The emulator outputs, which carry the chain ends only in test mode, are then
# compared as functional outputs.
PLACED_LOGIC := $(BUILD)/place/$(DESIGN)_logic.v
PLACED_EQUIVALENCE_FOLDER = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equivalence/place
FAULT_EQUIVALENCE_FOLDER = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equivalence/fault
PAD_LIB = $(filter %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
PLACED_JOB = python3 tools/eqcheck_job.py --reference $(BUILD)/synth/reference.v --stages $(BUILD)/synth/stages \
	--threads $(THREADS) --wall 1200 --pad-lib $(PAD_LIB) --constant scan_en=0 --constant test_mode=0 \
	$(foreach lib,$(SLOW_LIBS),--lib $(lib))

.PHONY: equivalence equivalence-fault
equivalence: $(BUILD)/place/$(DESIGN).odb
	@$(PLACED_JOB) --folder $(PLACED_EQUIVALENCE_FOLDER) --netlist $(PLACED_LOGIC)
	@cd $(PLACED_EQUIVALENCE_FOLDER) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
		|| { tail -5 run.log; echo "eqcheck: the placed netlist is not proven equal to the RTL"; exit 1; }
	@grep -m1 'Verdict' $(PLACED_EQUIVALENCE_FOLDER)/run.log

# Bad case of the placed netlist
# One gate swapped must end in exit 1, a difference found. Any other exit
# means that the check did not run to an answer, and fails this target too.
equivalence-fault: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/equivalence
	@python3 tests/cases/equivalence/swap_gate.py $(PLACED_LOGIC) $(BUILD)/equivalence/swapped_gate.v
	@$(PLACED_JOB) --folder $(FAULT_EQUIVALENCE_FOLDER) --netlist $(BUILD)/equivalence/swapped_gate.v
	@cd $(FAULT_EQUIVALENCE_FOLDER) && { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -m1 'Verdict' run.log; \
		if [ $$status -ne 1 ]; then echo "eqcheck: exit $$status on the swapped gate, not 1"; exit 1; fi; }
	@echo "eqcheck found the swapped gate as expected"

# Equivalence with the clock gates read as enables
# Proves a synthesized netlist equal to another release's RTL, through that
# release's reference and synthesis stages, with each clock gate of the
# netlist read as the enable of its registers, a reset's release at a clock
# edge taken as settled. GATED_EQUIVALENCE_EXIT is the
# exit that the check must end with: 0 (equal) or, for a bad case, 1 (a
# difference found); any other exit, an undecided proof among them, fails.
GATED_EQUIVALENCE_EXIT := 0

.PHONY: gated-equivalence
gated-equivalence:
	@test -f $(GATED_NETLIST) || { echo "gated-equivalence: no netlist at $(GATED_NETLIST)"; exit 1; }
	@python3 tools/eqcheck_job.py --folder $(GATED_FOLDER) --reference $(GATED_REFERENCE) --stages $(GATED_STAGES) \
		--netlist $(GATED_NETLIST) --threads $(THREADS) --wall $(GATED_WALL) --pad-lib $(PAD_LIB) \
		--constant scan_en=0 --constant test_mode=0 --clock-gates-as-enables --race-hold \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib))
	@cd $(GATED_FOLDER) && { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -m1 'Verdict' run.log || tail -5 run.log; \
		if [ $$status -ne $(GATED_EQUIVALENCE_EXIT) ]; then \
			echo "gated-equivalence: exit $$status, expected $(GATED_EQUIVALENCE_EXIT)"; exit 1; fi; }

# Layout tool hooks
# The layout scripts source tools/hooks/STEP.tcl, where one exists, for the
# layout tool's own commands; any other tool runs them without.
export FCSA_HOOKS := tools/hooks
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)

# Crosstalk report of the final layout
# laypnr times every endpoint twice, with neighbours still and with their
# coupling (tools/crosstalk.tcl), in both modes at both corners. The summary
# fails on any endpoint that coupling takes below zero.
CROSSTALK_SCENES := func_slow func_fast shift_slow shift_fast
.PHONY: check-crosstalk
check-crosstalk: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(BUILD)/crosstalk
	@for scene in $(CROSSTALK_SCENES); do \
		mode=$${scene%_*}; corner=$${scene#*_}; \
		FCSA_CORNER=$$corner FCSA_SDC=constraints/$$mode.sdc $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) \
			-exit tools/crosstalk.tcl > $(BUILD)/crosstalk/$$scene.log 2>&1 \
			|| { tail -20 $(BUILD)/crosstalk/$$scene.log; exit 1; }; \
		grep '^crosstalk:\|^worst' $(BUILD)/crosstalk/$$scene.log; \
	done
	@python3 scripts/crosstalk_summary.py --folder $(BUILD)/crosstalk --scenes $(CROSSTALK_SCENES) \
		--output $(BUILD)/crosstalk/summary.rpt
