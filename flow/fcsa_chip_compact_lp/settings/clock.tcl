# Clock tree settings of release 2.1

source flow/fcsa_chip_compact/settings/clock.tcl

# Tree cells below the trunk
# Release 2.0's clock trees hold 1,073 sg13g2_buf_16, nearly all of them
# cluster buffers of the tree builder below the clock gates, where a smaller
# buffer meets the slew limit at a fraction of the input load and internal
# power. Without it the same RTL drew 0.31 mW less on the workload.
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Receive capture spine
# The receive FIFO's gates are the first in the rx_clk tree, and the tree
# builder brings the other receive registers 0.2 ns later to meet their
# leaves, which took the rx_clk spread to 0.548 ns at the slow corner against
# capture registers that start at the mux. A delay cell before the capture
# spine takes them along.
set rx_capture_delay_cell sg13g2_dlygate4sd1_1

# Tree balance
# Below the new gates the tree builder left the core's leaves 0.73 to 1.10 ns
# apart at the slow corner at a skew bound of 0.35 ns, and met the 0.7 ns
# ref_clk spread at 0.25 ns. A root that is split over more buffers gets them
# at its driver, so that every group gets the same added delay.
set tree_skew_limit 0.25
set split_at_driver 1

# Early tap for the transmit clock divider
# In the shift mode sign-off holds the divider within 1.2 ns of the port
# registers' mean arrival, which the deeper tree raised to 2.70 ns at the slow
# corner. At an aim of 1.5 ns the divider took a trunk stop at 1.39 ns on
# global routes, 1.48 ns from the mean, with a 338 ps clock edge, and at
# 1.7 ns a spine stop at 1.63 ns, still 1.25 ns from the mean. Its tap may now
# take a delay cell to reach a later aim.
set divider_tap_ns 1.85
set divider_delay_cells {none sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Reach of the early taps
# Release 2.1's placement puts the divider 1.0 mm from the nearest trunk stop,
# beyond the compact derivative's reach of 800 um, and with no stop in reach
# every stop is tried: the divider took the west spine 2.9 mm away, and its
# clock edge was 604 ps at the typical corner against the 150 ps limit. A
# tap buffer drove 1.3 mm with a 194 ps edge, so a reach of 1.1 mm keeps the
# edge inside the limit.
set tap_reach 1100.0
