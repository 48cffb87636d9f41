# Release 2.0: compact derivative
#
# Release 1.1's function (the patched copy of the RTL) in a shorter die. The
# chip's own stage scripts build it, each run again with the derivative's
# build folder, settings and RTL, so that nothing here changes what releases
# 1.0 and 1.1 build.

COMPACT_BUILD := build/fcsa_chip_compact
COMPACT_SETTINGS := flow/fcsa_chip_compact/settings
COMPACT_FINAL_DEF := $(COMPACT_BUILD)/final/$(DESIGN).def
COMPACT_FINAL_GDS := $(COMPACT_BUILD)/final/$(DESIGN).gds
COMPACT_PLACED_DEF := $(COMPACT_BUILD)/place/$(DESIGN).def
COMPACT_CHECKS := $(COMPACT_BUILD)/checks
COMPACT_VARIABLES = BUILD=$(COMPACT_BUILD) SETTINGS=$(COMPACT_SETTINGS) RTL_FILES="$(ECO_RTL_FILES)" \
	PICTURE=doc/images/compact_placed.png ROUTED_PICTURE=doc/images/compact_routed.png \
	UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT) FLOORPLAN_STEPS=flow/fcsa_chip_compact/bank_regions.tcl \
	GRID_STEPS=flow/fcsa_chip_compact/pad_vias.tcl \
	SETTINGS_SOURCES="$(COMPACT_SETTINGS_SOURCES)"
COMPACT_SETTINGS_SOURCES := $(sort $(wildcard flow/fcsa_chip/settings/*.tcl)) flow/fcsa_chip_compact/port_timing.tcl \
	flow/fcsa_chip_eco/port_timing.tcl

# Utilization limit of the derivative's core
# The derivative starts at about 71%, and the clock trees and repair add about
# three points.
COMPACT_UTILIZATION_LIMIT := 0.76

# Stages and reports of the chip's flow, on the derivative
COMPACT_STAGES := synth floorplan grid place picture check-floorplan cts route eco final picture-routed \
	clock-report views equivalence
.PHONY: $(addprefix compact-,$(COMPACT_STAGES))
$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $(COMPACT_VARIABLES) $*

compact-views: compact-final
compact-equivalence compact-picture compact-check-floorplan: compact-place

# Floorplan check with a bad input
# The chip's own placed design, at 50% of its taller core, must fail the
# derivative's utilization range.
.PHONY: compact-check-floorplan-fault
compact-check-floorplan-fault: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(COMPACT_CHECKS)
	@if $(CHECK_FLOORPLAN) --def $(PLACED_DEF) --settings $(COMPACT_SETTINGS) \
		> $(COMPACT_CHECKS)/check_floorplan_fault.log 2>&1; then \
		sed 's/^/    /' $(COMPACT_CHECKS)/check_floorplan_fault.log; \
		echo "check_floorplan passed the chip's outline against the derivative's settings"; exit 1; fi
	@sed 's/^/    /' $(COMPACT_CHECKS)/check_floorplan_fault.log
	@while read -r expected; do grep -qF "$$expected" $(COMPACT_CHECKS)/check_floorplan_fault.log \
		|| { echo "missing failure: $$expected"; exit 1; }; done < tests/cases/compact/expected_failures.txt
	@echo "check_floorplan failed the chip's outline as expected"

# Early sign-off of the placed derivative
.PHONY: compact-early
compact-early: compact-place
	signoff run signoff/fcsa_chip_compact.toml --early $(COMPACT_PLACED_DEF) --out build/signoff/compact_early

# Own checks of the derivative's layout
# The chip's own targets, with the derivative's layout, check folder and
# documents. The four-state run is release 1.1's, since the RTL is the same.
COMPACT_CHECK_VARIABLES = $(COMPACT_VARIABLES) CHECKS_DIR=$(COMPACT_CHECKS) \
	CHECK_PLACED_DEF=$(COMPACT_FINAL_DEF) LANE_TABLE_DOC=doc/lane_table_2_0.rst \
	SCAN_NETLIST=$(COMPACT_BUILD)/final/$(DESIGN).v SCAN_CHAIN_REPORT=$(COMPACT_BUILD)/place/scan_chains.rpt \
	PIN_LIST_STEM=doc/pin_list_2_0 PIN_LIST_PLACED_DEF=$(COMPACT_PLACED_DEF)
COMPACT_CHECK_TARGETS := check-clocks check-crosstalk lane-table check-topmetal2 check-utilization \
	scan-flush pin-list check-pin-list
.PHONY: $(addprefix compact-,$(COMPACT_CHECK_TARGETS)) compact-checks
$(addprefix compact-,$(COMPACT_CHECK_TARGETS)): compact-%: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $(COMPACT_CHECK_VARIABLES) $*

# Every own check of release 2.0; each runs, and the target fails if any fails
compact-checks: compact-final
	@status=0; \
	for step in compact-check-floorplan compact-equivalence compact-check-clocks compact-check-crosstalk \
		compact-lane-table compact-check-topmetal2 compact-check-utilization compact-scan-flush \
		compact-check-pin-list eco-xcheck; do \
		echo "compact-checks: $$step"; \
		if $(MAKE) --no-print-directory $$step; then echo "compact-checks: passed: $$step"; \
		else echo "compact-checks: FAILED: $$step"; status=1; fi; \
	done; \
	exit $$status
