# Clock tree settings

# Tree cells
set trunk_cell sg13g2_buf_16
set spine_cell sg13g2_buf_8
set tap_cell sg13g2_buf_8
set gate_buffer_cell sg13g2_buf_8

# Delay cells that the clock script chooses from by the arrivals it measures
# Each bank tap drives one of the first list, built with the first. Each test
# mux input may get one of the second.
set bank_delay_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8}
set test_delay_cells {none sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The kit's Liberty allows a fanout of 8, on clock nets too
set clock_fanout 8

# Tree limits
# The skew limit given to the tree builder leaves room below the
# specification's 0.5 ns (rx_clk) and 0.7 ns (ref_clk) for what routing adds.
# The slew limit at the slow corner keeps every clock pin under the
# 150 ps limit at the typical corner, where sign-off judges clock slew. A limit
# of 0.25 ns left five pins at 152 ps.
set tree_skew_limit 0.35
set tree_slew_limit 0.22

# ref_clk trunk
# Heights are fractions of the way from the core's south edge to the bank row.
set trunk_stops {0.02 0.45 0.97}

# Early tap for the transmit clock divider, ns from the ref_clk pad
set divider_tap_ns 1.5

# Receive and transmit spines: registers per tap
set spine_group 6

# Clock pins of each bank's own tap, by instance name
set bank_pattern {u_core/u_bank_arbiter/g_bank\[(\d+)\]\.u_stage/}

# Test clock muxes, each with its domain's functional clock
set test_muxes {
    rx_clk  u_core/u_clock_reset/u_rx_clk_mux/u_cell
    emu_clk u_core/u_clock_reset/u_emu_clk_mux/u_cell
    spi_clk u_core/u_clock_reset/u_spi_clk_mux/u_cell
    tx_clk  u_core/u_clock_reset/u_tx_clk_mux/u_cell
}
set divider_buffer u_core/u_clock_reset/u_tx_div_buf/u_cell
set hold_cell sg13g2_dlygate4sd3_1

# Timing repair after the tree
# The SRAM inputs need about 1.0 ns of hold at the slow corner, and a hold
# margin of 0.1 ns was needed for repair to reach all of them.
set hold_margin 0.1
set setup_margin 0.0

# Reported groups of clock pins: label, clocks, pin pattern
# In the shift mode ref_clk reaches every domain, so each domain is also
# reported as a group of ref_clk.
set clock_report_groups {
    "ref_clk SRAM clock pins"     ref_clk              */u_macro/A_CLK
    "ref_clk bank stages"         ref_clk              u_core/u_bank_arbiter/g_bank*
    "rx_clk capture registers"    {rx_clk ref_clk}     u_core/u_rx_link/u_capture/*
    "rx_clk domain"               ref_clk              u_core/u_rx_link/*
    "tx_clk_div output registers" {tx_clk_div ref_clk} u_core/u_tx_link/u_output/data_q*
    "emu_clk domain"              ref_clk              u_core/u_emu_port/*
    "spi_clk domain"              ref_clk              u_core/u_spi_port/*
}

# Clock pads by clock, from which insertion is reported
# The divided clocks start at the ref_clk pad.
set clock_roots {
    ref_clk    ref_clk
    tx_clk_div ref_clk
    rx_clk     rx_clk
    emu_clk    emu_clk
    spi_clk    spi_clk
}
