# Clock tree settings of release 2.3

source flow/fcsa_chip_compact_lp/settings/clock.tcl

# Planned ref_clk leaves
# The specification's section on release 2.3's clock plan derives these
# settings from release 2.2's placement.
set leaf_plan_script flow/fcsa_chip_compact_tree/leaves.tcl

# Leaf regions: strips of the core's full height, so that they take the band
# under the bank row, the end zones beside it and the bank channels alike.
# The edges are in um. Each eighth of the core's width is cut into strips of
# about 200 register clock pins by their places in release 2.2's placement;
# they were written by scripts/leaf_grid.py from that placement
# (make tree-leaf-grid) and are fixed here, so that another netlist gets the same
# grid.
set leaf_region_edges {
    380.16 459.60 531.60 586.80 640.56 695.28 757.20 932.22
    1155.60 1484.28
    2036.34
    2274.00 2447.76 2588.40
    2703.60 2894.16 3140.46
    3410.64 3692.52
    3897.36 4244.58
    4476.24 4552.56 4635.12 4713.36 4796.64
}

# Distribution: a binary tree over the core's width down to one tap an
# eighth, at most eight region drivers a tap. The cells are given by depth
# from the taps up: the eighths' taps (276 um from their quarter) take
# sg13g2_buf_4, the quarters (552 um from their half) sg13g2_buf_8, the
# halves, 1,104 um from the root, and the root sg13g2_buf_16, since an
# sg13g2_buf_8 drove 1.3 mm with a 194 ps edge at the typical corner against
# the 150 ps limit. Each region driver, an sg13g2_buf_4, drives at most eight
# tree buffers of its region, or the two buffers of a split root. With
# sg13g2_buf_8 in both places, release 2.3 drew 36.45 mW on the sign-off
# workload against the goal of 36.3 mW, 0.35 mW of it in the 24 region
# drivers.
set leaf_branches 8
set leaf_distribution_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_root_cell sg13g2_buf_16
set leaf_driver_cell sg13g2_buf_4

# Trims
# A region driver or a bank delay stage may take a chain of up to
# leaf_trim_length buffers of leaf_trim_cell in front of it, each chain also
# with one of leaf_trim_ends after it. On global routes one sg13g2_buf_1 added
# 0.10 to 0.19 ns; the end gives the steps between.
set leaf_trim_cell sg13g2_buf_1
set leaf_trim_length 10
set leaf_trim_ends {sg13g2_buf_2}

# Aim of the core, in ns from the ref_clk port on global routes
# In the shift mode the receive domain runs from a test tap on the nearest
# trunk or distribution stop. The earliest stop in reach of the rx_clk mux
# arrives at 1.44 ns on global routes, and the mux (0.47 ns) and the receive
# tree (1.08 ns) bring the domain to 2.99 ns, while the latest region came to
# 2.70 ns: the shift spread was 0.714 ns in the first routed layout. The
# regions' mean is therefore lifted to 2.9 ns. The first layout that lifted
# each region by its own trim drew 37.73 mW on the sign-off workload against
# the goal of 36.3 mW, 0.41 mW of it in 141 trim buffers of sg13g2_buf_2, so
# the lift is one chain of up to leaf_lift_length sg13g2_buf_8 in front of
# the distribution's root.
set leaf_aim_ns 2.9
set leaf_lift_cell sg13g2_buf_8
set leaf_lift_length 6

# SRAM clock pins: chains of buffers
set leaf_macro_chains {
    {}
    {sg13g2_buf_1}
    {sg13g2_buf_1 sg13g2_buf_1}
    {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1}
    {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1}
}

# Transmit clock divider
# The divider is aimed this far ahead of the core registers' mean, inside the
# window between the shift mode's bound (1.0 ns from the port registers'
# mean, which the test tap puts at the core's mean) and the 3.5 ns target for
# the functional tx_clk_div sinks, which follow the divider by about 1.25 ns
# (design review C1). In the first routed layout they followed it by 1.19 ns
# at the slow corner.
set divider_lead_ns 0.75

# Bank delay stages
# The regions' aim brings the core's registers about 0.25 ns later than the
# longest of release 2.1's bank delay cells can bring a bank stage. With
# sg13g2_dlygate4sd3_1 added, global routes put the bank stages among the
# core's registers, but the extracted layout put their means 0.1 to 0.3 ns
# after the regions', and the SRAM clock pins after them, up to 0.55 ns after
# the earliest core register. Each bank's delay stage keeps the first cell,
# sg13g2_buf_2, and takes a trim of buffers in front of it, aimed with the
# regions. (With release 2.2's sg13g2_dlygate4sd2_1 as the stage's cell the
# trims took fewer buffers, but on release 2.0's netlist the banks then came
# 0.15 to 0.2 ns after the regions, which a trim cannot take back.)
set bank_delay_cells {sg13g2_buf_2}
set leaf_trim_banks 1

# Delay on the test muxes' taps
# In the first layout with the regions' aim the tx_clk mux's tap came to
# 1.86 ns on global routes against an aim of 2.26 ns with the largest of
# release 2.1's choices, and in the shift mode the port registers were the
# earliest ref_clk sinks, 0.52 ns before the latest.
lappend test_delay_cells sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1

# Tree cells below the region drivers
# Release 2.3's first layouts drew 37.23 to 37.73 mW on the sign-off workload
# against the goal of 36.3 mW. Below the region drivers the tree builder had
# put 96 sg13g2_buf_8 at the leaves, which drew 1.21 mW, where release 2.2's
# core tree had 114 sg13g2_buf_2 at 0.79 mW and 38 sg13g2_buf_8 at 0.75 mW.
# The trees below the region drivers and the bank stages, their gates'
# included, are built of sg13g2_buf_2 and sg13g2_buf_4. The trees of the other
# clocks keep release 2.1's cells: with these for all, the receive FIFO's
# gated entries came 0.67 ns after the capture registers, over the rx_clk
# spread limit of 0.5 ns. With these for the region nets alone, the chip drew
# 36.69 mW.
set leaf_clock_cells {sg13g2_buf_2 sg13g2_buf_4}

# Balance below the region drivers
# At release 2.1's skew bound of 0.25 ns the tree builder put up to seven
# levels of buffers between a region driver and its free-running registers,
# to meet the clock gates' branches, and the regions' trees held 210 buffers
# above their 218 leaf buffers, where release 2.2's core tree had 39 above
# 152. Those chains run at the full clock rate. The regions are balanced with
# one another by the trims, so their nets are built with the chip's bound of
# 0.35 ns, and the other trees keep release 2.1's 0.25 ns: at 0.35 ns for all,
# the rx_clk tree's spread rose to 0.572 ns against its 0.5 ns limit. A split
# root's buffers are sg13g2_buf_2, which drive at most eight tree buffers
# beside the region driver (sixteen sg13g2_buf_8 drew 0.23 mW, fourteen
# sg13g2_buf_4 0.17 mW).
set leaf_skew_limit 0.35
set split_cell sg13g2_buf_2

# Receive capture spine
# Behind release 2.1's delay cell, release 2.3's layouts put the receive
# logic, the receive FIFO's gated entries last, 0.40 to 0.67 ns after the
# capture registers at the slow corner, against the rx_clk spread limit of
# 0.5 ns (0.26 ns in release 2.1), while the clock gates moved during
# placement and drew the receive logic 1.2 mm from its mux. The capture spine
# takes the next delay cell, with which the spread is 0.42 ns.
set rx_capture_delay_cell sg13g2_dlygate4sd2_1
