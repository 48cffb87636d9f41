# Functional ECO settings of release 1.4

# Receive lanes
# The lanes keep the cells of release 1.3's layout.
set eco_remove_lane_delay_cells 0

# Names of what the ECO adds
# The names of the earlier ECOs stay in the layout, so this one takes its own.
set eco_prefix drain_eco_
set eco_filler_prefix DRAIN_ECO_FILLER_

# Scan chains
# The stage reads the chain report from the release folder's place stage.
# Release 1.3 keeps release 1.0's chains, so the report is release 1.0's. The
# start database was chosen before this file is read and stays release 1.3's.
set release_dir build/fcsa_chip

# Receive lane cells
# The gate pairs before each capture register, NAND then NOR, which narrow
# the receive lane spread taken over both edges
set eco_lane_pairs {sg13g2_nand4_1 sg13g2_nor4_1}

# Room for new cells
# The capture registers stand in the core's first rows above their pads, two
# to a few microns apart, so each lane's cells need a wider window of fillers
# cleared beside its register than the stage's default.
set eco_window_x 30.0
set eco_window_rows 4
