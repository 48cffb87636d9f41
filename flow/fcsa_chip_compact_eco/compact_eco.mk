# Release 2.2: functional ECO on release 2.1's layout
#
# Release 2.1's source (build/fcsa_chip_compact_lp/src) with the patches of
# eco/reset/rtl and eco/reset/tb, applied in name order to a copy in
# build/fcsa_chip_compact_eco/src. Release 2.1's RTL, scripts and database stay
# as they are, so that make rebuilds it; the ECO stage starts from its final
# database.

CECO_BUILD := build/fcsa_chip_compact_eco
CECO_SOURCE := $(CECO_BUILD)/src
CECO_RTL_PATCHES := $(sort $(wildcard eco/reset/rtl/*.patch))
CECO_TB_PATCHES := $(sort $(wildcard eco/reset/tb/*.patch))
CECO_DESIGN := $(CECO_SOURCE)/design.json
CECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CECO_DESIGN)"))["files"]))')

# Patched copy of release 2.1's source
$(CECO_BUILD)/source.sha256: $(LP_DESIGN) FORCE
	$(call write_stamp,$(LP_DESIGN) $(LP_RTL_FILES) $(sort $(wildcard $(LP_SOURCE)/tb/*)) \
		$(CECO_RTL_PATCHES) $(CECO_TB_PATCHES) scripts/eco_design.py)

$(CECO_DESIGN): $(CECO_BUILD)/source.sha256
	@rm -rf $(CECO_SOURCE)
	@mkdir -p $(CECO_SOURCE)
	@cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(CECO_SOURCE)/
	@for patch in $(CECO_RTL_PATCHES) $(CECO_TB_PATCHES); do \
		echo "compact-eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(CECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py --source design.json --prefix $(CECO_SOURCE) --output $@

.PHONY: ceco-source
ceco-source: $(CECO_DESIGN)

# Patched bench on release 2.2's RTL, every run
CECO_BENCH_BUILD := build/ceco_bench
.PHONY: ceco-bench ceco-bench-fault
ceco-bench: $(CECO_DESIGN)
	@BENCH_ALL_RTL=1 BENCH_BUILD=$(CURDIR)/$(CECO_BENCH_BUILD)/ceco $(CECO_SOURCE)/tb/run_bench.sh all

# Bad case: the patched bench on release 2.1's RTL. The runs that hold the new
# sweeps must fail with exactly the lines in $(CECO_FAULT_LINES), and every
# other run must pass.
CECO_FAULT_BUILD := $(CECO_BENCH_BUILD)/fault
CECO_FAULT_RUNS := reset_min
CECO_FAULT_LINES := eco/reset/bench_fault_lines.txt
ceco-bench-fault: $(CECO_DESIGN)
	@rm -rf $(CECO_FAULT_BUILD)
	@mkdir -p $(CECO_FAULT_BUILD)/src
	@cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(CECO_FAULT_BUILD)/src/
	@for patch in $(CECO_TB_PATCHES); do \
		echo "compact-eco: applying $$patch to a copy of release 2.1's RTL and bench"; \
		patch -s -p1 --no-backup-if-mismatch -d $(CECO_FAULT_BUILD)/src < $$patch || exit 1; \
	done
	@BENCH_ALL_RTL=1 BENCH_BUILD=$(CURDIR)/$(CECO_FAULT_BUILD) $(CECO_FAULT_BUILD)/src/tb/run_bench.sh all \
		> $(CECO_FAULT_BUILD)/runs.log 2>&1 || true
	@sed 's/^/    /' $(CECO_FAULT_BUILD)/runs.log
	@grep -q '^all runs took' $(CECO_FAULT_BUILD)/runs.log \
		|| { echo "the bench did not run"; echo "0 passed, 1 failed"; exit 1; }
	@failed=$$(awk '$$2 == "FAIL" {print $$1}' $(CECO_FAULT_BUILD)/runs.log | xargs); \
		if [ "$$failed" != "$(CECO_FAULT_RUNS)" ]; then \
			echo "failed runs: $${failed:-none}, expected $(CECO_FAULT_RUNS)"; echo "0 passed, 1 failed"; exit 1; fi
	@for run in $(CECO_FAULT_RUNS); do \
		grep ' ERROR ' $(CECO_FAULT_BUILD)/$$run.log | sed -E "s/^\[[0-9.]+\] /$$run: /"; \
	done > $(CECO_FAULT_BUILD)/fault_lines.txt
	@echo "failing lines on release 2.1's RTL:"
	@sed 's/^/    /' $(CECO_FAULT_BUILD)/fault_lines.txt
	@grep -v '^#' $(CECO_FAULT_LINES) | diff -u - $(CECO_FAULT_BUILD)/fault_lines.txt \
		|| { echo "the failing lines differ from $(CECO_FAULT_LINES)"; echo "0 passed, 1 failed"; exit 1; }
	@echo "$(CECO_FAULT_RUNS) failed on release 2.1's RTL with the expected lines"
	@echo "1 passed, 0 failed"

# Synthesis of the patched RTL
CECO_NETLIST := $(CECO_BUILD)/synth/$(DESIGN).v

$(CECO_BUILD)/synth/inputs.sha256: $(CECO_DESIGN) FORCE
	$(call write_stamp,$(CECO_DESIGN) $(CECO_RTL_FILES) $(SDC) tools/synth.tcl flow/fcsa_chip/setup.tcl)

$(CECO_NETLIST): $(CECO_BUILD)/synth/inputs.sha256
	@echo "compact-eco synthesis: $(words $(CECO_RTL_FILES)) patched RTL files against $(SDC)"
	@rm -rf $(CECO_BUILD)/synth/stages
	@$(SYNTHESIS_TOOL) tools/synth.tcl $(CECO_BUILD)/synth $(SDC) $(CECO_RTL_FILES) \
		> $(CECO_BUILD)/synth/synth.log 2>&1 || { tail -25 $(CECO_BUILD)/synth/synth.log; exit 1; }
	@cat $(CECO_BUILD)/synth/reports/cells_by_unit.rpt

# Netlist patch against release 2.1's final netlist
CECO_PATCH := $(CECO_BUILD)/patch/patch.tcl

$(CECO_BUILD)/patch/inputs.sha256: $(CECO_NETLIST) lp-final FORCE
	$(call write_stamp,$(CECO_NETLIST) $(LP_BUILD)/final/$(DESIGN).v scripts/eco_patch.py)

$(CECO_PATCH): $(CECO_BUILD)/patch/inputs.sha256
	@python3 scripts/eco_patch.py --patched $(CECO_NETLIST) --layout $(LP_BUILD)/final/$(DESIGN).v $(ECO_HELD) \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --work $(CECO_BUILD)/patch/proofs \
		--output $@ --report $(CECO_BUILD)/patch/patch.rpt

# Layout ECO on release 2.1's final database, with release 2.1's settings
CECO_STAGE_SETTINGS := flow/fcsa_chip_compact_eco/settings.tcl
CECO_VARIABLES = FCSA_BUILD=$(CECO_BUILD) FCSA_RELEASE_BUILD=$(LP_BUILD) FCSA_SETTINGS=$(LP_SETTINGS) \
	FCSA_ECO_SETTINGS=$(CECO_STAGE_SETTINGS)

$(CECO_BUILD)/eco/inputs.sha256: $(CECO_PATCH) FORCE
	$(call write_stamp,$(CECO_PATCH) $(LP_BUILD)/final/$(DESIGN).odb $(SDC) constraints/shift.sdc $(SETUP) \
		flow/fcsa_chip_eco/functional_eco.tcl flow/fcsa_chip_eco/settings.tcl flow/fcsa_chip_eco/port_timing.tcl \
		flow/fcsa_chip/parasitics.tcl $(CECO_STAGE_SETTINGS) $(LP_SETTINGS_SOURCES) \
		$(sort $(wildcard $(LP_SETTINGS)/*.tcl)) $(LAYOUT_HOOKS))

$(CECO_BUILD)/eco/$(DESIGN).odb: $(CECO_BUILD)/eco/inputs.sha256
	@echo "compact-eco: patch the netlist, place and route the changes"
	@mkdir -p $(CECO_BUILD)/eco
	@$(CECO_VARIABLES) $(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip_eco/functional_eco.tcl \
		> $(CECO_BUILD)/eco/eco.log 2>&1 || { tail -25 $(CECO_BUILD)/eco/eco.log; exit 1; }
	@grep '^eco: [0-9]\|^eco: detailed\|^route:' $(CECO_BUILD)/eco/eco.log
	@cat $(CECO_BUILD)/eco/scenes.rpt

# Final database, DEF, netlist and GDS, by the chip's final stage
CECO_FINAL_GDS := $(CECO_BUILD)/final/$(DESIGN).gds
CECO_FINAL_DEF := $(CECO_BUILD)/final/$(DESIGN).def

$(CECO_BUILD)/final/inputs.sha256: $(CECO_BUILD)/eco/inputs.sha256 FORCE
	$(call write_stamp,$< $(SETUP) flow/fcsa_chip/finish.tcl flow/fcsa_chip/stream.py flow/fcsa_chip/fill.py \
		$(LP_SETTINGS)/route.tcl $(LP_SETTINGS)/finish.tcl)

$(CECO_FINAL_GDS): $(CECO_BUILD)/final/inputs.sha256 $(CECO_BUILD)/eco/$(DESIGN).odb
	@echo "compact-eco final: DEF, netlist, GDS with seal ring and fill"
	@mkdir -p $(CECO_BUILD)/final
	@$(CECO_VARIABLES) $(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip/finish.tcl \
		> $(CECO_BUILD)/final/final.log 2>&1 || { tail -25 $(CECO_BUILD)/final/final.log; exit 1; }
	@grep '^finish:\|^route:' $(CECO_BUILD)/final/final.log

# Hand-off views of release 2.2, one session a corner
CECO_VIEWS := $(CECO_BUILD)/views
.PHONY: ceco-views
ceco-views: $(CECO_FINAL_GDS)
	@mkdir -p $(CECO_VIEWS)
	@for corner in slow typical fast; do \
		$(CECO_VARIABLES) FCSA_CORNER=$$corner $(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip/views.tcl \
			> $(CECO_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(CECO_VIEWS)/views_$$corner.log; exit 1; }; \
		grep '^views:' $(CECO_VIEWS)/views_$$corner.log; \
	done
	@cp $(CECO_FINAL_GDS) $(CECO_VIEWS)/$(DESIGN).gds
	@cp $(CECO_BUILD)/final/$(DESIGN).v $(CECO_VIEWS)/$(DESIGN).v
	@for mode in func shift; do cp constraints/$$mode.sdc $(CECO_VIEWS)/$(DESIGN)_$$mode.sdc; done
	@ls $(CECO_VIEWS)

# Picture of the routed layout
CECO_PICTURE := doc/images/compact_eco_routed.png
.PHONY: ceco-picture-routed
ceco-picture-routed: $(CECO_FINAL_GDS) flow/fcsa_chip/routed_picture.tcl
	@mkdir -p $(dir $(CECO_PICTURE))
	FCSA_BUILD=$(CECO_BUILD) FCSA_PICTURE=$(CECO_PICTURE) QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
		-threads 8 flow/fcsa_chip/routed_picture.tcl > $(CECO_BUILD)/final/picture.log 2>&1 \
		|| { tail -20 $(CECO_BUILD)/final/picture.log; exit 1; }

.PHONY: ceco-synth ceco-patch ceco-eco ceco-final
ceco-synth: $(CECO_NETLIST)
ceco-patch: $(CECO_PATCH)
ceco-eco: $(CECO_BUILD)/eco/$(DESIGN).odb
ceco-final: $(CECO_FINAL_GDS)

# Own checks of release 2.2
# The chip's check scripts on the ECO's layout and patched RTL, called
# directly so that no stage of the chip's flow is rebuilt into the ECO's
# build folder.
CECO_CHECKS := $(CECO_BUILD)/checks
CECO_HELD := $(ECO_HELD)
.PHONY: ceco-frozen-list ceco-netlist-check ceco-netlist-check-fault ceco-check-clocks ceco-lane-table \
	ceco-check-topmetal2 ceco-check-utilization ceco-scan-flush ceco-check-pin-list ceco-xcheck ceco-checks

# Removed cells against the frozen table
ceco-frozen-list: $(CECO_BUILD)/eco/$(DESIGN).odb
	python3 scripts/eco_frozen_list.py --report $(CECO_BUILD)/eco/patch_cells.rpt \
		--config signoff/fcsa_chip_compact_eco.toml

# Register-by-register proof of the ECO's netlist against the patched RTL's
# Its bad case is release 2.1's own final netlist, which must differ.
ceco-netlist-check: $(CECO_FINAL_GDS)
	python3 scripts/eco_patch.py --check --patched $(CECO_NETLIST) --layout $(CECO_BUILD)/final/$(DESIGN).v \
		$(CECO_HELD) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --work $(CECO_CHECKS)/proofs

ceco-netlist-check-fault: $(CECO_NETLIST)
	@mkdir -p $(CECO_CHECKS)
	@if python3 scripts/eco_patch.py --check --patched $(CECO_NETLIST) --layout $(LP_BUILD)/final/$(DESIGN).v \
		$(CECO_HELD) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --work $(CECO_CHECKS)/fault_proofs \
		> $(CECO_CHECKS)/netlist_check_fault.log 2>&1; then \
		tail -3 $(CECO_CHECKS)/netlist_check_fault.log; echo "the netlist check passed release 2.1's netlist"; exit 1; fi
	@grep 'differs from the patched netlist' $(CECO_CHECKS)/netlist_check_fault.log
	@grep 'FAILED' $(CECO_CHECKS)/netlist_check_fault.log
	@echo "the netlist check failed release 2.1's netlist as expected"

# Clock trees in both modes at both corners
ceco-check-clocks: $(CECO_FINAL_GDS)
	@for mode in func shift; do for corner in slow fast; do \
		$(CECO_VARIABLES) FCSA_REPORT_STAGE=final FCSA_CORNER=$$corner FCSA_SDC=constraints/$$mode.sdc \
			$(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip/clock_report.tcl \
			> $(CECO_BUILD)/final/clock_report_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(CECO_BUILD)/final/clock_report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/check_clocks.py $(CECO_BUILD)/final/clocks

# Per-lane table, written to its own document
CECO_CHECK_VARIABLES = CHECKS_DIR=$(CECO_CHECKS) CHECK_LAYOUT_DEF=$(CECO_FINAL_DEF) \
	CHECK_LAYOUT_GDS=$(CECO_FINAL_GDS) CHECK_PLACED_DEF=$(CECO_FINAL_DEF) LANE_TABLE_DOC=doc/lane_table_2_2.rst \
	UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT) PIN_LIST_STEM=doc/pin_list_2_0
ceco-lane-table ceco-check-topmetal2 ceco-check-utilization: ceco-%: $(CECO_FINAL_GDS)
	@$(MAKE) --no-print-directory $(CECO_CHECK_VARIABLES) $*

# Recovery and removal at the emulator domain's reset synchronizer
# Its bad case is release 2.1's layout, where no path runs from the
# CORE_RESET bit to the synchronizer.
.PHONY: ceco-reset-paths ceco-reset-paths-fault
ceco-reset-paths: ceco-lane-table
	@status=0; for mode in func shift; do for corner in slow fast; do \
		RESET_MODE=$$mode RESET_CORNER=$$corner RESET_DEF=$(CECO_FINAL_DEF) \
			RESET_SPEF=$(CECO_CHECKS)/lane_table/$$corner.spef $(TIMER) scripts/reset_paths.tcl \
			> $(CECO_CHECKS)/reset_paths_$${mode}_$$corner.log 2>&1 || status=1; \
		grep '^reset_paths: ' $(CECO_CHECKS)/reset_paths_$${mode}_$$corner.log; \
	done; done; exit $$status

ceco-reset-paths-fault: ceco-lane-table
	@if RESET_MODE=func RESET_CORNER=slow RESET_DEF=$(LP_FINAL_DEF) RESET_SPEF=$(CECO_CHECKS)/lane_table/slow.spef \
		$(TIMER) scripts/reset_paths.tcl > $(CECO_CHECKS)/reset_paths_fault.log 2>&1; then \
		grep '^reset_paths: ' $(CECO_CHECKS)/reset_paths_fault.log; \
		echo "ceco-reset-paths-fault: release 2.1's layout passed"; exit 1; fi
	@grep '^reset_paths: ' $(CECO_CHECKS)/reset_paths_fault.log
	@grep -q 'FAIL: func slow: no timed path from the CORE_RESET bit' $(CECO_CHECKS)/reset_paths_fault.log \
		|| { echo "ceco-reset-paths-fault: failed without the expected line"; exit 1; }
	@echo "ceco-reset-paths-fault: release 2.1's layout failed as expected"

# Pads against release 2.0's pin list, which releases 2.1 and 2.2 keep
ceco-check-pin-list: $(CECO_FINAL_GDS)
	@$(MAKE) --no-print-directory $(CECO_CHECK_VARIABLES) PIN_LIST_PLACED_DEF=$(CECO_FINAL_DEF) check-pin-list

# Scan chains of the routed ECO, which keeps release 2.1's chains
ceco-scan-flush: $(CECO_FINAL_GDS)
	@tests/scan/run_flush.sh $(CECO_BUILD)/final/$(DESIGN).v $(LP_BUILD)/place/scan_chains.rpt ceco_final

# Unknown outputs after reset on the patched RTL
ceco-xcheck:
	@mkdir -p $(CECO_CHECKS)
	@cat $(ECO_RTL_PATCHES) $(LP_RTL_PATCHES) $(CECO_RTL_PATCHES) > $(CECO_CHECKS)/rtl.patch
	@tests/xcheck/file_list.sh ceco --patch $(CECO_CHECKS)/rtl.patch
	@$(XCHECK_SIM) build/xcheck/ceco/files.f ceco

# Every own check of release 2.2; each runs, and the target fails if any fails
ceco-checks: $(CECO_FINAL_GDS)
	@status=0; \
	for step in ceco-bench ceco-bench-fault ceco-frozen-list ceco-netlist-check ceco-netlist-check-fault ceco-equivalence \
		ceco-equivalence-2-1 ceco-equivalence-2-1-fault ceco-check-clocks ceco-crosstalk ceco-lane-table \
		ceco-reset-paths ceco-reset-paths-fault ceco-check-topmetal2 ceco-check-utilization ceco-scan-flush ceco-check-pin-list ceco-xcheck; do \
		echo "ceco-checks: $$step"; \
		if $(MAKE) --no-print-directory $$step; then echo "ceco-checks: passed: $$step"; \
		else echo "ceco-checks: FAILED: $$step"; status=1; fi; \
	done; \
	exit $$status

# Equivalence and crosstalk of the ECO's layout
include tools/compact_eco.mk
