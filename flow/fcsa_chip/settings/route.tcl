# Routing settings

set layout_threads 6

# Signal layers
# Metal1 carries the cell rails and pins, so signal wires start on Metal2.
# TopMetal2 is left to the supplies.
set route_signal_layers Metal2-TopMetal1
set route_clock_layers Metal2-TopMetal1

# Global routing capacity
# Crowding on Metal2 slows detailed routing most, so its capacity is cut
# hardest.
set layer_adjustments {
    Metal2    0.65
    Metal3    0.5
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.15
}

# Gate before detailed routing
# Tracks over the cut capacity of the global routing grid
set max_overflow 50
set min_global_route_wns -0.3
# Every clock's setup slack at global route stops the flow.
set gated_clocks {ref_clk tx_clk_div tx_clk rx_clk emu_clk spi_clk}

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 3

# Routed ECO
# Repair there times crosstalk on the wires that it has before routing its
# changes. Routing the new cells moved the worst coupled setup slack by up to
# 0.07 ns, so the repair keeps 0.2 ns in hand.
set eco_setup_margin 0.2
# Hold slack there already holds what switching neighbours take, so the
# hold margin of the placed repair would be paid twice. Half of it keeps
# 0.08 ns of hold without crosstalk at the fast corner.
set eco_hold_margin 0.05

# Long nets that repair skips
set held_net_length 1000.0
set held_net_buffer sg13g2_buf_8

# Row fillers, without decap cells, which break the kit's rule M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing
set route_iterations 64
