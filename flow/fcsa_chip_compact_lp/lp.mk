# Release 2.1: low-power compact derivative
#
# Release 2.0's source (release 1.1's patched copy) with the clock gating
# patches of eco/power, applied in name order to a copy in
# build/fcsa_chip_compact_lp/src. The chip's own stage scripts build it from
# synthesis with the release's build folder and settings, so nothing here
# changes what releases 1.0, 1.1, 1.2 and 2.0 build.

LP_BUILD := build/fcsa_chip_compact_lp
LP_SOURCE := $(LP_BUILD)/src
LP_RTL_PATCHES := $(sort $(wildcard eco/power/*.patch))
LP_DESIGN := $(LP_SOURCE)/design.json
LP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_SETTINGS := flow/fcsa_chip_compact_lp/settings
LP_FINAL_DEF := $(LP_BUILD)/final/$(DESIGN).def
LP_FINAL_GDS := $(LP_BUILD)/final/$(DESIGN).gds
LP_PLACED_DEF := $(LP_BUILD)/place/$(DESIGN).def
LP_CHECKS := $(LP_BUILD)/checks

# Patched copy of release 2.0's source
$(LP_BUILD)/source.sha256: $(ECO_DESIGN) FORCE
	$(call write_stamp,$(ECO_DESIGN) $(ECO_RTL_FILES) $(sort $(wildcard $(ECO_SOURCE)/tb/*)) \
		$(LP_RTL_PATCHES) scripts/eco_design.py)

$(LP_DESIGN): $(LP_BUILD)/source.sha256
	@rm -rf $(LP_SOURCE)
	@mkdir -p $(LP_SOURCE)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(LP_SOURCE)/
	@for patch in $(LP_RTL_PATCHES); do \
		echo "lp: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py --source design.json --prefix $(LP_SOURCE) --output $@

.PHONY: lp-source
lp-source: $(LP_DESIGN)

# Stages and reports of the chip's flow, on release 2.1
LP_SETTINGS_SOURCES := $(sort $(wildcard flow/fcsa_chip/settings/*.tcl)) \
	$(sort $(wildcard flow/fcsa_chip_compact/settings/*.tcl)) flow/fcsa_chip_compact/port_timing.tcl \
	flow/fcsa_chip_eco/port_timing.tcl
# The layout runs on eight threads, at which its stages repeat exactly.
LP_VARIABLES = BUILD=$(LP_BUILD) SETTINGS=$(LP_SETTINGS) RTL_FILES="$(LP_RTL_FILES)" LAYOUT_THREADS=8 \
	PICTURE=doc/images/compact_lp_placed.png ROUTED_PICTURE=doc/images/compact_lp_routed.png \
	UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT) FLOORPLAN_STEPS=flow/fcsa_chip_compact/bank_regions.tcl \
	GRID_STEPS=flow/fcsa_chip_compact/pad_vias.tcl ECO_STEPS=flow/fcsa_chip_compact_lp/macro_outputs.tcl \
	SETTINGS_SOURCES="$(LP_SETTINGS_SOURCES)"
LP_STAGES := synth floorplan grid place picture check-floorplan cts route eco final picture-routed \
	clock-report views equivalence check-synth-equivalence
.PHONY: $(addprefix lp-,$(LP_STAGES))
$(addprefix lp-,$(LP_STAGES)): lp-%: $(LP_DESIGN)
	@$(MAKE) --no-print-directory $(LP_VARIABLES) $*

lp-views: lp-final
lp-equivalence lp-picture lp-check-floorplan: lp-place

# Early sign-off of the placed release
.PHONY: lp-early
lp-early: lp-place
	signoff run signoff/fcsa_chip_compact_lp.toml --early $(LP_PLACED_DEF) --out build/signoff/compact_lp_early

# Own checks of release 2.1's layout
# The pads are checked against release 2.0's pin list, which release 2.1 keeps.
LP_CHECK_VARIABLES = $(LP_VARIABLES) CHECKS_DIR=$(LP_CHECKS) \
	CHECK_PLACED_DEF=$(LP_FINAL_DEF) LANE_TABLE_DOC=doc/lane_table_2_1.rst \
	SCAN_NETLIST=$(LP_BUILD)/final/$(DESIGN).v SCAN_CHAIN_REPORT=$(LP_BUILD)/place/scan_chains.rpt \
	PIN_LIST_STEM=doc/pin_list_2_0 PIN_LIST_PLACED_DEF=$(LP_PLACED_DEF)
LP_CHECK_TARGETS := check-clocks check-crosstalk lane-table check-topmetal2 check-utilization \
	scan-flush check-pin-list
.PHONY: $(addprefix lp-,$(LP_CHECK_TARGETS)) lp-xcheck lp-checks
$(addprefix lp-,$(LP_CHECK_TARGETS)): lp-%: $(LP_DESIGN)
	@$(MAKE) --no-print-directory $(LP_CHECK_VARIABLES) $*

# Unknown outputs after reset on release 2.1's RTL
lp-xcheck:
	@mkdir -p $(LP_CHECKS)
	@cat $(ECO_RTL_PATCHES) $(LP_RTL_PATCHES) > $(LP_CHECKS)/rtl.patch
	@tests/xcheck/file_list.sh lp --patch $(LP_CHECKS)/rtl.patch
	@$(XCHECK_SIM) build/xcheck/lp/files.f lp

# Every own check of release 2.1; each runs, and the target fails if any fails
lp-checks: lp-final
	@status=0; \
	for step in lp-check-floorplan lp-equivalence lp-check-clocks lp-check-crosstalk \
		lp-lane-table lp-check-topmetal2 lp-check-utilization lp-scan-flush \
		lp-check-pin-list lp-xcheck; do \
		echo "lp-checks: $$step"; \
		if $(MAKE) --no-print-directory $$step; then echo "lp-checks: passed: $$step"; \
		else echo "lp-checks: FAILED: $$step"; status=1; fi; \
	done; \
	exit $$status

# Release 2.1 against release 2.0's RTL
# The checks above compare release 2.1's netlists with its own RTL, which
# holds the new gates. Here its synthesized netlist is proved equal to release
# 2.0's RTL, which has none, with each gate read as the enable of its
# registers, so that a gate that stays shut in a cycle where release 2.0
# changes a register fails.
LP_REAL_BUILD = $(shell mkdir -p $(LP_BUILD) && readlink -f $(LP_BUILD))
LP_AGAINST_2_0 = GATED_REFERENCE=$(COMPACT_BUILD)/synth/reference.v GATED_STAGES=$(COMPACT_BUILD)/synth/stages \
	GATED_WALL=1800
LP_FAULT := $(LP_BUILD)/fault
LP_FAULT_PATCH := tests/cases/power/wrong_enable.patch

.PHONY: lp-equivalence-2-0 lp-equivalence-2-0-fault
lp-equivalence-2-0: lp-synth compact-synth
	@$(MAKE) --no-print-directory gated-equivalence $(LP_AGAINST_2_0) GATED_NETLIST=$(LP_BUILD)/synth/$(DESIGN).v \
		GATED_FOLDER=$(LP_REAL_BUILD)/equivalence/against_2_0

# Bad case: the gate of the register file's read data opens on writes, not
# on reads, so a register read over SPI returns a stale word
lp-equivalence-2-0-fault: lp-source compact-synth
	@rm -rf $(LP_FAULT)
	@mkdir -p $(LP_FAULT)
	@cp -r $(LP_SOURCE)/rtl $(LP_FAULT)/
	@patch -s -p1 --no-backup-if-mismatch -d $(LP_FAULT) < $(LP_FAULT_PATCH)
	@$(MAKE) --no-print-directory BUILD=$(LP_FAULT) RTL_FILES="$(patsubst $(LP_SOURCE)/%,$(LP_FAULT)/%,$(LP_RTL_FILES))" synth \
		> $(LP_FAULT)/synth.log 2>&1 || { tail -5 $(LP_FAULT)/synth.log; exit 1; }
	@$(MAKE) --no-print-directory gated-equivalence $(LP_AGAINST_2_0) GATED_NETLIST=$(LP_FAULT)/synth/$(DESIGN).v \
		GATED_FOLDER=$(LP_REAL_BUILD)/equivalence/fault GATED_EQUIVALENCE_EXIT=1 GATED_WALL=3600
	@echo "lp-equivalence-2-0-fault: the read data gate that opens on writes was found as expected"

# Bad case of the SRAM output buffers: the step with no round of buffering,
# on the routed ECO's database before the buffers, must stop on the output
# that is over its limit
LP_MACRO_FAULT := $(LP_BUILD)/macro_outputs_fault
.PHONY: lp-macro-outputs-fault
lp-macro-outputs-fault: lp-final
	@rm -rf $(LP_MACRO_FAULT)
	@mkdir -p $(LP_MACRO_FAULT)/eco
	@cp $(LP_BUILD)/eco/before_macro_outputs.odb $(LP_MACRO_FAULT)/eco/$(DESIGN).odb
	@if FCSA_BUILD=$(LP_MACRO_FAULT) FCSA_SETTINGS=$(LP_SETTINGS) FCSA_MACRO_OUTPUT_ROUNDS=0 \
		$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/fcsa_chip_compact_lp/macro_outputs.tcl \
		> $(LP_MACRO_FAULT)/macro_outputs.log 2>&1; then \
		echo "lp-macro-outputs-fault: the step passed unbuffered SRAM outputs"; exit 1; fi
	@grep '^eco:\|FLOW ERROR' $(LP_MACRO_FAULT)/macro_outputs.log
	@grep -q 'FLOW ERROR: .* SRAM outputs are over their capacitance limit after buffering' \
		$(LP_MACRO_FAULT)/macro_outputs.log || { echo "lp-macro-outputs-fault: stopped without the expected line"; exit 1; }
	@echo "lp-macro-outputs-fault: the unbuffered SRAM output was found as expected"
