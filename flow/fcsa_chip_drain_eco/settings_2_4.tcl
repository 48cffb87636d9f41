# Functional ECO settings of release 2.4

# Receive lanes
# The lanes keep the cells of release 2.2's layout.
set eco_remove_lane_delay_cells 0

# Names of what the ECO adds
# The names of release 2.2's ECO stay in the layout, so this one takes its own.
set eco_prefix drain_eco_
set eco_filler_prefix DRAIN_ECO_FILLER_

# Scan chains
# Release 2.2 keeps release 2.1's chains, so the report is release 2.1's. The
# start database was chosen before this file is read and stays release 2.2's.
set release_dir build/fcsa_chip_compact_lp

# Receive lane cells
# The gate pairs before each capture register, NAND then NOR, which narrow
# the receive lane spread taken over both edges
set eco_lane_pairs {sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_nand3_1 sg13g2_nor3_1}

# Room for new cells
# The capture registers stand in the core's first rows above their pads, two
# to a few microns apart, so each lane's cells need a wider window of fillers
# cleared beside its register than the stage's default.
set eco_window_x 30.0
set eco_window_rows 4
