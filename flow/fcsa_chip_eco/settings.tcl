# Functional ECO settings

# Start database
# The ECO starts from the release's final database, which the release's own
# flow rebuilds in its build folder.
if {[info exists ::env(FCSA_RELEASE_BUILD)]} {
    set release_dir $::env(FCSA_RELEASE_BUILD)
} else {
    set release_dir build/fcsa_chip
}
set start_db $release_dir/final/$design_name.odb

# Names of what the ECO adds
set eco_prefix eco_
set eco_filler_prefix ECO_FILLER_

# Room for new cells
# Fillers are taken out only around each new cell, so that every other
# filler keeps its name and place. A window of two cell rows above and below
# and 8 um to each side held 24 gates in the first trials.
set eco_window_x 8.0
set eco_window_rows 2

# Cells that the sweep may remove
# Only logic cells are swept. Registers, clock gates, macros, pads and
# physical cells stay even without loads.
set eco_sweep_exclude {
    sg13g2_sdf* sg13g2_dfrbp* sg13g2_slgcp* sg13g2_lgcp* sg13g2_dll* sg13g2_dlh*
    sg13g2_IOPad* sg13g2_fill* sg13g2_decap* sg13g2_antenna* RM_IHPSG13* bondpad*
}

# Repair of the changed paths
# Repair runs only when the routed patch leaves a negative slack, with the
# margins of the release's routed ECO.
set eco_repair_setup_margin $eco_setup_margin
set eco_repair_hold_margin $eco_hold_margin

# Receive lanes
# The release's routed repair put delay cells on all 21 lanes although every
# lane met hold before it, by 1.0 ns at the slow corner without them. The
# specification asks for delay cells only under 0.3 ns, so the ECO takes
# them off.
set eco_remove_lane_delay_cells 1
set receive_ports {rx_data[*] rx_sigdet}

# Options of the hold repair that a tool hook may set
set eco_hold_repair_options {}

# New registers
# A new register takes the scan twin of its flop and a clock tree leaf with
# room under the library's fanout limit of 8.
set eco_clock_leaf_fanout 8
# Only leaves that the tree builder made are joined, which keeps the receive
# capture taps, balanced by hand, as they are. A new register is drawn to
# within the reach of its leaf's nearest pin, so that its clock wire adds
# little to the leaf's delay.
set eco_clock_leaf_pattern clknet_leaf_*
set eco_clock_leaf_reach 60.0

# Fanout limit of the library, for new loads on nets that the layout has
set eco_fanout_limit 8

# Nets with more pins than this do not pull new cells towards them
set eco_placement_net_pins 16

# New cells that a patch places beside a named instance, by cell name
set eco_anchors [dict create]
