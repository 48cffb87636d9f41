# Releases 1.5 and 2.5: functional ECO of the slot release
#
# The patches of eco/burst/rtl and eco/burst/tb go onto a copy of the source
# of release 1.4 (for release 1.5) and of release 2.4 (for release 2.5), and
# the ECO stage starts from that release's final database with its settings.
# The make targets are burst-1-5-* and burst-2-5-*.

BURST_RTL_PATCHES := $(sort $(wildcard eco/burst/rtl/*.patch))
BURST_TB_PATCHES := $(sort $(wildcard eco/burst/tb/*.patch))

# Release 1.5 on release 1.4
REL_1_5_RTL_PATCHES := $(BURST_RTL_PATCHES)
REL_1_5_TB_PATCHES := $(BURST_TB_PATCHES)
REL_1_5_PREFIX := burst_eco_
REL_1_5_FAULT_RUNS := offer_reuse
REL_1_5_PATCH_EXTRA :=
REL_1_5_BASE := 1.4
REL_1_5_BASE_BUILD := $(REL_1_4_BUILD)
REL_1_5_BASE_FINAL_GDS := $(REL_1_4_FINAL_GDS)
REL_1_5_FAULT_LINES := eco/burst/bench_fault_lines_1_4.txt
REL_1_5_BASE_SOURCE := $(REL_1_4_SOURCE)
REL_1_5_BASE_DESIGN := $(REL_1_4_DESIGN)
REL_1_5_BASE_RTL_PATCHES = $(REL_1_4_BASE_RTL_PATCHES) $(REL_1_4_RTL_PATCHES)
REL_1_5_SETTINGS := $(REL_1_4_SETTINGS)
REL_1_5_SETTINGS_FILES = $(REL_1_4_SETTINGS_FILES)
REL_1_5_CHAINS := $(REL_1_4_CHAINS)
REL_1_5_CHECK_VARIABLES := $(REL_1_4_CHECK_VARIABLES)

# Release 2.5 on release 2.4
REL_2_5_RTL_PATCHES := $(BURST_RTL_PATCHES)
REL_2_5_TB_PATCHES := $(BURST_TB_PATCHES)
REL_2_5_PREFIX := burst_eco_
REL_2_5_FAULT_RUNS := offer_reuse
REL_2_5_PATCH_EXTRA :=
REL_2_5_BASE := 2.4
REL_2_5_BASE_BUILD := $(REL_2_4_BUILD)
REL_2_5_BASE_FINAL_GDS := $(REL_2_4_FINAL_GDS)
REL_2_5_FAULT_LINES := eco/burst/bench_fault_lines_2_4.txt
REL_2_5_BASE_SOURCE := $(REL_2_4_SOURCE)
REL_2_5_BASE_DESIGN := $(REL_2_4_DESIGN)
REL_2_5_BASE_RTL_PATCHES = $(REL_2_4_BASE_RTL_PATCHES) $(REL_2_4_RTL_PATCHES)
REL_2_5_SETTINGS := $(REL_2_4_SETTINGS)
REL_2_5_SETTINGS_FILES = $(REL_2_4_SETTINGS_FILES)
REL_2_5_CHAINS := $(REL_2_4_CHAINS)
REL_2_5_CHECK_VARIABLES := $(REL_2_4_CHECK_VARIABLES)

# Supply vias stage of both releases, between the ECO and the final stage
# (flow/fcsa_chip_burst_eco/pad_vias.tcl), and the own DRC of the kit's
# pad ring cells with what the top draws over them
REL_1_5_FINAL_START := build/fcsa_chip_burst_1_5/pad_vias/$(DESIGN).odb
REL_1_5_FINAL_AFTER := build/fcsa_chip_burst_1_5/pad_vias/inputs.sha256
REL_1_5_EXTRA_CHECKS := burst-1-5-pad-drc burst-1-5-pad-drc-fault
REL_2_5_FINAL_START := build/fcsa_chip_burst_2_5/pad_vias/$(DESIGN).odb
REL_2_5_FINAL_AFTER := build/fcsa_chip_burst_2_5/pad_vias/inputs.sha256
REL_2_5_EXTRA_CHECKS := burst-2-5-pad-drc burst-2-5-pad-drc-fault

$(eval $(call release_eco,1_5,1-5,1.5,burst))
$(eval $(call release_eco,2_5,2-5,2.5,burst))
$(eval $(call release_equivalence,1_5,1-5,1.5,burst))
$(eval $(call release_equivalence,2_5,2-5,2.5,burst))

# Supply vias stage: the ECO's database without the grid's TopVia2 arrays
# over the pads' own
define burst_pad_vias
$$(REL_$(1)_FINAL_AFTER): $$(REL_$(1)_BUILD)/eco/inputs.sha256 FORCE
	$$(call write_stamp,$$< $$(SETUP) flow/fcsa_chip_burst_eco/pad_vias.tcl)

$$(REL_$(1)_FINAL_START): $$(REL_$(1)_FINAL_AFTER) $$(REL_$(1)_ECO_DB)
	@echo "burst-$(2) supply vias: the grid's TopVia2 arrays taken off the pads' own"
	@mkdir -p $$(REL_$(1)_BUILD)/pad_vias
	@$$(REL_$(1)_VARIABLES) $$(LAYOUT_TOOL) -threads 8 -exit flow/fcsa_chip_burst_eco/pad_vias.tcl \
		> $$(REL_$(1)_BUILD)/pad_vias/pad_vias.log 2>&1 || { tail -25 $$(REL_$(1)_BUILD)/pad_vias/pad_vias.log; exit 1; }
	@grep '^pad_vias:' $$(REL_$(1)_BUILD)/pad_vias/pad_vias.log

.PHONY: burst-$(2)-pad-vias burst-$(2)-pad-drc burst-$(2)-pad-drc-fault
burst-$(2)-pad-vias: $$(REL_$(1)_FINAL_START)

# The kit's DRC decks on windows around the pad ring cells of the final GDS
# (scripts/check_pad_drc.py), side by side: the main deck's back-end tables
# around every pad ring cell, and the whole main deck with the extra rules
# around the core supply pads, where the grid meets the pads' own vias
burst-$(2)-pad-drc: $$(REL_$(1)_FINAL_GDS)
	@$$(call pad_drc,$$(REL_$(1)_FINAL_GDS),$$(REL_$(1)_CHECKS)/pad_drc)

# Bad case: release $$(REL_$(1)_BASE)'s final GDS, whose grid has the arrays over
# the core supply pads' own TopVia2, must fail both runs on TV2.a and TV2.b
burst-$(2)-pad-drc-fault: $$(REL_$(1)_BASE_FINAL_GDS)
	@if $$(call pad_drc,$$(REL_$(1)_BASE_FINAL_GDS),$$(REL_$(1)_CHECKS)/pad_drc_fault) \
		> $$(REL_$(1)_CHECKS)/pad_drc_fault.log 2>&1; then \
		grep 'passed' $$(REL_$(1)_CHECKS)/pad_drc_fault.log; \
		echo "the pad ring DRC passed release $$(REL_$(1)_BASE)'s GDS"; exit 1; fi
	@for run in ring supply; do for rule in TV2.a TV2.b; do \
		grep "^check_pad_drc: FAIL $$$$rule " $$(REL_$(1)_CHECKS)/pad_drc_fault/$$$$run.log \
			|| { echo "the $$$$run run did not fail on $$$$rule"; exit 1; }; done; done
	@echo "the pad ring DRC failed release $$(REL_$(1)_BASE)'s GDS on TV2.a and TV2.b as expected"
endef

PAD_DRC_PARTS := 4

# Both runs of the pad ring DRC on a GDS ($(1)) into a folder ($(2)); prints
# both logs and fails if either run fails
define pad_drc
mkdir -p $(2); \
$(KLAYOUT_PYTHON) scripts/check_pad_drc.py $(1) --work $(2)/ring --back-end --parts $(PAD_DRC_PARTS) \
	> $(2)/ring.log 2>&1 & ring=$$!; \
$(KLAYOUT_PYTHON) scripts/check_pad_drc.py $(1) --work $(2)/supply --cells 'sg13g2_IOPad(Vdd|Vss)$$' \
	--parts $(PAD_DRC_PARTS) > $(2)/supply.log 2>&1; supply=$$?; \
wait $$ring; ring=$$?; \
echo "pad ring DRC, back-end tables around every pad ring cell:"; cat $(2)/ring.log; \
echo "pad ring DRC, main deck and extra rules around the core supply pads:"; cat $(2)/supply.log; \
test $$ring -eq 0 && test $$supply -eq 0
endef
$(eval $(call burst_pad_vias,1_5,1-5))
$(eval $(call burst_pad_vias,2_5,2-5))
