# Clock tree settings of release 2.1

source flow/fcsa_chip_compact/settings/clock.tcl

# Tree cells below the trunk
# Release 2.0's clock trees hold 1,073 sg13g2_buf_16, nearly all of them
# cluster buffers of the tree builder below the clock gates, where a smaller
# buffer meets the slew limit at a fraction of the input load and internal
# power. Without it the same RTL drew 0.31 mW less on the workload.
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
