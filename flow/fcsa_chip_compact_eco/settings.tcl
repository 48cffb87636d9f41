# Functional ECO settings of release 2.2

# Receive lanes
# Release 2.1's lanes keep the cells that its own layout gave them.
set eco_remove_lane_delay_cells 0
