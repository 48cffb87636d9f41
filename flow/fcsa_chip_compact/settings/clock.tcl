# Clock tree settings of the compact derivative

source flow/fcsa_chip/settings/clock.tcl
source flow/fcsa_chip_compact/port_timing.tcl

# Bank delay cells
# The derivative places about 2,200 registers at the two ends beside the bank
# row, so the core's tree spans the whole core height there. It has one level
# more and 42% more wire than the chip's, and its leaves arrive 0.35 ns later,
# while the banks keep their arrival, so even the slowest buffer left the
# SRAM clock pins 0.72 ns ahead of the latest core leaf. Delay cells with the
# drive of sg13g2_buf_1, and so the same edge, let a bank stage follow the
# core.
lappend bank_delay_cells sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1


# Reach of a tap from its trunk stop, in um
# The derivative's two bank spines time within 0.01 ns of each other, and the
# divider took the far one, 1.3 mm from its pin, with a 194 ps edge at the
# typical corner.
set tap_reach 800.0
