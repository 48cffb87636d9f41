# Release 1.1 functional ECO
#
# The RTL and bench of release 1.0 stay as they are. The ECO's changes are
# patches under eco/rtl and eco/tb, applied in name order to a copy in
# build/fcsa_chip_eco/src, whose design.json names the copy.

ECO_BUILD := build/fcsa_chip_eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES := $(sort $(wildcard eco/tb/*.patch))
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-source

# Patched copy of the RTL and bench
$(ECO_BUILD)/source.sha256: FORCE
	$(call write_stamp,$(RTL_FILES) $(sort $(wildcard tb/*)) design.json $(ECO_RTL_PATCHES) \
		$(ECO_TB_PATCHES) scripts/eco_design.py)

$(ECO_DESIGN): $(ECO_BUILD)/source.sha256
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py --source design.json --prefix $(ECO_SOURCE) --output $@

eco-source: $(ECO_DESIGN)

# Synthesis of the patched RTL
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v

$(ECO_BUILD)/synth/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call write_stamp,$(ECO_DESIGN) $(ECO_RTL_FILES) $(SDC) tools/synth.tcl flow/fcsa_chip/setup.tcl)

$(ECO_NETLIST): $(ECO_BUILD)/synth/inputs.sha256
	@echo "eco synthesis: $(words $(ECO_RTL_FILES)) patched RTL files against $(SDC)"
	@rm -rf $(ECO_BUILD)/synth/stages
	@$(SYNTHESIS_TOOL) tools/synth.tcl $(ECO_BUILD)/synth $(SDC) $(ECO_RTL_FILES) \
		> $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -25 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@cat $(ECO_BUILD)/synth/reports/cells_by_unit.rpt

# Netlist patch
# The patch compares the netlist of the release's final database with the
# patched RTL's synthesized netlist, in functional mode, with scan_en and
# test_mode held at 0.
ECO_PATCH := $(ECO_BUILD)/patch/patch.tcl
ECO_HELD := --constant scan_en=0 --constant test_mode=0

$(ECO_BUILD)/patch/inputs.sha256: $(ECO_NETLIST) $(FINAL_GDS) FORCE
	$(call write_stamp,$(ECO_NETLIST) $(BUILD)/final/$(DESIGN).v scripts/eco_patch.py)

$(ECO_PATCH): $(ECO_BUILD)/patch/inputs.sha256
	@python3 scripts/eco_patch.py --patched $(ECO_NETLIST) --layout $(BUILD)/final/$(DESIGN).v $(ECO_HELD) \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --work $(ECO_BUILD)/patch/proofs \
		--output $@ --report $(ECO_BUILD)/patch/patch.rpt

# Layout ECO on the release's final database
ECO_STAGE_INPUTS := flow/fcsa_chip_eco/functional_eco.tcl flow/fcsa_chip_eco/settings.tcl \
	$(wildcard flow/fcsa_chip_eco/port_timing.tcl) flow/fcsa_chip/parasitics.tcl \
	$(SETTINGS)/clock.tcl $(SETTINGS)/route.tcl $(LAYOUT_HOOKS)

$(ECO_BUILD)/eco/inputs.sha256: $(ECO_PATCH) FORCE
	$(call write_stamp,$(ECO_PATCH) $(BUILD)/final/$(DESIGN).odb $(SDC) constraints/shift.sdc $(SETUP) \
		$(ECO_STAGE_INPUTS))

$(ECO_BUILD)/eco/$(DESIGN).odb: $(ECO_BUILD)/eco/inputs.sha256
	@echo "eco: patch the netlist, place and route the changes"
	@mkdir -p $(ECO_BUILD)/eco
	@FCSA_BUILD=$(ECO_BUILD) FCSA_RELEASE_BUILD=$(BUILD) \
		$(call run_layout,flow/fcsa_chip_eco/functional_eco.tcl,$(ECO_BUILD)/eco/eco.log)
	@grep '^eco: [0-9]\|^eco: detailed\|^route:' $(ECO_BUILD)/eco/eco.log
	@cat $(ECO_BUILD)/eco/scenes.rpt

# Final database, DEF, netlist and GDS, by the release's own final stage
ECO_FINAL_GDS := $(ECO_BUILD)/final/$(DESIGN).gds

$(ECO_BUILD)/final/inputs.sha256: $(ECO_BUILD)/eco/inputs.sha256 FORCE
	$(call write_stamp,$< $(SETUP) flow/fcsa_chip/finish.tcl flow/fcsa_chip/stream.py flow/fcsa_chip/fill.py \
		$(SETTINGS)/route.tcl $(SETTINGS)/finish.tcl)

$(ECO_FINAL_GDS): $(ECO_BUILD)/final/inputs.sha256 $(ECO_BUILD)/eco/$(DESIGN).odb
	@echo "eco final: DEF, netlist, GDS with seal ring and fill"
	@mkdir -p $(ECO_BUILD)/final
	@FCSA_BUILD=$(ECO_BUILD) $(call run_layout,flow/fcsa_chip/finish.tcl,$(ECO_BUILD)/final/final.log)
	@grep '^finish:\|^route:' $(ECO_BUILD)/final/final.log

$(ECO_BUILD)/eco/$(DESIGN).odb $(ECO_FINAL_GDS): THREADS := $(LAYOUT_THREADS)

.PHONY: eco-synth eco-patch eco eco-final
eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_PATCH)
eco: $(ECO_BUILD)/eco/$(DESIGN).odb
eco-final: $(ECO_FINAL_GDS)

# Patched bench targets
include eco/bench.mk

# Hand-off views of release 1.1, one session a corner
ECO_VIEWS := $(ECO_BUILD)/views
.PHONY: eco-views
eco-views: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_VIEWS)
	@for corner in slow typical fast; do \
		FCSA_BUILD=$(ECO_BUILD) FCSA_CORNER=$$corner $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) \
			-exit flow/fcsa_chip/views.tcl > $(ECO_VIEWS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_VIEWS)/views_$$corner.log; exit 1; }; \
		grep '^views:' $(ECO_VIEWS)/views_$$corner.log; \
	done
	@cp $(ECO_FINAL_GDS) $(ECO_VIEWS)/$(DESIGN).gds
	@cp $(ECO_BUILD)/final/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN).v
	@for mode in func shift; do cp constraints/$$mode.sdc $(ECO_VIEWS)/$(DESIGN)_$$mode.sdc; done
	@ls $(ECO_VIEWS)

# Own checks of release 1.1
# The same scripts as the release's, on the ECO's layout and patched RTL.
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_FINAL_DEF := $(ECO_BUILD)/final/$(DESIGN).def
.PHONY: eco-frozen-list eco-frozen-list-fault eco-check-clocks eco-lane-table eco-check-topmetal2 \
	eco-check-utilization eco-scan-flush eco-xcheck eco-checks

# Register-by-register proof of the ECO's netlist against the patched RTL's
# Every register input and output of the ECO's final netlist is proved equal
# to the patched synthesized netlist's by ABC, with registers matched by
# name. Its bad case is the release's own final netlist, which must differ.
.PHONY: eco-netlist-check eco-netlist-check-fault
eco-netlist-check: $(ECO_FINAL_GDS)
	python3 scripts/eco_patch.py --check --patched $(ECO_NETLIST) --layout $(ECO_BUILD)/final/$(DESIGN).v \
		$(ECO_HELD) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --work $(ECO_CHECKS)/proofs

eco-netlist-check-fault: $(ECO_NETLIST) $(FINAL_GDS)
	@mkdir -p $(ECO_CHECKS)
	@if python3 scripts/eco_patch.py --check --patched $(ECO_NETLIST) --layout $(BUILD)/final/$(DESIGN).v \
		$(ECO_HELD) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --work $(ECO_CHECKS)/fault_proofs \
		> $(ECO_CHECKS)/netlist_check_fault.log 2>&1; then \
		tail -3 $(ECO_CHECKS)/netlist_check_fault.log; echo "the netlist check passed the unpatched release"; exit 1; fi
	@grep -m3 'differs from the patched netlist' $(ECO_CHECKS)/netlist_check_fault.log
	@grep 'FAILED' $(ECO_CHECKS)/netlist_check_fault.log
	@echo "the netlist check failed the unpatched release as expected"

# Removed cells against the frozen table
eco-frozen-list: $(ECO_BUILD)/eco/$(DESIGN).odb
	python3 scripts/eco_frozen_list.py --report $(ECO_BUILD)/eco/patch_cells.rpt --config signoff/fcsa_chip_eco.toml

eco-frozen-list-fault:
	@mkdir -p $(ECO_CHECKS)
	@if python3 scripts/eco_frozen_list.py --report tests/cases/eco_frozen/patch_cells.rpt \
		--config tests/cases/eco_frozen/frozen.toml > $(ECO_CHECKS)/frozen_list_fault.log 2>&1; then \
		cat $(ECO_CHECKS)/frozen_list_fault.log; echo "the frozen list check passed a bad list"; exit 1; fi
	@cat $(ECO_CHECKS)/frozen_list_fault.log
	@while read -r expected; do grep -qF "$$expected" $(ECO_CHECKS)/frozen_list_fault.log \
		|| { echo "missing failure: $$expected"; exit 1; }; done < tests/cases/eco_frozen/expected_failures.txt
	@echo "the frozen list check failed the bad list as expected"

# Clock trees in both modes at both corners
eco-check-clocks: $(ECO_FINAL_GDS)
	@for mode in func shift; do for corner in slow fast; do \
		FCSA_BUILD=$(ECO_BUILD) FCSA_REPORT_STAGE=final FCSA_CORNER=$$corner FCSA_SDC=constraints/$$mode.sdc \
			$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/fcsa_chip/clock_report.tcl \
			> $(ECO_BUILD)/final/clock_report_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_BUILD)/final/clock_report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/check_clocks.py $(ECO_BUILD)/final/clocks

# Per-lane table, written to its own document
eco-lane-table: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_CHECKS)/lane_table
	@status=0; for corner in slow fast; do \
		echo "lane-table: $$corner corner on $(ECO_FINAL_DEF)"; \
		LANE_CORNER=$$corner LANE_DEF=$(ECO_FINAL_DEF) LANE_OUT=$(ECO_CHECKS)/lane_table \
			$(TIMER) scripts/lane_table.tcl > $(ECO_CHECKS)/lane_table/$$corner.log 2>&1 || status=1; \
		grep '^lane_table: ' $(ECO_CHECKS)/lane_table/$$corner.log | grep -v ': pass: ' || true; \
	done; \
	tclsh scripts/lane_table_doc.tcl $(ECO_CHECKS)/lane_table doc/lane_table_1_1.rst "$(LANE_RUN)" || status=1; \
	exit $$status

eco-check-topmetal2: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_CHECKS)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(ECO_FINAL_GDS) --report $(ECO_CHECKS)/topmetal2.rpt

eco-check-utilization: $(ECO_FINAL_GDS)
	python3 scripts/check_utilization.py $(ECO_FINAL_DEF) --limit $(UTILIZATION_LIMIT) \
		$(foreach lef,$(CHECK_LEFS),--lef $(lef))

# Scan chains of the routed ECO, which keeps the release's chains
eco-scan-flush: $(ECO_FINAL_GDS)
	@tests/scan/run_flush.sh $(ECO_BUILD)/final/$(DESIGN).v $(BUILD)/place/scan_chains.rpt eco_final

# Unknown outputs after reset on the patched RTL
eco-xcheck:
	@mkdir -p $(ECO_CHECKS)
	@cat $(ECO_RTL_PATCHES) > $(ECO_CHECKS)/rtl.patch
	@tests/xcheck/file_list.sh eco --patch $(ECO_CHECKS)/rtl.patch
	@$(XCHECK_SIM) build/xcheck/eco/files.f eco

# Every own check of release 1.1; each runs, and the target fails if any fails
eco-checks: $(ECO_FINAL_GDS)
	@status=0; \
	for step in eco-frozen-list eco-netlist-check eco-netlist-check-fault eco-equivalence eco-check-clocks eco-crosstalk eco-lane-table \
		eco-check-topmetal2 eco-check-utilization eco-scan-flush eco-xcheck; do \
		echo "eco-checks: $$step"; \
		if $(MAKE) --no-print-directory $$step; then echo "eco-checks: passed: $$step"; \
		else echo "eco-checks: FAILED: $$step"; status=1; fi; \
	done; \
	exit $$status

# Trial of the ECO stage's new-register steps
# The release 1.1 patch adds no register, so these steps are tried with a
# trial change that adds one to each exchange slot, in a build folder of its
# own. The result must equal the trial's synthesized netlist, and every chain
# must shift with its new length.
ECO_TRIAL := build/fcsa_chip_eco_trial
.PHONY: eco-register-trial
eco-register-trial: $(ECO_DESIGN) $(FINAL_GDS)
	@rm -rf $(ECO_TRIAL)
	@mkdir -p $(ECO_TRIAL)/src $(ECO_TRIAL)/synth $(ECO_TRIAL)/patch $(ECO_TRIAL)/eco
	@cp -r $(ECO_SOURCE)/rtl $(ECO_TRIAL)/src/
	@patch -s -p1 --no-backup-if-mismatch -d $(ECO_TRIAL)/src < tests/cases/eco/new_register.patch
	@$(SYNTHESIS_TOOL) tools/synth.tcl $(ECO_TRIAL)/synth $(SDC) \
		$(patsubst $(ECO_SOURCE)/%,$(ECO_TRIAL)/src/%,$(ECO_RTL_FILES)) > $(ECO_TRIAL)/synth/synth.log 2>&1 \
		|| { tail -25 $(ECO_TRIAL)/synth/synth.log; exit 1; }
	@python3 scripts/eco_patch.py --patched $(ECO_TRIAL)/synth/$(DESIGN).v --layout $(BUILD)/final/$(DESIGN).v \
		$(ECO_HELD) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --work $(ECO_TRIAL)/patch/proofs \
		--output $(ECO_TRIAL)/patch/patch.tcl --report $(ECO_TRIAL)/patch/patch.rpt
	@FCSA_BUILD=$(ECO_TRIAL) FCSA_RELEASE_BUILD=$(BUILD) THREADS=$(LAYOUT_THREADS) \
		$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/fcsa_chip_eco/functional_eco.tcl \
		> $(ECO_TRIAL)/eco/eco.log 2>&1 || { tail -25 $(ECO_TRIAL)/eco/eco.log; exit 1; }
	@grep '^eco: [0-9]\|new register\|on scan chain\|clocked from\|no repair\|repair of' $(ECO_TRIAL)/eco/eco.log
	@python3 scripts/eco_patch.py --check --patched $(ECO_TRIAL)/synth/$(DESIGN).v --work $(ECO_TRIAL)/proofs \
		--layout $(ECO_TRIAL)/eco/$(DESIGN).v $(ECO_HELD) $(foreach lib,$(SLOW_LIBS),--lib $(lib))
	@tests/scan/run_flush.sh $(ECO_TRIAL)/eco/$(DESIGN)_logic.v $(ECO_TRIAL)/eco/scan_chains.rpt eco_trial

# Equivalence and crosstalk of the ECO's layout
include tools/eco.mk
