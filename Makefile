# fcsa_chip build

DESIGN := fcsa_chip
BUILD := build/$(DESIGN)
THREADS := 8
SDC := constraints/func.sdc
SETTINGS := flow/fcsa_chip/settings

export FCSA_BUILD := $(BUILD)
export FCSA_SDC := $(SDC)
export FCSA_SETTINGS := $(SETTINGS)

# RTL files in the order of design.json, or the package first
RTL_FILES := $(shell if [ -f design.json ]; then \
	python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
	else echo rtl/fcsa_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/fcsa_pkg.sv$$'); fi)

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
# Files that a variant's settings source, which its stages also depend on
SETTINGS_SOURCES :=
SETUP := flow/fcsa_chip/setup.tcl $(FLOW_LIBRARY) $(SETTINGS_SOURCES)
PLACED_DEF := $(BUILD)/place/$(DESIGN).def
PICTURE := doc/images/placed.png

# Scripts that a variant runs on a stage's database after the chip's own
FLOORPLAN_STEPS :=
GRID_STEPS :=
ECO_STEPS :=
# Scripts that a variant's placement and clock settings source
PLACE_STEPS :=
CLOCK_STEPS :=

.PHONY: all synth floorplan grid place picture check-floorplan check-floorplan-fault check-flow-faults FORCE
all: place

# Content stamps
# A stage's stamp holds the sha256 of its inputs and is rewritten only when
# that changes, so a stage reruns when an input's content changes and never
# for a newer date alone.
define write_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(patsubst %/,%,$(dir $@))): inputs changed"; fi
endef

$(BUILD)/synth/inputs.sha256: FORCE
	$(call write_stamp,$(RTL_FILES) $(SDC) tools/synth.tcl flow/fcsa_chip/setup.tcl)

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(SDC) $(SETUP) flow/fcsa_chip/floorplan.tcl \
		$(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl $(FLOORPLAN_STEPS))

$(BUILD)/grid/inputs.sha256: $(BUILD)/floorplan/inputs.sha256 FORCE
	$(call write_stamp,$< $(SETUP) flow/fcsa_chip/pdn.tcl $(SETTINGS)/grid.tcl $(GRID_STEPS))

$(BUILD)/place/inputs.sha256: $(BUILD)/grid/inputs.sha256 FORCE
	$(call write_stamp,$< $(SDC) $(SETUP) flow/fcsa_chip/place.tcl \
		$(SETTINGS)/scan.tcl $(SETTINGS)/place.tcl $(PLACE_STEPS))

include tools/tools.mk

# Layout stages
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	@echo "floorplan: pads, macros and scan flops"
	@$(call run_layout,flow/fcsa_chip/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)
	@$(foreach step,$(FLOORPLAN_STEPS),echo "floorplan: $(step)"; \
		$(call run_layout,$(step),$(BUILD)/floorplan/$(notdir $(basename $(step))).log);)

$(BUILD)/grid/$(DESIGN).odb: $(BUILD)/grid/inputs.sha256 $(BUILD)/floorplan/$(DESIGN).odb
	@echo "grid: rings, straps and SRAM grids"
	@$(call run_layout,flow/fcsa_chip/pdn.tcl,$(BUILD)/grid/grid.log)
	@$(foreach step,$(GRID_STEPS),echo "grid: $(step)"; \
		$(call run_layout,$(step),$(BUILD)/grid/$(notdir $(basename $(step))).log);)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256 $(BUILD)/grid/$(DESIGN).odb
	@echo "place: global placement, scan chains, detailed placement"
	@$(call run_layout,flow/fcsa_chip/place.tcl,$(BUILD)/place/place.log)
	@cat $(BUILD)/place/scan_chains.rpt $(BUILD)/place/clock_slack.rpt

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/grid/$(DESIGN).odb
grid: $(BUILD)/grid/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

# Picture of the placed layout
picture: $(PICTURE)
$(PICTURE): $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(dir $@)
	FCSA_PICTURE_STAGE=place FCSA_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(THREADS) flow/fcsa_chip/picture.tcl > $(BUILD)/place/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/place/picture.log; exit 1; }

# Floorplan and scan checks
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --settings $(SETTINGS)

check-floorplan-fault:
	@mkdir -p $(BUILD)
	@if $(CHECK_FLOORPLAN) --def tests/cases/floorplan/bad.def --settings tests/cases/floorplan/settings \
		> $(BUILD)/check_floorplan_fault.log 2>&1; then \
		sed 's/^/    /' $(BUILD)/check_floorplan_fault.log; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@sed 's/^/    /' $(BUILD)/check_floorplan_fault.log
	@while read -r expected; do grep -qF "$$expected" $(BUILD)/check_floorplan_fault.log \
		|| { echo "missing failure: $$expected"; exit 1; }; done < tests/cases/floorplan/expected_failures.txt
	@echo "check_floorplan failed the bad floorplan as expected"

# Flow stops on bad constraints, macros and supplies
# Each case runs the floorplan stage on the current netlist with a bad
# constraint file or settings, and must stop with its own message.
check-flow-faults: $(SYNTH_NETLIST)
	@while read -r name sdc settings expected; do \
		folder=$(BUILD)/faults/$$name; mkdir -p $$folder; ln -sfn $(abspath $(BUILD)/synth) $$folder/synth; \
		if FCSA_BUILD=$$folder FCSA_SDC=$$sdc FCSA_SETTINGS=$$settings \
			$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/fcsa_chip/floorplan.tcl > $$folder/floorplan.log 2>&1; then \
			echo "$$name: the floorplan stage passed a bad input"; exit 1; fi; \
		grep -qF "$$expected" $$folder/floorplan.log || { tail -5 $$folder/floorplan.log; \
			echo "$$name: the floorplan stage stopped without '$$expected'"; exit 1; }; \
		echo "$$name: stopped as expected: $$(grep -m1 'FLOW ERROR' $$folder/floorplan.log)"; \
	done < tests/cases/floorplan/flow_faults.txt

# Scan stitching stops on a falling-edge flop
# The case places the grid database, clocks one register through an inverter
# and stitches, which must stop with its own message.
SCAN_FAULT_LOG := $(BUILD)/faults/falling_edge/stitch.log
.PHONY: check-scan-faults
check-scan-faults: $(BUILD)/grid/$(DESIGN).odb
	@mkdir -p $(dir $(SCAN_FAULT_LOG))
	@if $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit tests/cases/scan/falling_edge_flop.tcl \
		> $(SCAN_FAULT_LOG) 2>&1; then \
		tail -5 $(SCAN_FAULT_LOG); echo "scan stitching passed a falling-edge flop"; exit 1; fi
	@grep -F 'scan fault:' $(SCAN_FAULT_LOG)
	@grep -qF 'not clocked on a rising edge' $(SCAN_FAULT_LOG) || { tail -5 $(SCAN_FAULT_LOG); \
		echo "scan stitching stopped without naming the falling-edge flop"; exit 1; }
	@echo "stopped as expected: $$(grep -m1 'FLOW ERROR' $(SCAN_FAULT_LOG))"

FORCE:

# Clock trees, routing and final layout
# Every layout stage runs on at most six threads, given on the tool's command
# line. Each stage reads the database of the one before and reruns when its
# own scripts or settings change.
LAYOUT_THREADS := 6
FINAL_DEF := $(BUILD)/final/$(DESIGN).def
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
ROUTED_PICTURE := doc/images/routed.png

.PHONY: cts route eco final picture-routed

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/inputs.sha256 FORCE
	$(call write_stamp,$< $(SDC) $(SETUP) flow/fcsa_chip/clock.tcl \
		$(SETTINGS)/clock.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/route.tcl $(LAYOUT_HOOKS) $(CLOCK_STEPS))

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/inputs.sha256 FORCE
	$(call write_stamp,$< $(SDC) $(SETUP) flow/fcsa_chip/route.tcl $(SETTINGS)/route.tcl)

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/inputs.sha256 FORCE
	$(call write_stamp,$< $(SDC) constraints/shift.sdc $(SETUP) flow/fcsa_chip/eco.tcl \
		flow/fcsa_chip/parasitics.tcl $(SETTINGS)/clock.tcl $(SETTINGS)/route.tcl $(LAYOUT_HOOKS) $(ECO_STEPS))

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/inputs.sha256 FORCE
	$(call write_stamp,$< $(SETUP) flow/fcsa_chip/finish.tcl flow/fcsa_chip/stream.py flow/fcsa_chip/fill.py \
		$(SETTINGS)/route.tcl $(SETTINGS)/finish.tcl)

$(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/grid/$(DESIGN).odb $(BUILD)/place/$(DESIGN).odb \
	$(BUILD)/cts/$(DESIGN).odb $(BUILD)/route/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).odb \
	$(FINAL_GDS): THREADS := $(LAYOUT_THREADS)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256 $(BUILD)/place/$(DESIGN).odb
	@echo "cts: planned clock trees, then setup and hold repair"
	@$(call run_layout,flow/fcsa_chip/clock.tcl,$(BUILD)/cts/cts.log)
	@cat $(BUILD)/cts/clock_taps.rpt $(BUILD)/cts/clock_trees_repaired.rpt $(BUILD)/cts/clock_slack.rpt

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256 $(BUILD)/cts/$(DESIGN).odb
	@echo "route: global routing, fillers, detailed routing and antennas"
	@$(call run_layout,flow/fcsa_chip/route.tcl,$(BUILD)/route/route.log)
	@grep '^route:' $(BUILD)/route/route.log
	@cat $(BUILD)/route/clock_slack.rpt

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256 $(BUILD)/route/$(DESIGN).odb
	@echo "eco: repair in both modes on extracted wires, incremental routing"
	@$(call run_layout,flow/fcsa_chip/eco.tcl,$(BUILD)/eco/eco.log)
	@grep '^eco:\|^route:' $(BUILD)/eco/eco.log
	@$(foreach step,$(ECO_STEPS),echo "eco: $(step)"; \
		$(call run_layout,$(step),$(BUILD)/eco/$(notdir $(basename $(step))).log); \
		grep '^eco:\|^route:' $(BUILD)/eco/$(notdir $(basename $(step))).log;)
	@cat $(BUILD)/eco/clock_trees.rpt $(BUILD)/eco/clock_slack.rpt $(BUILD)/eco/scenes.rpt

$(FINAL_GDS): $(BUILD)/final/inputs.sha256 $(BUILD)/eco/$(DESIGN).odb
	@echo "final: DEF, netlist, GDS with seal ring and fill"
	@$(call run_layout,flow/fcsa_chip/finish.tcl,$(BUILD)/final/final.log)
	@grep '^finish:\|^route:' $(BUILD)/final/final.log

cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(FINAL_GDS)

# Clock trees in both modes at both corners
# Reads the latest routed stage, or the tree stage with estimated wires when
# REPORT_STAGE=cts is given.
REPORT_STAGE := final
.PHONY: clock-report
clock-report:
	@for mode in func shift; do for corner in slow fast; do \
		FCSA_REPORT_STAGE=$(REPORT_STAGE) FCSA_CORNER=$$corner FCSA_SDC=constraints/$$mode.sdc \
			$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/fcsa_chip/clock_report.tcl \
			> $(BUILD)/$(REPORT_STAGE)/clock_report_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD)/$(REPORT_STAGE)/clock_report_$${mode}_$$corner.log; exit 1; }; \
		echo "clocks: $$mode mode, $$corner corner"; \
		cat $(BUILD)/$(REPORT_STAGE)/clocks/$${mode}_$$corner.rpt $(BUILD)/$(REPORT_STAGE)/clocks/$${mode}_$${corner}_pads.rpt; \
	done; done

# Hand-off views
# Each corner's timing model is written in a session of its own, because a
# session with several corners gives the fast model slow output delays.
VIEWS := $(BUILD)/views
.PHONY: views
views: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	@for corner in slow typical fast; do \
		FCSA_CORNER=$$corner $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/fcsa_chip/views.tcl \
			> $(VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
		grep '^views:' $(VIEWS)/views_$$corner.log; \
	done
	@cp $(FINAL_GDS) $(VIEWS)/$(DESIGN).gds
	@cp $(BUILD)/final/$(DESIGN).v $(VIEWS)/$(DESIGN).v
	@for mode in func shift; do cp constraints/$$mode.sdc $(VIEWS)/$(DESIGN)_$$mode.sdc; done
	@ls $(VIEWS)

# Picture of the routed layout
picture-routed: $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(FINAL_GDS) flow/fcsa_chip/routed_picture.tcl
	@mkdir -p $(dir $@)
	FCSA_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(LAYOUT_THREADS) \
		flow/fcsa_chip/routed_picture.tcl > $(BUILD)/final/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/final/picture.log; exit 1; }

# Verification
include model/murphi/model.mk
include tests/checks.mk

.PHONY: unit bench ci
unit:
	tests/unit/all.sh

bench:
	tb/run_bench.sh all

# Continuous integration: the steps of scripts/ci.py, with a summary line
ci:
	python3 scripts/ci.py
include scripts/checks.mk
include scripts/signoff.mk
include eco/eco.mk
include flow/fcsa_chip_compact/compact.mk
include flow/fcsa_chip_drc/drc.mk
include flow/fcsa_chip_compact_lp/lp.mk
include flow/fcsa_chip_compact_eco/compact_eco.mk
include eco/reset/fifo_check.mk
include flow/fcsa_chip_drc_eco/drc_eco.mk
include flow/fcsa_chip_eco/release_eco.mk
include tools/release_eco.mk
include flow/fcsa_chip_drain_eco/drain_eco.mk
include flow/fcsa_chip_burst_eco/burst_eco.mk
include scripts/added_cells.mk
include scripts/power.mk
include flow/fcsa_chip_compact_tree/tree.mk
