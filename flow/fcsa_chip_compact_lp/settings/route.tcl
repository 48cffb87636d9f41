# Routing settings of release 2.1

source flow/fcsa_chip_compact/settings/route.tcl

# SRAM output buffers after the routed ECO
# Each stands 2 um outside the 20 um macro halo, and the search for outputs
# over their limit repeats up to three times on the routed result.
set macro_output_buffer sg13g2_buf_4
set macro_output_distance 22.0
set macro_output_rounds 3

# Hold margin of the routed ECO
# The new gates put two shift-mode hold paths from the SPI read data at
# -0.037 ns without coupling, which the repair, timing coupling, saw as met.
# A margin of 0.05 ns, the chip's own, covers what coupling hides.
set eco_hold_margin 0.05
