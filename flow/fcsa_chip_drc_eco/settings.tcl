# Functional ECO settings of release 1.3

# Receive lanes
# Release 1.1's ECO already took the delay cells off the lanes, and release
# 1.2 keeps its cells, so the lanes stay as they are.
set eco_remove_lane_delay_cells 0

# Names of what the ECO adds
# Release 1.1's ECO already named its cells, nets and fillers with the
# stage's default prefixes, which the layout keeps.
set eco_prefix reset_eco_
set eco_filler_prefix RESET_ECO_FILLER_

# Scan chains
# The stage reads the chain report from the place folder of the release
# folder. Release 1.2 has no place stage of its own: it keeps release 1.1's
# chains, which are release 1.0's, so the report is release 1.0's. The start
# database was chosen before this file is read and stays release 1.2's.
set release_dir build/fcsa_chip
