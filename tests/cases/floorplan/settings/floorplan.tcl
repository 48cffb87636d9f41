# Floorplan settings of the bad case

set pad_gap 1.0
set pad_order(south) {p[0] p[1] p[2] p[3]}
set pad_order(north) {
    si[0] si[1] si[2] si[3] si[4] si[5] si[6] si[7]
}
set pad_order(west) {ref_clk rx_clk spi_clk}
set pad_order(east) {}
set signal_layers Metal1-Metal5
set utilization_range {0.45 0.60}
set bank_channel 40.0
set bank_middle_channel 80.0
set bank_orientation R0
set macro_halo 20.0
set spi_region_pattern u_core/u_spi_port/*
set spi_region_size {160.0 240.0}
