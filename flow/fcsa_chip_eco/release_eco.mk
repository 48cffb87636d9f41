# Functional ECO releases on a released final layout
#
# A release of this kind is the source of its base release with the patches
# of its ECO, synthesized, compared with the base release's final netlist and
# patched into the base release's final database by the functional ECO stage,
# followed by the base release's own final stage. The base release's RTL,
# scripts and databases stay as they are, so that make rebuilds them. Each
# release sets the variables REL_<key>_* that the template reads, and then
# calls it.

RELEASE_BENCH_RUN := all
RELEASE_CHECK_TARGETS := check-clocks check-crosstalk lane-table check-topmetal2 check-utilization scan-flush check-pin-list

# One release: $(1) is its key (1_4), $(2) its target infix (1-4), $(3) its number (1.4) and
# $(4) the name of its ECO (drain), which names its targets, folders and configuration
define release_eco
REL_$(1)_BUILD := build/fcsa_chip_$(4)_$(1)
REL_$(1)_SOURCE := build/fcsa_chip_$(4)_$(1)/src
REL_$(1)_DESIGN := build/fcsa_chip_$(4)_$(1)/src/design.json
REL_$(1)_RTL_FILES = $$(shell python3 -c 'import json; print(" ".join(json.load(open("$$(REL_$(1)_DESIGN)"))["files"]))')
REL_$(1)_NETLIST := build/fcsa_chip_$(4)_$(1)/synth/$(DESIGN).v
REL_$(1)_PATCH := build/fcsa_chip_$(4)_$(1)/patch/patch.tcl
REL_$(1)_ECO_DB := build/fcsa_chip_$(4)_$(1)/eco/$(DESIGN).odb
REL_$(1)_FINAL_GDS := build/fcsa_chip_$(4)_$(1)/final/$(DESIGN).gds
REL_$(1)_FINAL_DEF := build/fcsa_chip_$(4)_$(1)/final/$(DESIGN).def
REL_$(1)_STAGE_SETTINGS := flow/fcsa_chip_$(4)_eco/settings_$(1).tcl
REL_$(1)_VARIABLES = FCSA_BUILD=$$(REL_$(1)_BUILD) FCSA_RELEASE_BUILD=$$(REL_$(1)_BASE_BUILD) \
	FCSA_SETTINGS=$$(REL_$(1)_SETTINGS) FCSA_ECO_SETTINGS=$$(REL_$(1)_STAGE_SETTINGS)
REL_$(1)_CHECKS := build/fcsa_chip_$(4)_$(1)/checks
REL_$(1)_FAULT_BUILD := build/$(4)_$(1)_bench/fault

# Patched copy of the base release's source
$$(REL_$(1)_BUILD)/source.sha256: $$(REL_$(1)_BASE_DESIGN) FORCE
	$$(call write_stamp,$$(REL_$(1)_BASE_DESIGN) $$(shell find $$(REL_$(1)_BASE_SOURCE)/rtl $$(REL_$(1)_BASE_SOURCE)/tb -type f | sort) \
		$$(REL_$(1)_RTL_PATCHES) $$(REL_$(1)_TB_PATCHES) scripts/eco_design.py)

$$(REL_$(1)_DESIGN): $$(REL_$(1)_BUILD)/source.sha256
	@rm -rf $$(REL_$(1)_SOURCE)
	@mkdir -p $$(REL_$(1)_SOURCE)
	@cp -r $$(REL_$(1)_BASE_SOURCE)/rtl $$(REL_$(1)_BASE_SOURCE)/tb $$(REL_$(1)_SOURCE)/
	@for patch in $$(REL_$(1)_RTL_PATCHES) $$(REL_$(1)_TB_PATCHES); do \
		echo "$(4)-$(2): applying $$$$patch"; \
		patch -p1 --no-backup-if-mismatch -d $$(REL_$(1)_SOURCE) < $$$$patch || exit 1; \
	done
	@python3 scripts/eco_design.py --source design.json --prefix $$(REL_$(1)_SOURCE) --output $$@

# Patched bench on the patched RTL, every run or RELEASE_BENCH_RUN
.PHONY: $(4)-$(2)-source $(4)-$(2)-bench $(4)-$(2)-bench-fault
$(4)-$(2)-source: $$(REL_$(1)_DESIGN)

$(4)-$(2)-bench: $$(REL_$(1)_DESIGN)
	@BENCH_ALL_RTL=1 BENCH_BUILD=$$(CURDIR)/build/$(4)_$(1)_bench/patched $$(REL_$(1)_SOURCE)/tb/run_bench.sh $$(RELEASE_BENCH_RUN)

# Bad case: the patched bench on the base release's RTL. The release's fault
# runs must fail with exactly the listed lines, and every other run must pass.
$(4)-$(2)-bench-fault: $$(REL_$(1)_DESIGN)
	@rm -rf $$(REL_$(1)_FAULT_BUILD)
	@mkdir -p $$(REL_$(1)_FAULT_BUILD)/src
	@cp -r $$(REL_$(1)_BASE_SOURCE)/rtl $$(REL_$(1)_BASE_SOURCE)/tb $$(REL_$(1)_FAULT_BUILD)/src/
	@for patch in $$(REL_$(1)_TB_PATCHES); do \
		echo "$(4)-$(2): applying $$$$patch to a copy of release $$(REL_$(1)_BASE)'s RTL and bench"; \
		patch -s -p1 --no-backup-if-mismatch -d $$(REL_$(1)_FAULT_BUILD)/src < $$$$patch || exit 1; \
	done
	@BENCH_ALL_RTL=1 BENCH_BUILD=$$(CURDIR)/$$(REL_$(1)_FAULT_BUILD) $$(REL_$(1)_FAULT_BUILD)/src/tb/run_bench.sh all \
		> $$(REL_$(1)_FAULT_BUILD)/runs.log 2>&1 || true
	@sed 's/^/    /' $$(REL_$(1)_FAULT_BUILD)/runs.log
	@grep -q '^all runs took' $$(REL_$(1)_FAULT_BUILD)/runs.log \
		|| { echo "the bench did not run"; echo "0 passed, 1 failed"; exit 1; }
	@failed=$$$$(awk '$$$$2 == "FAIL" {print $$$$1}' $$(REL_$(1)_FAULT_BUILD)/runs.log | xargs); \
		if [ "$$$$failed" != "$$(REL_$(1)_FAULT_RUNS)" ]; then \
			echo "failed runs: $$$${failed:-none}, expected $$(REL_$(1)_FAULT_RUNS)"; echo "0 passed, 1 failed"; exit 1; fi
	@for run in $$(REL_$(1)_FAULT_RUNS); do \
		grep ' ERROR ' $$(REL_$(1)_FAULT_BUILD)/$$$$run.log | sed -E "s/^\[[0-9.]+\] /$$$$run: /"; \
	done > $$(REL_$(1)_FAULT_BUILD)/fault_lines.txt
	@echo "failing lines on release $$(REL_$(1)_BASE)'s RTL:"
	@sed 's/^/    /' $$(REL_$(1)_FAULT_BUILD)/fault_lines.txt
	@grep -v '^#' $$(REL_$(1)_FAULT_LINES) | diff -u - $$(REL_$(1)_FAULT_BUILD)/fault_lines.txt \
		|| { echo "the failing lines differ from $$(REL_$(1)_FAULT_LINES)"; echo "0 passed, 1 failed"; exit 1; }
	@echo "$$(REL_$(1)_FAULT_RUNS) failed on release $$(REL_$(1)_BASE)'s RTL with the expected lines"
	@echo "1 passed, 0 failed"

# Synthesis of the patched RTL
$$(REL_$(1)_BUILD)/synth/inputs.sha256: $$(REL_$(1)_DESIGN) FORCE
	$$(call write_stamp,$$(REL_$(1)_DESIGN) $$(REL_$(1)_RTL_FILES) $$(SDC) tools/synth.tcl flow/fcsa_chip/setup.tcl)

$$(REL_$(1)_NETLIST): $$(REL_$(1)_BUILD)/synth/inputs.sha256
	@echo "$(4)-$(2) synthesis: $$(words $$(REL_$(1)_RTL_FILES)) patched RTL files against $$(SDC)"
	@rm -rf $$(REL_$(1)_BUILD)/synth/stages
	@$$(SYNTHESIS_TOOL) tools/synth.tcl $$(REL_$(1)_BUILD)/synth $$(SDC) $$(REL_$(1)_RTL_FILES) \
		> $$(REL_$(1)_BUILD)/synth/synth.log 2>&1 || { tail -25 $$(REL_$(1)_BUILD)/synth/synth.log; exit 1; }
	@cat $$(REL_$(1)_BUILD)/synth/reports/cells_by_unit.rpt

# Netlist patch against the base release's final netlist
# Its cells and nets take a prefix of their own, since the earlier ECOs'
# names stay in the layout.
$$(REL_$(1)_BUILD)/patch/inputs.sha256: $$(REL_$(1)_NETLIST) $$(REL_$(1)_BASE_FINAL_GDS) FORCE
	$$(call write_stamp,$$(REL_$(1)_NETLIST) $$(REL_$(1)_BASE_BUILD)/final/$(DESIGN).v scripts/eco_patch.py \
		$$(REL_$(1)_PATCH_EXTRA))

# Extra stage commands, such as new receive lane cells, follow the netlist
# patch in the stage's patch file
$$(REL_$(1)_PATCH): $$(REL_$(1)_BUILD)/patch/inputs.sha256
	@python3 scripts/eco_patch.py --patched $$(REL_$(1)_NETLIST) --layout $$(REL_$(1)_BASE_BUILD)/final/$(DESIGN).v \
		$$(ECO_HELD) $$(foreach lib,$$(SLOW_LIBS),--lib $$(lib)) --work $$(REL_$(1)_BUILD)/patch/proofs \
		--prefix $$(REL_$(1)_PREFIX) --output $$(REL_$(1)_BUILD)/patch/netlist_patch.tcl \
		--report $$(REL_$(1)_BUILD)/patch/patch.rpt
	@cat $$(REL_$(1)_BUILD)/patch/netlist_patch.tcl $$(REL_$(1)_PATCH_EXTRA) > $$@

# Layout ECO on the base release's final database, with its settings
$$(REL_$(1)_BUILD)/eco/inputs.sha256: $$(REL_$(1)_PATCH) FORCE
	$$(call write_stamp,$$(REL_$(1)_PATCH) $$(REL_$(1)_BASE_BUILD)/final/$(DESIGN).odb $$(SDC) constraints/shift.sdc \
		$$(SETUP) flow/fcsa_chip_eco/functional_eco.tcl flow/fcsa_chip_eco/settings.tcl flow/fcsa_chip_eco/port_timing.tcl \
		flow/fcsa_chip/parasitics.tcl $$(REL_$(1)_STAGE_SETTINGS) $$(REL_$(1)_SETTINGS_FILES) $$(LAYOUT_HOOKS) \
		$$(REL_$(1)_CHAINS))

$$(REL_$(1)_ECO_DB): $$(REL_$(1)_BUILD)/eco/inputs.sha256
	@echo "$(4)-$(2): patch the netlist, place and route the changes"
	@mkdir -p $$(REL_$(1)_BUILD)/eco
	@$$(REL_$(1)_VARIABLES) $$(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip_eco/functional_eco.tcl \
		> $$(REL_$(1)_BUILD)/eco/eco.log 2>&1 || { tail -25 $$(REL_$(1)_BUILD)/eco/eco.log; exit 1; }
	@grep '^eco: [0-9]\|^eco: detailed\|^route:' $$(REL_$(1)_BUILD)/eco/eco.log
	@cat $$(REL_$(1)_BUILD)/eco/scenes.rpt

# Final database, DEF, netlist and GDS, by the base release's final stage
# It starts from the ECO's database, or from that of a stage after the ECO,
# which a release names in REL_<key>_FINAL_START, with the stamp of that
# stage's inputs in REL_<key>_FINAL_AFTER.
REL_$(1)_FINAL_START ?= $$(REL_$(1)_ECO_DB)
REL_$(1)_FINAL_AFTER ?= $$(REL_$(1)_BUILD)/eco/inputs.sha256
$$(REL_$(1)_BUILD)/final/inputs.sha256: $$(REL_$(1)_FINAL_AFTER) FORCE
	$$(call write_stamp,$$< $$(SETUP) flow/fcsa_chip/finish.tcl flow/fcsa_chip/stream.py flow/fcsa_chip/fill.py \
		$$(REL_$(1)_SETTINGS_FILES))

$$(REL_$(1)_FINAL_GDS): $$(REL_$(1)_BUILD)/final/inputs.sha256 $$(REL_$(1)_FINAL_START)
	@echo "$(4)-$(2) final: DEF, netlist, GDS with seal ring and fill"
	@mkdir -p $$(REL_$(1)_BUILD)/final
	@$$(REL_$(1)_VARIABLES) FCSA_FINAL_START=$$(REL_$(1)_FINAL_START) $$(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip/finish.tcl \
		> $$(REL_$(1)_BUILD)/final/final.log 2>&1 || { tail -25 $$(REL_$(1)_BUILD)/final/final.log; exit 1; }
	@grep '^finish:\|^route:\|^fill: small' $$(REL_$(1)_BUILD)/final/final.log

# Hand-off views, one session a corner
.PHONY: $(4)-$(2)-synth $(4)-$(2)-patch $(4)-$(2)-eco $(4)-$(2)-final $(4)-$(2)-views $(4)-$(2)-picture-routed
$(4)-$(2)-synth: $$(REL_$(1)_NETLIST)
$(4)-$(2)-patch: $$(REL_$(1)_PATCH)
$(4)-$(2)-eco: $$(REL_$(1)_ECO_DB)
$(4)-$(2)-final: $$(REL_$(1)_FINAL_GDS)

$(4)-$(2)-views: $$(REL_$(1)_FINAL_GDS)
	@mkdir -p $$(REL_$(1)_BUILD)/views
	@for corner in slow typical fast; do \
		$$(REL_$(1)_VARIABLES) FCSA_CORNER=$$$$corner $$(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip/views.tcl \
			> $$(REL_$(1)_BUILD)/views/views_$$$$corner.log 2>&1 \
			|| { tail -20 $$(REL_$(1)_BUILD)/views/views_$$$$corner.log; exit 1; }; \
		grep '^views:' $$(REL_$(1)_BUILD)/views/views_$$$$corner.log; \
	done
	@cp $$(REL_$(1)_FINAL_GDS) $$(REL_$(1)_BUILD)/views/$(DESIGN).gds
	@cp $$(REL_$(1)_BUILD)/final/$(DESIGN).v $$(REL_$(1)_BUILD)/views/$(DESIGN).v
	@for mode in func shift; do cp constraints/$$$$mode.sdc $$(REL_$(1)_BUILD)/views/$(DESIGN)_$$$$mode.sdc; done
	@ls $$(REL_$(1)_BUILD)/views

# Picture of the routed layout
$(4)-$(2)-picture-routed: $$(REL_$(1)_FINAL_GDS) flow/fcsa_chip/routed_picture.tcl
	@mkdir -p doc/images
	FCSA_BUILD=$$(REL_$(1)_BUILD) FCSA_PICTURE=doc/images/$(4)_$(1)_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads 8 flow/fcsa_chip/routed_picture.tcl > $$(REL_$(1)_BUILD)/final/picture.log 2>&1 \
		|| { tail -20 $$(REL_$(1)_BUILD)/final/picture.log; exit 1; }

# Own checks
# The chip's check targets run with this release's layout and check folder.
# The scan chains and the pin list are the base release's, since the ECO
# moves no pad, port, pin or scan cell.
REL_$(1)_CHECK_TARGET_VARIABLES = BUILD=$$(REL_$(1)_BUILD) SETTINGS=$$(REL_$(1)_SETTINGS) \
	CHECKS_DIR=$$(REL_$(1)_CHECKS) CHECK_PLACED_DEF=$$(REL_$(1)_FINAL_DEF) \
	LANE_TABLE_DOC=doc/lane_table_$(1).rst SCAN_NETLIST=$$(REL_$(1)_BUILD)/final/$(DESIGN).v \
	SCAN_CHAIN_REPORT=$$(REL_$(1)_CHAINS) PIN_LIST_PLACED_DEF=$$(REL_$(1)_FINAL_DEF) \
	PIN_LIST_NETLIST=$$(REL_$(1)_NETLIST) $$(REL_$(1)_CHECK_VARIABLES)
.PHONY: $$(addprefix $(4)-$(2)-,$$(RELEASE_CHECK_TARGETS)) $(4)-$(2)-frozen-list $(4)-$(2)-netlist-check \
	$(4)-$(2)-netlist-check-fault $(4)-$(2)-reset-paths $(4)-$(2)-xcheck $(4)-$(2)-checks
$$(addprefix $(4)-$(2)-,$$(RELEASE_CHECK_TARGETS)): $(4)-$(2)-%: $$(REL_$(1)_FINAL_GDS)
	@$$(MAKE) --no-print-directory $$(REL_$(1)_CHECK_TARGET_VARIABLES) --assume-old=$$(REL_$(1)_FINAL_GDS) $$*

# Removed cells against the frozen table
$(4)-$(2)-frozen-list: $$(REL_$(1)_ECO_DB)
	python3 scripts/eco_frozen_list.py --report $$(REL_$(1)_BUILD)/eco/patch_cells.rpt \
		--config signoff/fcsa_chip_$(4)_$(1).toml

# Register-by-register proof of the ECO's netlist against the patched RTL's
# Its bad case is the base release's own final netlist, which must differ.
$(4)-$(2)-netlist-check: $$(REL_$(1)_FINAL_GDS)
	python3 scripts/eco_patch.py --check --patched $$(REL_$(1)_NETLIST) --layout $$(REL_$(1)_BUILD)/final/$(DESIGN).v \
		$$(ECO_HELD) $$(foreach lib,$$(SLOW_LIBS),--lib $$(lib)) --work $$(REL_$(1)_CHECKS)/proofs

$(4)-$(2)-netlist-check-fault: $$(REL_$(1)_NETLIST)
	@mkdir -p $$(REL_$(1)_CHECKS)
	@if python3 scripts/eco_patch.py --check --patched $$(REL_$(1)_NETLIST) \
		--layout $$(REL_$(1)_BASE_BUILD)/final/$(DESIGN).v $$(ECO_HELD) $$(foreach lib,$$(SLOW_LIBS),--lib $$(lib)) \
		--work $$(REL_$(1)_CHECKS)/fault_proofs > $$(REL_$(1)_CHECKS)/netlist_check_fault.log 2>&1; then \
		tail -3 $$(REL_$(1)_CHECKS)/netlist_check_fault.log; \
		echo "the netlist check passed release $$(REL_$(1)_BASE)'s netlist"; exit 1; fi
	@grep 'differs from the patched netlist' $$(REL_$(1)_CHECKS)/netlist_check_fault.log
	@grep 'FAILED' $$(REL_$(1)_CHECKS)/netlist_check_fault.log
	@echo "the netlist check failed release $$(REL_$(1)_BASE)'s netlist as expected"

# Recovery and removal at the emulator domain's reset synchronizer, which
# the base release added
$(4)-$(2)-reset-paths: $(4)-$(2)-lane-table
	@status=0; for mode in func shift; do for corner in slow fast; do \
		RESET_MODE=$$$$mode RESET_CORNER=$$$$corner RESET_DEF=$$(REL_$(1)_FINAL_DEF) \
			RESET_SPEF=$$(REL_$(1)_CHECKS)/lane_table/$$$$corner.spef $$(TIMER) scripts/reset_paths.tcl \
			> $$(REL_$(1)_CHECKS)/reset_paths_$$$${mode}_$$$$corner.log 2>&1 || status=1; \
		grep '^reset_paths: ' $$(REL_$(1)_CHECKS)/reset_paths_$$$${mode}_$$$$corner.log; \
	done; done; exit $$$$status

# Unknown outputs after reset on the patched RTL
$(4)-$(2)-xcheck:
	@mkdir -p $$(REL_$(1)_CHECKS)
	@cat $$(REL_$(1)_BASE_RTL_PATCHES) $$(REL_$(1)_RTL_PATCHES) > $$(REL_$(1)_CHECKS)/rtl.patch
	@tests/xcheck/file_list.sh $(4)_$(1) --patch $$(REL_$(1)_CHECKS)/rtl.patch
	@$$(XCHECK_SIM) build/xcheck/$(4)_$(1)/files.f $(4)_$(1)

# Every own check; each runs, and the target fails if any fails
$(4)-$(2)-checks: $$(REL_$(1)_FINAL_GDS)
	@status=0; \
	for step in $(4)-$(2)-bench $(4)-$(2)-bench-fault $(4)-$(2)-frozen-list $(4)-$(2)-netlist-check \
		$(4)-$(2)-netlist-check-fault $(4)-$(2)-equivalence $$(addprefix $(4)-$(2)-,$$(RELEASE_CHECK_TARGETS)) \
		$(4)-$(2)-reset-paths $(4)-$(2)-xcheck $$(REL_$(1)_EXTRA_CHECKS); do \
		echo "$(4)-$(2)-checks: $$$$step"; \
		if $$(MAKE) --no-print-directory $$$$step; then echo "$(4)-$(2)-checks: passed: $$$$step"; \
		else echo "$(4)-$(2)-checks: FAILED: $$$$step"; status=1; fi; \
	done; \
	exit $$$$status
endef
