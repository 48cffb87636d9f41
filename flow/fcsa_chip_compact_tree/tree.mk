# Release 2.3: the compact part laid out again with planned ref_clk leaves
#
# Release 2.2's RTL (build/fcsa_chip_compact_eco/src: release 2.0's source
# with the patches of releases 1.1, 2.1 and 2.2), synthesized again and laid
# out from synthesis by the chip's stage scripts in release 2.3's own build
# folder and settings. The settings are release 2.1's, and the clock settings
# add the planned leaves of flow/fcsa_chip_compact_tree/leaves.tcl. Nothing
# here changes what releases 1.0 to 2.2 build.

TREE_BUILD := build/fcsa_chip_compact_tree
TREE_SETTINGS := flow/fcsa_chip_compact_tree/settings
TREE_FINAL_DEF := $(TREE_BUILD)/final/$(DESIGN).def
TREE_FINAL_GDS := $(TREE_BUILD)/final/$(DESIGN).gds
TREE_PLACED_DEF := $(TREE_BUILD)/place/$(DESIGN).def
TREE_CHECKS := $(TREE_BUILD)/checks
TREE_LEAVES := flow/fcsa_chip_compact_tree/leaves.tcl flow/fcsa_chip_compact_tree/scan_enable.tcl

TREE_SETTINGS_SOURCES := $(LP_SETTINGS_SOURCES) $(sort $(wildcard $(LP_SETTINGS)/*.tcl)) $(TREE_LEAVES)
# The layout runs on eight threads, at which its stages repeat exactly.
TREE_LAYOUT = SETTINGS=$(TREE_SETTINGS) LAYOUT_THREADS=8 UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT) \
	FLOORPLAN_STEPS=flow/fcsa_chip_compact/bank_regions.tcl GRID_STEPS=flow/fcsa_chip_compact/pad_vias.tcl \
	ECO_STEPS=flow/fcsa_chip_compact_lp/macro_outputs.tcl PLACE_STEPS="flow/fcsa_chip_compact_tree/place_steps.tcl flow/fcsa_chip_compact_tree/scan_enable.tcl" \
	CLOCK_STEPS="$(TREE_LEAVES)" \
	SETTINGS_SOURCES="$(TREE_SETTINGS_SOURCES)"
TREE_VARIABLES = BUILD=$(TREE_BUILD) RTL_FILES="$(CECO_RTL_FILES)" $(TREE_LAYOUT) \
	PICTURE=doc/images/compact_tree_placed.png ROUTED_PICTURE=doc/images/compact_tree_routed.png
TREE_STAGES := synth floorplan grid place picture check-floorplan cts route eco final picture-routed \
	clock-report views equivalence check-synth-equivalence
.PHONY: $(addprefix tree-,$(TREE_STAGES))
$(addprefix tree-,$(TREE_STAGES)): tree-%: $(CECO_DESIGN)
	@$(MAKE) --no-print-directory $(TREE_VARIABLES) $*

tree-views: tree-final
tree-equivalence tree-picture tree-check-floorplan: tree-place

# Early sign-off of the placed release
.PHONY: tree-early
tree-early: tree-place
	signoff run signoff/fcsa_chip_compact_tree.toml --early $(TREE_PLACED_DEF) --out build/signoff/compact_tree_early

# Leaf grid from release 2.2's placement
# Release 2.2 is an ECO on release 2.1's layout and keeps its placement, so
# the sinks are read from release 2.1's placed database. The edges it prints
# are those of the clock settings' leaf_region_edges.
.PHONY: tree-leaf-grid
tree-leaf-grid: lp-place
	@mkdir -p $(TREE_BUILD)/grid_plan
	@FCSA_SETTINGS=$(LP_SETTINGS) FCSA_SINK_DB=$(LP_BUILD)/place/$(DESIGN).odb \
		FCSA_SINK_LIST=$(TREE_BUILD)/grid_plan/sinks.txt $(LAYOUT_TOOL) -threads 8 -exit \
		flow/fcsa_chip_compact_tree/sink_list.tcl > $(TREE_BUILD)/grid_plan/sink_list.log 2>&1 \
		|| { tail -20 $(TREE_BUILD)/grid_plan/sink_list.log; exit 1; }
	python3 scripts/leaf_grid.py $(TREE_BUILD)/grid_plan/sinks.txt --settings $(TREE_SETTINGS)/clock.tcl

# Report of the planned leaves, both modes at both corners
# REPORT_STAGE=cts reads the tree stage with estimated wires.
TREE_REPORT_STAGE := final
TREE_LEAF_REPORT = $(TREE_BUILD)/$(TREE_REPORT_STAGE)/leaves
.PHONY: tree-leaf-report tree-check-leaves tree-check-leaves-fault
tree-leaf-report:
	@for mode in func shift; do for corner in slow fast; do \
		FCSA_BUILD=$(TREE_BUILD) FCSA_SETTINGS=$(TREE_SETTINGS) FCSA_REPORT_STAGE=$(TREE_REPORT_STAGE) \
			FCSA_CORNER=$$corner FCSA_SDC=constraints/$$mode.sdc \
			$(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip_compact_tree/leaf_report.tcl \
			> $(TREE_BUILD)/$(TREE_REPORT_STAGE)/leaf_report_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(TREE_BUILD)/$(TREE_REPORT_STAGE)/leaf_report_$${mode}_$$corner.log; exit 1; }; \
		grep '^summary:' $(TREE_LEAF_REPORT)/$${mode}_$$corner.rpt; \
	done; done

tree-check-leaves: tree-leaf-report
	python3 scripts/check_leaves.py $(TREE_LEAF_REPORT)

# Bad case: a report whose spread and divider are over their goals
tree-check-leaves-fault:
	@mkdir -p $(TREE_BUILD)
	@if python3 scripts/check_leaves.py tests/cases/leaves > $(TREE_BUILD)/check_leaves_fault.log 2>&1; then \
		cat $(TREE_BUILD)/check_leaves_fault.log; echo "check_leaves passed a bad leaf report"; exit 1; fi
	@grep -q "FAIL shift slow ref_clk_spread 0.612 over 0.55" $(TREE_BUILD)/check_leaves_fault.log \
		&& grep -q "FAIL shift slow divider_from_register_mean 1.114 over 1.0" $(TREE_BUILD)/check_leaves_fault.log \
		|| { cat $(TREE_BUILD)/check_leaves_fault.log; echo "check_leaves failed without the expected lines"; exit 1; }
	@echo "check_leaves failed the bad leaf report as expected"

# Robustness trial: release 2.3's clock script and settings, unchanged, on
# release 2.0's netlist, which has none of release 2.1's clock gates, through
# detailed routing and extraction. A trial, not a release: it is laid out in a
# folder of its own and judged by the leaf report at the routed stage.
TRIAL_BUILD := build/fcsa_chip_compact_tree_trial
TRIAL_VARIABLES = BUILD=$(TRIAL_BUILD) RTL_FILES="$(ECO_RTL_FILES)" $(TREE_LAYOUT) \
	PICTURE=$(TRIAL_BUILD)/placed.png ROUTED_PICTURE=$(TRIAL_BUILD)/routed.png
.PHONY: tree-trial-route tree-trial-leaf-report tree-trial-check
tree-trial-route: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $(TRIAL_VARIABLES) route

tree-trial-leaf-report: tree-trial-route
	@$(MAKE) --no-print-directory TREE_BUILD=$(TRIAL_BUILD) TREE_REPORT_STAGE=route tree-leaf-report

# The trial's extracted spreads must meet the goal in both modes and agree
# with release 2.3's within 0.1 ns
tree-trial-check: tree-trial-leaf-report
	python3 scripts/check_leaves.py $(TRIAL_BUILD)/route/leaves --compare $(TREE_BUILD)/final/leaves --within 0.1

# Bad case of the leaf grid: cut for 150 register clock pins a strip, the
# same placement gives other edges than the settings', which must fail
.PHONY: tree-leaf-grid-fault
tree-leaf-grid-fault: tree-leaf-grid
	@if python3 scripts/leaf_grid.py $(TREE_BUILD)/grid_plan/sinks.txt --target 150 \
		--settings $(TREE_SETTINGS)/clock.tcl > $(TREE_BUILD)/grid_plan/fault.log 2>&1; then \
		cat $(TREE_BUILD)/grid_plan/fault.log; echo "leaf grid: other edges passed"; exit 1; fi
	@grep -q "leaf grid: FAIL the edges differ" $(TREE_BUILD)/grid_plan/fault.log \
		|| { cat $(TREE_BUILD)/grid_plan/fault.log; echo "leaf grid: failed without the expected line"; exit 1; }
	@echo "leaf grid: other edges failed as expected"

# Picture of the leaf regions: each region's clock pins in its colour, the
# strips, the region drivers (black) and the distribution's buffers (gold)
TREE_LEAF_PICTURE := doc/images/compact_tree_leaves.png
TREE_PICTURE_NOTE ?= release 2.3 leaf regions, from $(TREE_BUILD)/final
.PHONY: tree-leaf-picture
tree-leaf-picture:
	@FCSA_BUILD=$(TREE_BUILD) FCSA_SETTINGS=$(TREE_SETTINGS) FCSA_PICTURE_DATA=$(TREE_BUILD)/final/leaf_picture.txt \
		$(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip_compact_tree/leaf_picture_data.tcl \
		> $(TREE_BUILD)/final/leaf_picture.log 2>&1 || { tail -20 $(TREE_BUILD)/final/leaf_picture.log; exit 1; }
	@$(PYTHON_EXE) scripts/leaf_picture.py $(TREE_BUILD)/final/leaf_picture.txt --output $(TREE_LEAF_PICTURE) \
		--note "$(TREE_PICTURE_NOTE)"
