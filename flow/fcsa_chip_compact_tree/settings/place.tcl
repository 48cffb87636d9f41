# Placement settings of release 2.3

source flow/fcsa_chip_compact_lp/settings/place.tcl

# Clock gates among their registers, and the scan enable tree among its loads
# The clock plan gives each clock gate to the region of its registers'
# centroid, so the gates move there during placement, before the scan chains
# and the scan enable tree are built, rather than at the tree stage. The scan
# enable tree's top buffer, which the timing-driven placement had drawn 2.2 mm
# from its loads, returns to them after that placement (place_steps.tcl gives
# the figures).
set place_steps_script flow/fcsa_chip_compact_tree/place_steps.tcl

# A load of the held scan enable's pad buffer farther than this, in um, gets
# a repeater half way
set scan_enable_repeater sg13g2_buf_8
set scan_enable_repeater_reach 1500.0
