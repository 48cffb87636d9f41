# Floorplan settings of the compact derivative

source flow/fcsa_chip/settings/floorplan.tcl

# Core
# Release 1.1's final layout holds 1,834,537 um2 of cells and macros (run 012).
# At about 71% that needs 2,583,855 um2, which at the core width of 4416.48 um
# is 585.0 um, rounded up to 155 rows of 3.78 um.
set core_height 585.9
set utilization_range {0.65 0.75}

# Bank register stages
# Each stage's 195 cells, about 10,000 um2 with scan flops, fill about half of
# a band 11 rows deep under its bank.
set bank_stage_pattern {^u_core/u_bank_arbiter/g_bank\[(\d+)\]\.u_stage/}
set bank_stage_depth 41.58
