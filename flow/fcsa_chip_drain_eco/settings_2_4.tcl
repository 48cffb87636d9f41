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
