# Functional ECO settings of release 2.5

# Receive lanes
# The lanes keep the cells of release 2.4's layout.
set eco_remove_lane_delay_cells 0

# Names of what the ECO adds
# The names of the earlier ECOs stay in the layout, so this one takes its own.
set eco_prefix burst_eco_
set eco_filler_prefix BURST_ECO_FILLER_

# Scan chains
# Release 2.4 keeps release 2.1's chains, so the report is release 2.1's. The
# start database was chosen before this file is read and stays release 2.4's.
set release_dir build/fcsa_chip_compact_lp
