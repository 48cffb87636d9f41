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
