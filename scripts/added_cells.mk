# Cells that the layout adds, and the modes that need its hold cells

ADDED_CELLS_BUILD ?= build/fcsa_chip_eco
ADDED_CELLS_NAME ?= $(notdir $(ADDED_CELLS_BUILD))
ADDED_CELLS_DEF ?= $(ADDED_CELLS_BUILD)/final/fcsa_chip.def
ADDED_CELLS_SETTINGS ?= flow/fcsa_chip/settings
ADDED_CELLS_DIR := build/added_cells/$(ADDED_CELLS_NAME)
ADDED_CELLS_TIMER := openroad -exit -no_init -threads 4
ADDED_CELLS_SCENES := func_slow func_fast shift_slow shift_fast

# Build that the layout's cells and stages come from
# A functional ECO has only its own ECO stage, on release 1.0's final layout,
# whose cells keep the names of release 1.0's synthesis. The ECO's own
# synthesized netlist numbers its gates anew, so its names mean other cells.
ADDED_CELLS_BASE ?= $(if $(wildcard $(ADDED_CELLS_BUILD)/place/fcsa_chip.def),$(ADDED_CELLS_BUILD),build/fcsa_chip)
ADDED_CELLS_SYNTH ?= $(ADDED_CELLS_BASE)/synth/fcsa_chip.v
ADDED_CELLS_STAGES ?= $(wildcard $(foreach stage,place cts route eco,$(ADDED_CELLS_BASE)/$(stage)/fcsa_chip.def) \
	$(ADDED_CELLS_BUILD)/eco/fcsa_chip.def)

# Sign-off run whose workload power is split by kind, if it timed this layout
ADDED_CELLS_SIGNOFF ?= build/signoff/$(ADDED_CELLS_NAME)
ADDED_CELLS_MARGIN = $(shell echo 'catch {source $(ADDED_CELLS_SETTINGS)/route.tcl}; puts $$eco_hold_margin' | tclsh)
ADDED_CELLS_ENV = FCSA_SETTINGS=$(ADDED_CELLS_SETTINGS) ADDED_CELLS_DEF=$(ADDED_CELLS_DEF) \
	ADDED_CELLS_SYNTH=$(ADDED_CELLS_SYNTH) ADDED_CELLS_OUT=$(ADDED_CELLS_DIR)

.PHONY: added-cells added-cells-fault
added-cells:
	@test -f $(ADDED_CELLS_DEF) || { echo "added-cells: no layout at $(ADDED_CELLS_DEF)"; exit 1; }
	@test -f $(ADDED_CELLS_SYNTH) || { echo "added-cells: no netlist at $(ADDED_CELLS_SYNTH)"; exit 1; }
	@mkdir -p $(ADDED_CELLS_DIR)
	@echo "added-cells: $(ADDED_CELLS_DEF) against $(ADDED_CELLS_SYNTH)"
	@$(ADDED_CELLS_ENV) $(ADDED_CELLS_TIMER) scripts/added_cells.tcl > $(ADDED_CELLS_DIR)/classify.log 2>&1; \
		status=$$?; grep '^added_cells: ' $(ADDED_CELLS_DIR)/classify.log; \
		if [ $$status -ne 0 ]; then tail -3 $(ADDED_CELLS_DIR)/classify.log; exit 1; fi
	@for scene in $(ADDED_CELLS_SCENES); do \
		echo "added-cells: timing the hold cells in $$scene"; \
		$(ADDED_CELLS_ENV) ADDED_CELLS_SCENE=$$scene $(ADDED_CELLS_TIMER) scripts/added_cells.tcl \
			> $(ADDED_CELLS_DIR)/$$scene.log 2>&1 || { tail -20 $(ADDED_CELLS_DIR)/$$scene.log; exit 1; }; \
		grep '^added_cells: .*\(worst\|written\)' $(ADDED_CELLS_DIR)/$$scene.log; \
	done
	@python3 scripts/added_cells.py --folder $(ADDED_CELLS_DIR) --def $(ADDED_CELLS_DEF) \
		$(foreach stage,$(ADDED_CELLS_STAGES),--stage $(stage)) --margin $(ADDED_CELLS_MARGIN) \
		--power $(ADDED_CELLS_SIGNOFF)/power/instances.tsv --power-report $(ADDED_CELLS_SIGNOFF)/report.json \
		--output $(ADDED_CELLS_DIR)/report.txt

# Bad case
# A spare gate of no known kind, and a gate named as in the netlist with
# another function, must both fail the split.
ADDED_CELLS_FAULT_DIR := build/added_cells/fault
added-cells-fault:
	@mkdir -p $(ADDED_CELLS_FAULT_DIR)
	@if ADDED_CELLS_DEF=tests/cases/added_cells/unknown_cell.def ADDED_CELLS_SYNTH=tests/cases/added_cells/synth.v \
		ADDED_CELLS_OUT=$(ADDED_CELLS_FAULT_DIR) $(ADDED_CELLS_TIMER) scripts/added_cells.tcl \
		> $(ADDED_CELLS_FAULT_DIR)/classify.log 2>&1; then \
		grep '^added_cells: ' $(ADDED_CELLS_FAULT_DIR)/classify.log; \
		echo "added-cells-fault: the split passed a layout with an unknown cell"; exit 1; fi
	@grep '^added_cells: ' $(ADDED_CELLS_FAULT_DIR)/classify.log | sed 's/^/    /'
	@for expected in "unclassified cell spare_gate_0 (sg13g2_nor2_1)" \
		"u_core/_002_ (sg13g2_nand2_1 in the netlist, sg13g2_xor2_1 in the layout)"; do \
		grep -qF "$$expected" $(ADDED_CELLS_FAULT_DIR)/classify.log \
			|| { echo "added-cells-fault: failed without '$$expected'"; exit 1; }; done
	@echo "added-cells-fault: the split failed on the unknown cell as expected"
