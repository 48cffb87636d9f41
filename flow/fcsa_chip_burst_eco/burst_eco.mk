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

$(eval $(call release_eco,1_5,1-5,1.5,burst))
$(eval $(call release_eco,2_5,2-5,2.5,burst))
$(eval $(call release_equivalence,1_5,1-5,1.5,burst))
$(eval $(call release_equivalence,2_5,2-5,2.5,burst))
