# Release 1.2: release 1.1 under the kit's whole DRC deck
#
# A post-route ECO on release 1.1's final database, which changes only the
# supply wires and the density fill that break the kit's extra rules: the
# TopVia2 arrays inside the core supply pads' bond pads, pad links joined to a
# core strap into TopMetal1 over 30 um wide, and the small fill square's
# GatPoly end cap. Release 1.1's own final stage then writes the DEF, netlist
# and GDS with the release's settings and the end caps. Nothing here changes
# what releases 1.0, 1.1 and 2.0 build.

DRC_BUILD := build/fcsa_chip_drc
DRC_SETTINGS := flow/fcsa_chip_drc/settings
DRC_SETTINGS_FILES := $(sort $(wildcard $(DRC_SETTINGS)/*.tcl)) $(sort $(wildcard flow/fcsa_chip/settings/*.tcl))
DRC_FINAL_DEF := $(DRC_BUILD)/final/$(DESIGN).def
DRC_FINAL_GDS := $(DRC_BUILD)/final/$(DESIGN).gds
DRC_CHECKS := $(DRC_BUILD)/checks

# Supply wire ECO on release 1.1's final database
$(DRC_BUILD)/eco/inputs.sha256: $(ECO_FINAL_GDS) FORCE
	$(call write_stamp,$(ECO_BUILD)/final/$(DESIGN).odb $(SETUP) flow/fcsa_chip_drc/drc_eco.tcl $(DRC_SETTINGS_FILES))

$(DRC_BUILD)/eco/$(DESIGN).odb: $(DRC_BUILD)/eco/inputs.sha256
	@echo "drc eco: supply wires of release 1.1's final database"
	@mkdir -p $(DRC_BUILD)/eco
	@FCSA_BUILD=$(DRC_BUILD) FCSA_SETTINGS=$(DRC_SETTINGS) FCSA_RELEASE_BUILD=$(ECO_BUILD) \
		$(call run_layout,flow/fcsa_chip_drc/drc_eco.tcl,$(DRC_BUILD)/eco/eco.log)
	@grep -v '^removed: ' $(DRC_BUILD)/eco/drc_eco.rpt

# Final database, DEF, netlist and GDS, by the release's own final stage
$(DRC_BUILD)/final/inputs.sha256: $(DRC_BUILD)/eco/inputs.sha256 FORCE
	$(call write_stamp,$< $(SETUP) flow/fcsa_chip/finish.tcl flow/fcsa_chip/stream.py flow/fcsa_chip/fill.py \
		$(DRC_SETTINGS_FILES))

$(DRC_FINAL_GDS): $(DRC_BUILD)/final/inputs.sha256 $(DRC_BUILD)/eco/$(DESIGN).odb
	@echo "drc final: DEF, netlist, GDS with seal ring and fill"
	@mkdir -p $(DRC_BUILD)/final
	@FCSA_BUILD=$(DRC_BUILD) FCSA_SETTINGS=$(DRC_SETTINGS) \
		$(call run_layout,flow/fcsa_chip/finish.tcl,$(DRC_BUILD)/final/final.log)
	@grep '^finish:\|^route:\|^fill: small' $(DRC_BUILD)/final/final.log

$(DRC_BUILD)/eco/$(DESIGN).odb $(DRC_FINAL_GDS): THREADS := $(LAYOUT_THREADS)

.PHONY: drc-eco drc-final
drc-eco: $(DRC_BUILD)/eco/$(DESIGN).odb
drc-final: $(DRC_FINAL_GDS)

# Hand-off views of release 1.2, one session a corner
DRC_VIEWS := $(DRC_BUILD)/views
.PHONY: drc-views
drc-views: $(DRC_FINAL_GDS)
	@mkdir -p $(DRC_VIEWS)
	@for corner in slow typical fast; do \
		FCSA_BUILD=$(DRC_BUILD) FCSA_SETTINGS=$(DRC_SETTINGS) FCSA_CORNER=$$corner $(LAYOUT_TOOL) \
			-threads $(LAYOUT_THREADS) -exit flow/fcsa_chip/views.tcl > $(DRC_VIEWS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(DRC_VIEWS)/views_$$corner.log; exit 1; }; \
		grep '^views:' $(DRC_VIEWS)/views_$$corner.log; \
	done
	@cp $(DRC_FINAL_GDS) $(DRC_VIEWS)/$(DESIGN).gds
	@cp $(DRC_BUILD)/final/$(DESIGN).v $(DRC_VIEWS)/$(DESIGN).v
	@for mode in func shift; do cp constraints/$$mode.sdc $(DRC_VIEWS)/$(DESIGN)_$$mode.sdc; done
	@ls $(DRC_VIEWS)

# Own checks of release 1.2
# Release 1.1's checks, by the chip's own targets with release 1.2's layout
# and check folder. The final GDS is built here first and taken as it is
# there. The scan chains are release 1.0's, which the ECOs keep, and the pin
# list is release 1.0's, since no pad, port or pin moves.
DRC_CHECK_VARIABLES = BUILD=$(DRC_BUILD) SETTINGS=$(DRC_SETTINGS) CHECKS_DIR=$(DRC_CHECKS) \
	CHECK_PLACED_DEF=$(DRC_FINAL_DEF) LANE_TABLE_DOC=doc/lane_table_1_2.rst \
	SCAN_NETLIST=$(DRC_BUILD)/final/$(DESIGN).v SCAN_CHAIN_REPORT=$(BUILD)/place/scan_chains.rpt \
	PIN_LIST_STEM=doc/pin_list PIN_LIST_PLACED_DEF=$(DRC_FINAL_DEF) PIN_LIST_NETLIST=$(ECO_NETLIST)
DRC_CHECK_TARGETS := check-clocks check-crosstalk lane-table check-topmetal2 check-utilization \
	scan-flush check-pin-list
.PHONY: $(addprefix drc-,$(DRC_CHECK_TARGETS)) drc-checks
$(addprefix drc-,$(DRC_CHECK_TARGETS)): drc-%: $(DRC_FINAL_GDS)
	@$(MAKE) --no-print-directory $(DRC_CHECK_VARIABLES) --assume-old=$(DRC_FINAL_GDS) $*

# Every own check of release 1.2; each runs, and the target fails if any fails
drc-checks: $(DRC_FINAL_GDS)
	@status=0; \
	for step in $(addprefix drc-,$(DRC_CHECK_TARGETS)); do \
		echo "drc-checks: $$step"; \
		if $(MAKE) --no-print-directory $$step; then echo "drc-checks: passed: $$step"; \
		else echo "drc-checks: FAILED: $$step"; status=1; fi; \
	done; \
	exit $$status

# The stage's own checks on bad inputs
# The stage runs on release 1.0's grid database, which already holds the pad
# links and bond pad vias. With the stage's settings it must pass. It must
# stop with each of its own messages with a bad setting, on the database as
# changed by a case script after it is read, and in its result check on the
# database as read with one cell moved. Each line of the case list holds the
# name, script, settings and the expected messages, split by '|'.
DRC_FAULTS := $(DRC_BUILD)/faults
.PHONY: drc-eco-fault
drc-eco-fault: $(BUILD)/grid/$(DESIGN).odb
	@rm -rf $(DRC_FAULTS)
	@while IFS='|' read -r name script settings expected; do \
		folder=$(DRC_FAULTS)/$$name; mkdir -p $$folder/release/final; \
		ln -sfn $(abspath $(BUILD)/grid/$(DESIGN).odb) $$folder/release/final/$(DESIGN).odb; \
		FCSA_BUILD=$$folder FCSA_SETTINGS=$$settings FCSA_RELEASE_BUILD=$$folder/release \
			$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $$script < /dev/null > $$folder/run.log 2>&1; \
		status=$$?; \
		if [ "$$expected" = pass ]; then \
			[ $$status -eq 0 ] || { tail -5 $$folder/run.log; echo "$$name: the stage stopped on the grid database"; exit 1; }; \
			grep -v '^removed: ' $$folder/eco/drc_eco.rpt | sed "s/^/$$name: /"; \
			continue; \
		fi; \
		[ $$status -ne 0 ] || { echo "$$name: the stage passed a bad input"; exit 1; }; \
		echo "$$expected" | tr '|' '\n' > $$folder/expected.txt; \
		while read -r line; do grep -qF -- "$$line" $$folder/run.log \
			|| { tail -5 $$folder/run.log; echo "$$name: the stage stopped without '$$line'"; exit 1; }; \
		done < $$folder/expected.txt; \
		echo "$$name: stopped as expected: $$(grep -m1 'FLOW ERROR' $$folder/run.log)"; \
	done < tests/cases/drc_eco/cases.txt

# Pictures of the ECO's changes
# Release 1.1's final GDS beside release 1.2's, in three windows: the
# narrowed pad link at the south ring, one core supply pad's bond pad, and
# small fill squares.
.PHONY: drc-pictures
drc-pictures: $(DRC_FINAL_GDS)
	$(KLAYOUT_PYTHON) scripts/drc_eco_picture.py $(ECO_FINAL_GDS) $(DRC_FINAL_GDS) doc/images
