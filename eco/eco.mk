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
# The patch compares the release's synthesized netlist with the patched one
# and takes its drivers from the netlist of the release's final database.
ECO_PATCH := $(ECO_BUILD)/patch/patch.tcl

$(ECO_BUILD)/patch/inputs.sha256: $(ECO_NETLIST) $(FINAL_GDS) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(ECO_NETLIST) $(BUILD)/final/$(DESIGN).v scripts/eco_patch.py)

$(ECO_PATCH): $(ECO_BUILD)/patch/inputs.sha256
	@python3 scripts/eco_patch.py --release $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
		--layout $(BUILD)/final/$(DESIGN).v $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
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
