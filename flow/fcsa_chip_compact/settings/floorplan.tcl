# Floorplan settings of the compact derivative

source flow/fcsa_chip/settings/floorplan.tcl

# Core
# Release 1.1's final layout holds 1,834,537 um2 of cells and macros (run 012).
# At about 71% that needs 2,583,855 um2, which at the core width of 4416.48 um
# is 585.0 um, rounded up to 155 rows of 3.78 um.
set core_height 585.9
set utilization_range {0.65 0.75}
