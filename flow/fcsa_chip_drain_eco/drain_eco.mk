# Releases 1.4 and 2.4: functional ECO of the drain's short end
#
# The patches of eco/drain/rtl and eco/drain/tb go onto a copy of the source
# of release 1.3 (for release 1.4) and of release 2.2 (for release 2.4), and
# the ECO stage starts from that release's final database with its settings.
# The released RTL, scripts and databases stay as they are, so that make
# rebuilds them. Both releases come from the one template below, with the
# make targets drain-1-4-* and drain-2-4-*.

DRAIN_RTL_PATCHES := $(sort $(wildcard eco/drain/rtl/*.patch))
DRAIN_TB_PATCHES := $(sort $(wildcard eco/drain/tb/*.patch))
DRAIN_PREFIX := drain_eco_
DRAIN_FAULT_RUNS := drain_races
DRAIN_BENCH_RUN := all

# Release 1.4 on release 1.3
DRAIN_1_4_BASE := 1.3
DRAIN_1_4_BASE_BUILD := $(DECO_BUILD)
DRAIN_1_4_BASE_FINAL_GDS := $(DECO_FINAL_GDS)
DRAIN_1_4_FAULT_LINES := eco/drain/bench_fault_lines_1_3.txt
DRAIN_1_4_BASE_SOURCE := $(DECO_SOURCE)
DRAIN_1_4_BASE_DESIGN := $(DECO_DESIGN)
DRAIN_1_4_BASE_RTL_PATCHES = $(ECO_RTL_PATCHES) $(CECO_RTL_PATCHES)
DRAIN_1_4_SETTINGS := $(DRC_SETTINGS)
DRAIN_1_4_SETTINGS_FILES = $(DRC_SETTINGS_FILES)
DRAIN_1_4_CHAINS := $(BUILD)/place/scan_chains.rpt
DRAIN_1_4_CHECK_VARIABLES := PIN_LIST_STEM=doc/pin_list

# Release 2.4 on release 2.2
DRAIN_2_4_BASE := 2.2
DRAIN_2_4_BASE_BUILD := $(CECO_BUILD)
DRAIN_2_4_BASE_FINAL_GDS := $(CECO_FINAL_GDS)
DRAIN_2_4_FAULT_LINES := eco/drain/bench_fault_lines_2_2.txt
DRAIN_2_4_BASE_SOURCE := $(CECO_SOURCE)
DRAIN_2_4_BASE_DESIGN := $(CECO_DESIGN)
DRAIN_2_4_BASE_RTL_PATCHES = $(ECO_RTL_PATCHES) $(LP_RTL_PATCHES) $(CECO_RTL_PATCHES)
DRAIN_2_4_SETTINGS := $(LP_SETTINGS)
DRAIN_2_4_SETTINGS_FILES = $(LP_SETTINGS_SOURCES) $(sort $(wildcard $(LP_SETTINGS)/*.tcl))
DRAIN_2_4_CHAINS := $(LP_BUILD)/place/scan_chains.rpt
DRAIN_2_4_CHECK_VARIABLES := PIN_LIST_STEM=doc/pin_list_2_0 UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT)

# One release: $(1) is its key (1_4), $(2) its target infix (1-4), $(3) its number (1.4)
define drain_release
DRAIN_$(1)_BUILD := build/fcsa_chip_drain_$(1)
DRAIN_$(1)_SOURCE := build/fcsa_chip_drain_$(1)/src
DRAIN_$(1)_DESIGN := build/fcsa_chip_drain_$(1)/src/design.json
DRAIN_$(1)_RTL_FILES = $$(shell python3 -c 'import json; print(" ".join(json.load(open("$$(DRAIN_$(1)_DESIGN)"))["files"]))')
DRAIN_$(1)_NETLIST := build/fcsa_chip_drain_$(1)/synth/$(DESIGN).v
DRAIN_$(1)_PATCH := build/fcsa_chip_drain_$(1)/patch/patch.tcl
DRAIN_$(1)_ECO_DB := build/fcsa_chip_drain_$(1)/eco/$(DESIGN).odb
DRAIN_$(1)_FINAL_GDS := build/fcsa_chip_drain_$(1)/final/$(DESIGN).gds
DRAIN_$(1)_FINAL_DEF := build/fcsa_chip_drain_$(1)/final/$(DESIGN).def
DRAIN_$(1)_STAGE_SETTINGS := flow/fcsa_chip_drain_eco/settings_$(1).tcl
DRAIN_$(1)_VARIABLES = FCSA_BUILD=$$(DRAIN_$(1)_BUILD) FCSA_RELEASE_BUILD=$$(DRAIN_$(1)_BASE_BUILD) \
	FCSA_SETTINGS=$$(DRAIN_$(1)_SETTINGS) FCSA_ECO_SETTINGS=$$(DRAIN_$(1)_STAGE_SETTINGS)
DRAIN_$(1)_CHECKS := build/fcsa_chip_drain_$(1)/checks
DRAIN_$(1)_FAULT_BUILD := build/drain_$(1)_bench/fault

# Patched copy of the base release's source
$$(DRAIN_$(1)_BUILD)/source.sha256: $$(DRAIN_$(1)_BASE_DESIGN) FORCE
	$$(call write_stamp,$$(DRAIN_$(1)_BASE_DESIGN) $$(shell find $$(DRAIN_$(1)_BASE_SOURCE)/rtl $$(DRAIN_$(1)_BASE_SOURCE)/tb -type f | sort) \
		$$(DRAIN_RTL_PATCHES) $$(DRAIN_TB_PATCHES) scripts/eco_design.py)

$$(DRAIN_$(1)_DESIGN): $$(DRAIN_$(1)_BUILD)/source.sha256
	@rm -rf $$(DRAIN_$(1)_SOURCE)
	@mkdir -p $$(DRAIN_$(1)_SOURCE)
	@cp -r $$(DRAIN_$(1)_BASE_SOURCE)/rtl $$(DRAIN_$(1)_BASE_SOURCE)/tb $$(DRAIN_$(1)_SOURCE)/
	@for patch in $$(DRAIN_RTL_PATCHES) $$(DRAIN_TB_PATCHES); do \
		echo "drain-$(2): applying $$$$patch"; \
		patch -p1 --no-backup-if-mismatch -d $$(DRAIN_$(1)_SOURCE) < $$$$patch || exit 1; \
	done
	@python3 scripts/eco_design.py --source design.json --prefix $$(DRAIN_$(1)_SOURCE) --output $$@

# Patched bench on the patched RTL, every run or DRAIN_BENCH_RUN
.PHONY: drain-$(2)-source drain-$(2)-bench drain-$(2)-bench-fault
drain-$(2)-source: $$(DRAIN_$(1)_DESIGN)

drain-$(2)-bench: $$(DRAIN_$(1)_DESIGN)
	@BENCH_ALL_RTL=1 BENCH_BUILD=$$(CURDIR)/build/drain_$(1)_bench/patched $$(DRAIN_$(1)_SOURCE)/tb/run_bench.sh $$(DRAIN_BENCH_RUN)

# Bad case: the patched bench on the base release's RTL. drain_races must
# fail with exactly the listed lines, and every other run must pass.
drain-$(2)-bench-fault: $$(DRAIN_$(1)_DESIGN)
	@rm -rf $$(DRAIN_$(1)_FAULT_BUILD)
	@mkdir -p $$(DRAIN_$(1)_FAULT_BUILD)/src
	@cp -r $$(DRAIN_$(1)_BASE_SOURCE)/rtl $$(DRAIN_$(1)_BASE_SOURCE)/tb $$(DRAIN_$(1)_FAULT_BUILD)/src/
	@for patch in $$(DRAIN_TB_PATCHES); do \
		echo "drain-$(2): applying $$$$patch to a copy of release $$(DRAIN_$(1)_BASE)'s RTL and bench"; \
		patch -s -p1 --no-backup-if-mismatch -d $$(DRAIN_$(1)_FAULT_BUILD)/src < $$$$patch || exit 1; \
	done
	@BENCH_ALL_RTL=1 BENCH_BUILD=$$(CURDIR)/$$(DRAIN_$(1)_FAULT_BUILD) $$(DRAIN_$(1)_FAULT_BUILD)/src/tb/run_bench.sh all \
		> $$(DRAIN_$(1)_FAULT_BUILD)/runs.log 2>&1 || true
	@sed 's/^/    /' $$(DRAIN_$(1)_FAULT_BUILD)/runs.log
	@grep -q '^all runs took' $$(DRAIN_$(1)_FAULT_BUILD)/runs.log \
		|| { echo "the bench did not run"; echo "0 passed, 1 failed"; exit 1; }
	@failed=$$$$(awk '$$$$2 == "FAIL" {print $$$$1}' $$(DRAIN_$(1)_FAULT_BUILD)/runs.log | xargs); \
		if [ "$$$$failed" != "$$(DRAIN_FAULT_RUNS)" ]; then \
			echo "failed runs: $$$${failed:-none}, expected $$(DRAIN_FAULT_RUNS)"; echo "0 passed, 1 failed"; exit 1; fi
	@for run in $$(DRAIN_FAULT_RUNS); do \
		grep ' ERROR ' $$(DRAIN_$(1)_FAULT_BUILD)/$$$$run.log | sed -E "s/^\[[0-9.]+\] /$$$$run: /"; \
	done > $$(DRAIN_$(1)_FAULT_BUILD)/fault_lines.txt
	@echo "failing lines on release $$(DRAIN_$(1)_BASE)'s RTL:"
	@sed 's/^/    /' $$(DRAIN_$(1)_FAULT_BUILD)/fault_lines.txt
	@grep -v '^#' $$(DRAIN_$(1)_FAULT_LINES) | diff -u - $$(DRAIN_$(1)_FAULT_BUILD)/fault_lines.txt \
		|| { echo "the failing lines differ from $$(DRAIN_$(1)_FAULT_LINES)"; echo "0 passed, 1 failed"; exit 1; }
	@echo "$$(DRAIN_FAULT_RUNS) failed on release $$(DRAIN_$(1)_BASE)'s RTL with the expected lines"
	@echo "1 passed, 0 failed"

# Synthesis of the patched RTL
$$(DRAIN_$(1)_BUILD)/synth/inputs.sha256: $$(DRAIN_$(1)_DESIGN) FORCE
	$$(call write_stamp,$$(DRAIN_$(1)_DESIGN) $$(DRAIN_$(1)_RTL_FILES) $$(SDC) tools/synth.tcl flow/fcsa_chip/setup.tcl)

$$(DRAIN_$(1)_NETLIST): $$(DRAIN_$(1)_BUILD)/synth/inputs.sha256
	@echo "drain-$(2) synthesis: $$(words $$(DRAIN_$(1)_RTL_FILES)) patched RTL files against $$(SDC)"
	@rm -rf $$(DRAIN_$(1)_BUILD)/synth/stages
	@$$(SYNTHESIS_TOOL) tools/synth.tcl $$(DRAIN_$(1)_BUILD)/synth $$(SDC) $$(DRAIN_$(1)_RTL_FILES) \
		> $$(DRAIN_$(1)_BUILD)/synth/synth.log 2>&1 || { tail -25 $$(DRAIN_$(1)_BUILD)/synth/synth.log; exit 1; }
	@cat $$(DRAIN_$(1)_BUILD)/synth/reports/cells_by_unit.rpt

# Netlist patch against the base release's final netlist
# Its cells and nets take a prefix of their own, since the earlier ECOs'
# names stay in the layout.
$$(DRAIN_$(1)_BUILD)/patch/inputs.sha256: $$(DRAIN_$(1)_NETLIST) $$(DRAIN_$(1)_BASE_FINAL_GDS) FORCE
	$$(call write_stamp,$$(DRAIN_$(1)_NETLIST) $$(DRAIN_$(1)_BASE_BUILD)/final/$(DESIGN).v scripts/eco_patch.py \
		flow/fcsa_chip_drain_eco/lane_cells.tcl)

# The receive lane cells follow the netlist patch in the stage's patch file
$$(DRAIN_$(1)_PATCH): $$(DRAIN_$(1)_BUILD)/patch/inputs.sha256
	@python3 scripts/eco_patch.py --patched $$(DRAIN_$(1)_NETLIST) --layout $$(DRAIN_$(1)_BASE_BUILD)/final/$(DESIGN).v \
		$$(ECO_HELD) $$(foreach lib,$$(SLOW_LIBS),--lib $$(lib)) --work $$(DRAIN_$(1)_BUILD)/patch/proofs \
		--prefix $$(DRAIN_PREFIX) --output $$(DRAIN_$(1)_BUILD)/patch/netlist_patch.tcl \
		--report $$(DRAIN_$(1)_BUILD)/patch/patch.rpt
	@cat $$(DRAIN_$(1)_BUILD)/patch/netlist_patch.tcl flow/fcsa_chip_drain_eco/lane_cells.tcl > $$@

# Layout ECO on the base release's final database, with its settings
$$(DRAIN_$(1)_BUILD)/eco/inputs.sha256: $$(DRAIN_$(1)_PATCH) FORCE
	$$(call write_stamp,$$(DRAIN_$(1)_PATCH) $$(DRAIN_$(1)_BASE_BUILD)/final/$(DESIGN).odb $$(SDC) constraints/shift.sdc \
		$$(SETUP) flow/fcsa_chip_eco/functional_eco.tcl flow/fcsa_chip_eco/settings.tcl flow/fcsa_chip_eco/port_timing.tcl \
		flow/fcsa_chip/parasitics.tcl $$(DRAIN_$(1)_STAGE_SETTINGS) $$(DRAIN_$(1)_SETTINGS_FILES) $$(LAYOUT_HOOKS) \
		$$(DRAIN_$(1)_CHAINS))

$$(DRAIN_$(1)_ECO_DB): $$(DRAIN_$(1)_BUILD)/eco/inputs.sha256
	@echo "drain-$(2): patch the netlist, place and route the changes"
	@mkdir -p $$(DRAIN_$(1)_BUILD)/eco
	@$$(DRAIN_$(1)_VARIABLES) $$(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip_eco/functional_eco.tcl \
		> $$(DRAIN_$(1)_BUILD)/eco/eco.log 2>&1 || { tail -25 $$(DRAIN_$(1)_BUILD)/eco/eco.log; exit 1; }
	@grep '^eco: [0-9]\|^eco: detailed\|^route:' $$(DRAIN_$(1)_BUILD)/eco/eco.log
	@cat $$(DRAIN_$(1)_BUILD)/eco/scenes.rpt

# Final database, DEF, netlist and GDS, by the base release's final stage
$$(DRAIN_$(1)_BUILD)/final/inputs.sha256: $$(DRAIN_$(1)_BUILD)/eco/inputs.sha256 FORCE
	$$(call write_stamp,$$< $$(SETUP) flow/fcsa_chip/finish.tcl flow/fcsa_chip/stream.py flow/fcsa_chip/fill.py \
		$$(DRAIN_$(1)_SETTINGS_FILES))

$$(DRAIN_$(1)_FINAL_GDS): $$(DRAIN_$(1)_BUILD)/final/inputs.sha256 $$(DRAIN_$(1)_ECO_DB)
	@echo "drain-$(2) final: DEF, netlist, GDS with seal ring and fill"
	@mkdir -p $$(DRAIN_$(1)_BUILD)/final
	@$$(DRAIN_$(1)_VARIABLES) $$(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip/finish.tcl \
		> $$(DRAIN_$(1)_BUILD)/final/final.log 2>&1 || { tail -25 $$(DRAIN_$(1)_BUILD)/final/final.log; exit 1; }
	@grep '^finish:\|^route:\|^fill: small' $$(DRAIN_$(1)_BUILD)/final/final.log

# Hand-off views, one session a corner
.PHONY: drain-$(2)-synth drain-$(2)-patch drain-$(2)-eco drain-$(2)-final drain-$(2)-views drain-$(2)-picture-routed
drain-$(2)-synth: $$(DRAIN_$(1)_NETLIST)
drain-$(2)-patch: $$(DRAIN_$(1)_PATCH)
drain-$(2)-eco: $$(DRAIN_$(1)_ECO_DB)
drain-$(2)-final: $$(DRAIN_$(1)_FINAL_GDS)

drain-$(2)-views: $$(DRAIN_$(1)_FINAL_GDS)
	@mkdir -p $$(DRAIN_$(1)_BUILD)/views
	@for corner in slow typical fast; do \
		$$(DRAIN_$(1)_VARIABLES) FCSA_CORNER=$$$$corner $$(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip/views.tcl \
			> $$(DRAIN_$(1)_BUILD)/views/views_$$$$corner.log 2>&1 \
			|| { tail -20 $$(DRAIN_$(1)_BUILD)/views/views_$$$$corner.log; exit 1; }; \
		grep '^views:' $$(DRAIN_$(1)_BUILD)/views/views_$$$$corner.log; \
	done
	@cp $$(DRAIN_$(1)_FINAL_GDS) $$(DRAIN_$(1)_BUILD)/views/$(DESIGN).gds
	@cp $$(DRAIN_$(1)_BUILD)/final/$(DESIGN).v $$(DRAIN_$(1)_BUILD)/views/$(DESIGN).v
	@for mode in func shift; do cp constraints/$$$$mode.sdc $$(DRAIN_$(1)_BUILD)/views/$(DESIGN)_$$$$mode.sdc; done
	@ls $$(DRAIN_$(1)_BUILD)/views

# Picture of the routed layout
drain-$(2)-picture-routed: $$(DRAIN_$(1)_FINAL_GDS) flow/fcsa_chip/routed_picture.tcl
	@mkdir -p doc/images
	FCSA_BUILD=$$(DRAIN_$(1)_BUILD) FCSA_PICTURE=doc/images/drain_$(1)_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads 8 flow/fcsa_chip/routed_picture.tcl > $$(DRAIN_$(1)_BUILD)/final/picture.log 2>&1 \
		|| { tail -20 $$(DRAIN_$(1)_BUILD)/final/picture.log; exit 1; }

# Own checks
# The chip's check targets run with this release's layout and check folder.
# The scan chains and the pin list are the base release's, since the ECO
# moves no pad, port, pin or scan cell.
DRAIN_$(1)_CHECK_TARGET_VARIABLES = BUILD=$$(DRAIN_$(1)_BUILD) SETTINGS=$$(DRAIN_$(1)_SETTINGS) \
	CHECKS_DIR=$$(DRAIN_$(1)_CHECKS) CHECK_PLACED_DEF=$$(DRAIN_$(1)_FINAL_DEF) \
	LANE_TABLE_DOC=doc/lane_table_$(1).rst SCAN_NETLIST=$$(DRAIN_$(1)_BUILD)/final/$(DESIGN).v \
	SCAN_CHAIN_REPORT=$$(DRAIN_$(1)_CHAINS) PIN_LIST_PLACED_DEF=$$(DRAIN_$(1)_FINAL_DEF) \
	PIN_LIST_NETLIST=$$(DRAIN_$(1)_NETLIST) $$(DRAIN_$(1)_CHECK_VARIABLES)
DRAIN_CHECK_TARGETS := check-clocks check-crosstalk lane-table check-topmetal2 check-utilization scan-flush check-pin-list
.PHONY: $$(addprefix drain-$(2)-,$$(DRAIN_CHECK_TARGETS)) drain-$(2)-frozen-list drain-$(2)-netlist-check \
	drain-$(2)-netlist-check-fault drain-$(2)-reset-paths drain-$(2)-xcheck drain-$(2)-checks
$$(addprefix drain-$(2)-,$$(DRAIN_CHECK_TARGETS)): drain-$(2)-%: $$(DRAIN_$(1)_FINAL_GDS)
	@$$(MAKE) --no-print-directory $$(DRAIN_$(1)_CHECK_TARGET_VARIABLES) --assume-old=$$(DRAIN_$(1)_FINAL_GDS) $$*

# Removed cells against the frozen table
drain-$(2)-frozen-list: $$(DRAIN_$(1)_ECO_DB)
	python3 scripts/eco_frozen_list.py --report $$(DRAIN_$(1)_BUILD)/eco/patch_cells.rpt \
		--config signoff/fcsa_chip_drain_$(1).toml

# Register-by-register proof of the ECO's netlist against the patched RTL's
# Its bad case is the base release's own final netlist, which must differ.
drain-$(2)-netlist-check: $$(DRAIN_$(1)_FINAL_GDS)
	python3 scripts/eco_patch.py --check --patched $$(DRAIN_$(1)_NETLIST) --layout $$(DRAIN_$(1)_BUILD)/final/$(DESIGN).v \
		$$(ECO_HELD) $$(foreach lib,$$(SLOW_LIBS),--lib $$(lib)) --work $$(DRAIN_$(1)_CHECKS)/proofs

drain-$(2)-netlist-check-fault: $$(DRAIN_$(1)_NETLIST)
	@mkdir -p $$(DRAIN_$(1)_CHECKS)
	@if python3 scripts/eco_patch.py --check --patched $$(DRAIN_$(1)_NETLIST) \
		--layout $$(DRAIN_$(1)_BASE_BUILD)/final/$(DESIGN).v $$(ECO_HELD) $$(foreach lib,$$(SLOW_LIBS),--lib $$(lib)) \
		--work $$(DRAIN_$(1)_CHECKS)/fault_proofs > $$(DRAIN_$(1)_CHECKS)/netlist_check_fault.log 2>&1; then \
		tail -3 $$(DRAIN_$(1)_CHECKS)/netlist_check_fault.log; \
		echo "the netlist check passed release $$(DRAIN_$(1)_BASE)'s netlist"; exit 1; fi
	@grep 'differs from the patched netlist' $$(DRAIN_$(1)_CHECKS)/netlist_check_fault.log
	@grep 'FAILED' $$(DRAIN_$(1)_CHECKS)/netlist_check_fault.log
	@echo "the netlist check failed release $$(DRAIN_$(1)_BASE)'s netlist as expected"

# Recovery and removal at the emulator domain's reset synchronizer, which
# the base release added
drain-$(2)-reset-paths: drain-$(2)-lane-table
	@status=0; for mode in func shift; do for corner in slow fast; do \
		RESET_MODE=$$$$mode RESET_CORNER=$$$$corner RESET_DEF=$$(DRAIN_$(1)_FINAL_DEF) \
			RESET_SPEF=$$(DRAIN_$(1)_CHECKS)/lane_table/$$$$corner.spef $$(TIMER) scripts/reset_paths.tcl \
			> $$(DRAIN_$(1)_CHECKS)/reset_paths_$$$${mode}_$$$$corner.log 2>&1 || status=1; \
		grep '^reset_paths: ' $$(DRAIN_$(1)_CHECKS)/reset_paths_$$$${mode}_$$$$corner.log; \
	done; done; exit $$$$status

# Unknown outputs after reset on the patched RTL
drain-$(2)-xcheck:
	@mkdir -p $$(DRAIN_$(1)_CHECKS)
	@cat $$(DRAIN_$(1)_BASE_RTL_PATCHES) $$(DRAIN_RTL_PATCHES) > $$(DRAIN_$(1)_CHECKS)/rtl.patch
	@tests/xcheck/file_list.sh drain_$(1) --patch $$(DRAIN_$(1)_CHECKS)/rtl.patch
	@$$(XCHECK_SIM) build/xcheck/drain_$(1)/files.f drain_$(1)

# Every own check; each runs, and the target fails if any fails
drain-$(2)-checks: $$(DRAIN_$(1)_FINAL_GDS)
	@status=0; \
	for step in drain-$(2)-bench drain-$(2)-bench-fault drain-$(2)-frozen-list drain-$(2)-netlist-check \
		drain-$(2)-netlist-check-fault drain-$(2)-equivalence $$(addprefix drain-$(2)-,$$(DRAIN_CHECK_TARGETS)) \
		drain-$(2)-reset-paths drain-$(2)-xcheck; do \
		echo "drain-$(2)-checks: $$$$step"; \
		if $$(MAKE) --no-print-directory $$$$step; then echo "drain-$(2)-checks: passed: $$$$step"; \
		else echo "drain-$(2)-checks: FAILED: $$$$step"; status=1; fi; \
	done; \
	exit $$$$status
endef

$(eval $(call drain_release,1_4,1-4,1.4))
$(eval $(call drain_release,2_4,2-4,2.4))

# Equivalence of each ECO's netlist
include tools/drain_eco.mk
