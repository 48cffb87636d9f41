# Routing settings of the compact derivative

source flow/fcsa_chip/settings/route.tcl
source flow/fcsa_chip_compact/port_timing.tcl


# Global routing capacity
# The chip cuts Metal2 and Metal3 hardest so that detailed routing runs
# faster. The derivative's band under the bank row carries the same wires in
# less area, and at those cuts global routing left 30 to 50 cells over by one
# track, while its own estimate put the tightest area at 92 to 97% of what
# detailed routing can fill. Detailed routing of the derivative takes seconds,
# so both layers give global routing more of their tracks.
dict set layer_adjustments Metal2 0.5
dict set layer_adjustments Metal3 0.4

# Hold margin of the routed ECO
# The routed repair times coupling. On a tree that is skewed by design, as
# the derivative's bank delay cells make it, its setup repair mends hold
# again with a margin of 0.1 ns of its own. That added 535 hold buffers, two
# to three on each receive lane and unevenly, and the receive spread at slow
# rose to 0.72 ns. Hold is repaired first, at a margin of 0, since the
# coupling in the repair's timing already stands for what neighbours take.
set eco_hold_first 1
set eco_hold_margin 0.0
