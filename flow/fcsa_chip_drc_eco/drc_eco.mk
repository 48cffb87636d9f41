# Release 1.3: functional ECO on release 1.2's layout
#
# Release 1.2's source, which is release 1.1's (build/fcsa_chip_eco/src), with
# the patches of eco/reset/rtl and eco/reset/tb that release 2.2 applies to
# release 2.1's, in name order, in a copy in build/fcsa_chip_drc_eco/src.
# Release 1.2's RTL, scripts and database stay as they are, so that make
# rebuilds it; the ECO stage starts from its final database.

DECO_BUILD := build/fcsa_chip_drc_eco
DECO_SOURCE := $(DECO_BUILD)/src
DECO_DESIGN := $(DECO_SOURCE)/design.json
DECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DECO_DESIGN)"))["files"]))')

# Patched copy of release 1.2's source
$(DECO_BUILD)/source.sha256: $(ECO_DESIGN) FORCE
	$(call write_stamp,$(ECO_DESIGN) $(ECO_RTL_FILES) $(sort $(wildcard $(ECO_SOURCE)/tb/*)) \
		$(CECO_RTL_PATCHES) $(CECO_TB_PATCHES) scripts/eco_design.py)

$(DECO_DESIGN): $(DECO_BUILD)/source.sha256
	@rm -rf $(DECO_SOURCE)
	@mkdir -p $(DECO_SOURCE)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(DECO_SOURCE)/
	@for patch in $(CECO_RTL_PATCHES) $(CECO_TB_PATCHES); do \
		echo "drc-eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(DECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py --source design.json --prefix $(DECO_SOURCE) --output $@

.PHONY: deco-source
deco-source: $(DECO_DESIGN)

# Patched bench on release 1.3's RTL, every run
DECO_BENCH_BUILD := build/deco_bench
.PHONY: deco-bench deco-bench-fault
deco-bench: $(DECO_DESIGN)
	@BENCH_ALL_RTL=1 BENCH_BUILD=$(CURDIR)/$(DECO_BENCH_BUILD)/deco $(DECO_SOURCE)/tb/run_bench.sh all

# Release 1.2's bench, the locked testbench with release 1.1's patch, on
# release 1.3's RTL
.PHONY: deco-bench-1-2
deco-bench-1-2: $(ECO_DESIGN)
	@BENCH_ALL_RTL=1 BENCH_BUILD=$(CURDIR)/$(DECO_BENCH_BUILD)/bench_1_2 \
		BENCH_PATCH=$(abspath $(CECO_RTL_PATCHES)) $(ECO_SOURCE)/tb/run_bench.sh all

# Bad case: the patched bench on release 1.2's RTL
# The runs that hold the new sweeps must fail with exactly the lines in
# $(DECO_FAULT_LINES), and every other run must pass.
DECO_FAULT_BUILD := $(DECO_BENCH_BUILD)/fault
DECO_FAULT_RUNS := reset_min
DECO_FAULT_LINES := eco/reset/bench_fault_lines_1_2.txt
deco-bench-fault: $(DECO_DESIGN)
	@rm -rf $(DECO_FAULT_BUILD)
	@mkdir -p $(DECO_FAULT_BUILD)/src
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(DECO_FAULT_BUILD)/src/
	@for patch in $(CECO_TB_PATCHES); do \
		echo "drc-eco: applying $$patch to a copy of release 1.2's RTL and bench"; \
		patch -s -p1 --no-backup-if-mismatch -d $(DECO_FAULT_BUILD)/src < $$patch || exit 1; \
	done
	@BENCH_ALL_RTL=1 BENCH_BUILD=$(CURDIR)/$(DECO_FAULT_BUILD) $(DECO_FAULT_BUILD)/src/tb/run_bench.sh all \
		> $(DECO_FAULT_BUILD)/runs.log 2>&1 || true
	@sed 's/^/    /' $(DECO_FAULT_BUILD)/runs.log
	@grep -q '^all runs took' $(DECO_FAULT_BUILD)/runs.log \
		|| { echo "the bench did not run"; echo "0 passed, 1 failed"; exit 1; }
	@failed=$$(awk '$$2 == "FAIL" {print $$1}' $(DECO_FAULT_BUILD)/runs.log | xargs); \
		if [ "$$failed" != "$(DECO_FAULT_RUNS)" ]; then \
			echo "failed runs: $${failed:-none}, expected $(DECO_FAULT_RUNS)"; echo "0 passed, 1 failed"; exit 1; fi
	@for run in $(DECO_FAULT_RUNS); do \
		grep ' ERROR ' $(DECO_FAULT_BUILD)/$$run.log | sed -E "s/^\[[0-9.]+\] /$$run: /"; \
	done > $(DECO_FAULT_BUILD)/fault_lines.txt
	@echo "failing lines on release 1.2's RTL:"
	@sed 's/^/    /' $(DECO_FAULT_BUILD)/fault_lines.txt
	@grep -v '^#' $(DECO_FAULT_LINES) | diff -u - $(DECO_FAULT_BUILD)/fault_lines.txt \
		|| { echo "the failing lines differ from $(DECO_FAULT_LINES)"; echo "0 passed, 1 failed"; exit 1; }
	@echo "$(DECO_FAULT_RUNS) failed on release 1.2's RTL with the expected lines"
	@echo "1 passed, 0 failed"

# Synthesis of the patched RTL
DECO_NETLIST := $(DECO_BUILD)/synth/$(DESIGN).v

$(DECO_BUILD)/synth/inputs.sha256: $(DECO_DESIGN) FORCE
	$(call write_stamp,$(DECO_DESIGN) $(DECO_RTL_FILES) $(SDC) tools/synth.tcl flow/fcsa_chip/setup.tcl)

$(DECO_NETLIST): $(DECO_BUILD)/synth/inputs.sha256
	@echo "drc-eco synthesis: $(words $(DECO_RTL_FILES)) patched RTL files against $(SDC)"
	@rm -rf $(DECO_BUILD)/synth/stages
	@$(SYNTHESIS_TOOL) tools/synth.tcl $(DECO_BUILD)/synth $(SDC) $(DECO_RTL_FILES) \
		> $(DECO_BUILD)/synth/synth.log 2>&1 || { tail -25 $(DECO_BUILD)/synth/synth.log; exit 1; }
	@cat $(DECO_BUILD)/synth/reports/cells_by_unit.rpt

# Netlist patch against release 1.2's final netlist
# Its cells and nets take a prefix of their own, since release 1.1's ECO
# named its own with the stage's default, and release 1.2 keeps them.
DECO_PREFIX := reset_eco_
DECO_PATCH := $(DECO_BUILD)/patch/patch.tcl

$(DECO_BUILD)/patch/inputs.sha256: $(DECO_NETLIST) $(DRC_FINAL_GDS) FORCE
	$(call write_stamp,$(DECO_NETLIST) $(DRC_BUILD)/final/$(DESIGN).v scripts/eco_patch.py flow/fcsa_chip_drc_eco/drc_eco.mk)

$(DECO_PATCH): $(DECO_BUILD)/patch/inputs.sha256
	@python3 scripts/eco_patch.py --patched $(DECO_NETLIST) --layout $(DRC_BUILD)/final/$(DESIGN).v $(ECO_HELD) \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --work $(DECO_BUILD)/patch/proofs --prefix $(DECO_PREFIX) \
		--output $@ --report $(DECO_BUILD)/patch/patch.rpt

# Layout ECO on release 1.2's final database, with release 1.2's settings
DECO_STAGE_SETTINGS := flow/fcsa_chip_drc_eco/settings.tcl
DECO_VARIABLES = FCSA_BUILD=$(DECO_BUILD) FCSA_RELEASE_BUILD=$(DRC_BUILD) FCSA_SETTINGS=$(DRC_SETTINGS) \
	FCSA_ECO_SETTINGS=$(DECO_STAGE_SETTINGS)

$(DECO_BUILD)/eco/inputs.sha256: $(DECO_PATCH) FORCE
	$(call write_stamp,$(DECO_PATCH) $(DRC_BUILD)/final/$(DESIGN).odb $(SDC) constraints/shift.sdc $(SETUP) \
		flow/fcsa_chip_eco/functional_eco.tcl flow/fcsa_chip_eco/settings.tcl flow/fcsa_chip_eco/port_timing.tcl \
		flow/fcsa_chip/parasitics.tcl $(DECO_STAGE_SETTINGS) $(DRC_SETTINGS_FILES) $(LAYOUT_HOOKS) \
		$(BUILD)/place/scan_chains.rpt)

$(DECO_BUILD)/eco/$(DESIGN).odb: $(DECO_BUILD)/eco/inputs.sha256
	@echo "drc-eco: patch the netlist, place and route the changes"
	@mkdir -p $(DECO_BUILD)/eco
	@$(DECO_VARIABLES) $(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip_eco/functional_eco.tcl \
		> $(DECO_BUILD)/eco/eco.log 2>&1 || { tail -25 $(DECO_BUILD)/eco/eco.log; exit 1; }
	@grep '^eco: [0-9]\|^eco: detailed\|^route:' $(DECO_BUILD)/eco/eco.log
	@cat $(DECO_BUILD)/eco/scenes.rpt

# Final database, DEF, netlist and GDS, by release 1.2's final stage
# The fill is drawn again over the whole die with release 1.2's settings,
# the small square's GatPoly end caps included, around the new cells.
DECO_FINAL_GDS := $(DECO_BUILD)/final/$(DESIGN).gds
DECO_FINAL_DEF := $(DECO_BUILD)/final/$(DESIGN).def

$(DECO_BUILD)/final/inputs.sha256: $(DECO_BUILD)/eco/inputs.sha256 FORCE
	$(call write_stamp,$< $(SETUP) flow/fcsa_chip/finish.tcl flow/fcsa_chip/stream.py flow/fcsa_chip/fill.py \
		$(DRC_SETTINGS_FILES))

$(DECO_FINAL_GDS): $(DECO_BUILD)/final/inputs.sha256 $(DECO_BUILD)/eco/$(DESIGN).odb
	@echo "drc-eco final: DEF, netlist, GDS with seal ring and fill"
	@mkdir -p $(DECO_BUILD)/final
	@$(DECO_VARIABLES) $(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip/finish.tcl \
		> $(DECO_BUILD)/final/final.log 2>&1 || { tail -25 $(DECO_BUILD)/final/final.log; exit 1; }
	@grep '^finish:\|^route:\|^fill: small' $(DECO_BUILD)/final/final.log

# Hand-off views of release 1.3, one session a corner
DECO_VIEWS := $(DECO_BUILD)/views
.PHONY: deco-views
deco-views: $(DECO_FINAL_GDS)
	@mkdir -p $(DECO_VIEWS)
	@for corner in slow typical fast; do \
		$(DECO_VARIABLES) FCSA_CORNER=$$corner $(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip/views.tcl \
			> $(DECO_VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(DECO_VIEWS)/views_$$corner.log; exit 1; }; \
		grep '^views:' $(DECO_VIEWS)/views_$$corner.log; \
	done
	@cp $(DECO_FINAL_GDS) $(DECO_VIEWS)/$(DESIGN).gds
	@cp $(DECO_BUILD)/final/$(DESIGN).v $(DECO_VIEWS)/$(DESIGN).v
	@for mode in func shift; do cp constraints/$$mode.sdc $(DECO_VIEWS)/$(DESIGN)_$$mode.sdc; done
	@ls $(DECO_VIEWS)

# Picture of the routed layout
DECO_PICTURE := doc/images/drc_eco_routed.png
.PHONY: deco-picture-routed
deco-picture-routed: $(DECO_FINAL_GDS) flow/fcsa_chip/routed_picture.tcl
	@mkdir -p $(dir $(DECO_PICTURE))
	FCSA_BUILD=$(DECO_BUILD) FCSA_PICTURE=$(DECO_PICTURE) QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
		-threads 8 flow/fcsa_chip/routed_picture.tcl > $(DECO_BUILD)/final/picture.log 2>&1 \
		|| { tail -20 $(DECO_BUILD)/final/picture.log; exit 1; }

.PHONY: deco-synth deco-patch deco-eco deco-final
deco-synth: $(DECO_NETLIST)
deco-patch: $(DECO_PATCH)
deco-eco: $(DECO_BUILD)/eco/$(DESIGN).odb
deco-final: $(DECO_FINAL_GDS)

# Own checks of release 1.3
# Release 1.2's checks, by the chip's own targets with release 1.3's layout
# and check folder, and release 2.2's checks of the change. The scan chains
# are release 1.0's, which the ECOs keep, and the pin list is release 1.0's,
# since no pad, port or pin moves.
DECO_CHECKS := $(DECO_BUILD)/checks
DECO_CHECK_VARIABLES = BUILD=$(DECO_BUILD) SETTINGS=$(DRC_SETTINGS) CHECKS_DIR=$(DECO_CHECKS) \
	CHECK_PLACED_DEF=$(DECO_FINAL_DEF) LANE_TABLE_DOC=doc/lane_table_1_3.rst \
	SCAN_NETLIST=$(DECO_BUILD)/final/$(DESIGN).v SCAN_CHAIN_REPORT=$(BUILD)/place/scan_chains.rpt \
	PIN_LIST_STEM=doc/pin_list PIN_LIST_PLACED_DEF=$(DECO_FINAL_DEF) PIN_LIST_NETLIST=$(DECO_NETLIST)
DECO_CHECK_TARGETS := check-clocks check-crosstalk lane-table check-topmetal2 check-utilization \
	scan-flush check-pin-list
.PHONY: $(addprefix deco-,$(DECO_CHECK_TARGETS)) deco-frozen-list deco-netlist-check deco-netlist-check-fault \
	deco-reset-paths deco-reset-paths-fault deco-xcheck deco-checks
$(addprefix deco-,$(DECO_CHECK_TARGETS)): deco-%: $(DECO_FINAL_GDS)
	@$(MAKE) --no-print-directory $(DECO_CHECK_VARIABLES) --assume-old=$(DECO_FINAL_GDS) $*

# Removed cells against the frozen table
deco-frozen-list: $(DECO_BUILD)/eco/$(DESIGN).odb
	python3 scripts/eco_frozen_list.py --report $(DECO_BUILD)/eco/patch_cells.rpt \
		--config signoff/fcsa_chip_drc_eco.toml

# Register-by-register proof of the ECO's netlist against the patched RTL's
# Its bad case is release 1.2's own final netlist, which must differ.
deco-netlist-check: $(DECO_FINAL_GDS)
	python3 scripts/eco_patch.py --check --patched $(DECO_NETLIST) --layout $(DECO_BUILD)/final/$(DESIGN).v \
		$(ECO_HELD) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --work $(DECO_CHECKS)/proofs

deco-netlist-check-fault: $(DECO_NETLIST)
	@mkdir -p $(DECO_CHECKS)
	@if python3 scripts/eco_patch.py --check --patched $(DECO_NETLIST) --layout $(DRC_BUILD)/final/$(DESIGN).v \
		$(ECO_HELD) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --work $(DECO_CHECKS)/fault_proofs \
		> $(DECO_CHECKS)/netlist_check_fault.log 2>&1; then \
		tail -3 $(DECO_CHECKS)/netlist_check_fault.log; echo "the netlist check passed release 1.2's netlist"; exit 1; fi
	@grep 'differs from the patched netlist' $(DECO_CHECKS)/netlist_check_fault.log
	@grep 'FAILED' $(DECO_CHECKS)/netlist_check_fault.log
	@echo "the netlist check failed release 1.2's netlist as expected"

# Recovery and removal at the emulator domain's reset synchronizer
# Its bad case is release 1.2's layout, where no path runs from the
# CORE_RESET bit to the synchronizer.
deco-reset-paths: deco-lane-table
	@status=0; for mode in func shift; do for corner in slow fast; do \
		RESET_MODE=$$mode RESET_CORNER=$$corner RESET_DEF=$(DECO_FINAL_DEF) \
			RESET_SPEF=$(DECO_CHECKS)/lane_table/$$corner.spef $(TIMER) scripts/reset_paths.tcl \
			> $(DECO_CHECKS)/reset_paths_$${mode}_$$corner.log 2>&1 || status=1; \
		grep '^reset_paths: ' $(DECO_CHECKS)/reset_paths_$${mode}_$$corner.log; \
	done; done; exit $$status

deco-reset-paths-fault: deco-lane-table
	@if RESET_MODE=func RESET_CORNER=slow RESET_DEF=$(DRC_FINAL_DEF) RESET_SPEF=$(DECO_CHECKS)/lane_table/slow.spef \
		$(TIMER) scripts/reset_paths.tcl > $(DECO_CHECKS)/reset_paths_fault.log 2>&1; then \
		grep '^reset_paths: ' $(DECO_CHECKS)/reset_paths_fault.log; \
		echo "deco-reset-paths-fault: release 1.2's layout passed"; exit 1; fi
	@grep '^reset_paths: ' $(DECO_CHECKS)/reset_paths_fault.log
	@grep -q 'FAIL: func slow: no timed path from the CORE_RESET bit' $(DECO_CHECKS)/reset_paths_fault.log \
		|| { echo "deco-reset-paths-fault: failed without the expected line"; exit 1; }
	@echo "deco-reset-paths-fault: release 1.2's layout failed as expected"

# Unknown outputs after reset on the patched RTL
deco-xcheck:
	@mkdir -p $(DECO_CHECKS)
	@cat $(ECO_RTL_PATCHES) $(CECO_RTL_PATCHES) > $(DECO_CHECKS)/rtl.patch
	@tests/xcheck/file_list.sh deco --patch $(DECO_CHECKS)/rtl.patch
	@$(XCHECK_SIM) build/xcheck/deco/files.f deco

# Every own check of release 1.3; each runs, and the target fails if any fails
deco-checks: $(DECO_FINAL_GDS)
	@status=0; \
	for step in deco-bench deco-bench-1-2 deco-bench-fault rx-fifo-check-fault deco-frozen-list deco-netlist-check deco-netlist-check-fault \
		deco-equivalence deco-equivalence-1-2 deco-equivalence-1-2-fault $(addprefix deco-,$(DECO_CHECK_TARGETS)) \
		deco-reset-paths deco-reset-paths-fault deco-xcheck; do \
		echo "deco-checks: $$step"; \
		if $(MAKE) --no-print-directory $$step; then echo "deco-checks: passed: $$step"; \
		else echo "deco-checks: FAILED: $$step"; status=1; fi; \
	done; \
	exit $$status

# Equivalence of the ECO's layout
include tools/drc_eco.mk
