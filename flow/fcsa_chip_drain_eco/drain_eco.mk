# Releases 1.4 and 2.4: functional ECO of the drain's short end
#
# The patches of eco/drain/rtl and eco/drain/tb go onto a copy of the source
# of release 1.3 (for release 1.4) and of release 2.2 (for release 2.4), and
# the ECO stage starts from that release's final database with its settings.
# The receive lane cells of flow/fcsa_chip_drain_eco/lane_cells.tcl follow
# the netlist patch. The make targets are drain-1-4-* and drain-2-4-*.

DRAIN_RTL_PATCHES := $(sort $(wildcard eco/drain/rtl/*.patch))
DRAIN_TB_PATCHES := $(sort $(wildcard eco/drain/tb/*.patch))

# Release 1.4 on release 1.3
REL_1_4_RTL_PATCHES := $(DRAIN_RTL_PATCHES)
REL_1_4_TB_PATCHES := $(DRAIN_TB_PATCHES)
REL_1_4_PREFIX := drain_eco_
REL_1_4_FAULT_RUNS := drain_races
REL_1_4_PATCH_EXTRA := flow/fcsa_chip_drain_eco/lane_cells.tcl
REL_1_4_BASE := 1.3
REL_1_4_BASE_BUILD := $(DECO_BUILD)
REL_1_4_BASE_FINAL_GDS := $(DECO_FINAL_GDS)
REL_1_4_FAULT_LINES := eco/drain/bench_fault_lines_1_3.txt
REL_1_4_BASE_SOURCE := $(DECO_SOURCE)
REL_1_4_BASE_DESIGN := $(DECO_DESIGN)
REL_1_4_BASE_RTL_PATCHES = $(ECO_RTL_PATCHES) $(CECO_RTL_PATCHES)
REL_1_4_SETTINGS := $(DRC_SETTINGS)
REL_1_4_SETTINGS_FILES = $(DRC_SETTINGS_FILES)
REL_1_4_CHAINS := $(BUILD)/place/scan_chains.rpt
REL_1_4_CHECK_VARIABLES := PIN_LIST_STEM=doc/pin_list

# Release 2.4 on release 2.2
REL_2_4_RTL_PATCHES := $(DRAIN_RTL_PATCHES)
REL_2_4_TB_PATCHES := $(DRAIN_TB_PATCHES)
REL_2_4_PREFIX := drain_eco_
REL_2_4_FAULT_RUNS := drain_races
REL_2_4_PATCH_EXTRA := flow/fcsa_chip_drain_eco/lane_cells.tcl
REL_2_4_BASE := 2.2
REL_2_4_BASE_BUILD := $(CECO_BUILD)
REL_2_4_BASE_FINAL_GDS := $(CECO_FINAL_GDS)
REL_2_4_FAULT_LINES := eco/drain/bench_fault_lines_2_2.txt
REL_2_4_BASE_SOURCE := $(CECO_SOURCE)
REL_2_4_BASE_DESIGN := $(CECO_DESIGN)
REL_2_4_BASE_RTL_PATCHES = $(ECO_RTL_PATCHES) $(LP_RTL_PATCHES) $(CECO_RTL_PATCHES)
REL_2_4_SETTINGS := $(LP_SETTINGS)
REL_2_4_SETTINGS_FILES = $(LP_SETTINGS_SOURCES) $(sort $(wildcard $(LP_SETTINGS)/*.tcl))
REL_2_4_CHAINS := $(LP_BUILD)/place/scan_chains.rpt
REL_2_4_CHECK_VARIABLES := PIN_LIST_STEM=doc/pin_list_2_0 UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT)

$(eval $(call release_eco,1_4,1-4,1.4,drain))
$(eval $(call release_eco,2_4,2-4,2.4,drain))
$(eval $(call release_equivalence,1_4,1-4,1.4,drain))
$(eval $(call release_equivalence,2_4,2-4,2.4,drain))
