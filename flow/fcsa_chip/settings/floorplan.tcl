# Floorplan settings

# Pad ring
set pad_width 80.0
set pad_depth 180.0
set corner_size 180.0
set bond_pad_master bondpad_70x70
set bond_pad_depth 70.0
set seal_ring_margin 70.0
set pad_gap 1.0
set pad_filler_masters {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Pad order
# Signal pads are named by their port and found through it. Supply pads are
# named by instance. South and north run west to east, west and east run
# south to north.
set pad_order(south) {
    u_pad_iovdd_s0 u_pad_iovss_s0
    rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4]
    rx_data[5] rx_data[6] rx_data[7] rx_data[8] rx_data[9]
    rx_clk
    rx_data[10] rx_data[11] rx_data[12] rx_data[13] rx_data[14]
    rx_data[15] rx_data[16] rx_data[17] rx_data[18] rx_data[19]
    rx_sigdet
    u_pad_iovdd_s1 u_pad_iovss_s1
    u_pad_vdd_s0 ref_clk u_pad_vss_s0
    u_pad_iovdd_s2 u_pad_iovss_s2
    tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4]
    tx_data[5] tx_data[6]
    u_pad_iovdd_s3 u_pad_iovss_s3
    tx_data[7] tx_data[8] tx_data[9] tx_clk tx_data[10]
    tx_data[11] tx_data[12]
    u_pad_iovdd_s4 u_pad_iovss_s4
    tx_data[13] tx_data[14] tx_data[15] tx_data[16] tx_data[17]
    tx_data[18] tx_data[19]
}
set pad_order(north) {
    emu_in_data[0] emu_in_data[1] emu_in_data[2] emu_in_data[3]
    emu_in_data[4] emu_in_data[5] emu_in_data[6] emu_in_data[7]
    emu_in_valid emu_in_ready
    u_pad_vdd_n0 emu_clk u_pad_vss_n0
    emu_out_data[0] emu_out_data[1] emu_out_data[2] emu_out_data[3]
    u_pad_iovdd_n0 u_pad_iovss_n0
    emu_out_data[4] emu_out_data[5] emu_out_data[6] emu_out_data[7]
    emu_out_valid emu_out_ready
    u_pad_iovdd_n1 u_pad_iovss_n1
}
set pad_order(west) {
    spi_clk spi_cs_n
    u_pad_vdd_w0 u_pad_vss_w0
    spi_mosi spi_miso
    u_pad_iovdd_w0 u_pad_iovss_w0
}
set pad_order(east) {
    rst_n test_mode
    u_pad_vdd_e0 u_pad_vss_e0
    scan_en
}

# Supply pins, their nets and kinds
set supply_connections {
    VDD       VDD   power
    VSS       VSS   ground
    VDD!      VDD   power
    VDDARRAY! VDD   power
    VSS!      VSS   ground
    vdd       VDD   power
    vss       VSS   ground
    iovdd     IOVDD power
    iovss     IOVSS ground
}

# Core
# Frozen outline. Run 004 placed 1,819,318 um2 of cells and macros, which at
# 52% utilization needs a core of 3,498,688 um2. At the core width of
# 4416.48 um that is 792.2 um high, rounded up to 210 rows of 3.78 um.
set core_height 793.8
set core_ring_margin 60.0
set site CoreSite
set signal_layers Metal1-TopMetal1
set utilization_range {0.45 0.60}

# Macros
set bank_channel 40.0
set bank_middle_channel 80.0
set bank_orientation R0
set command_orientation R0
set command_east_margin 20.0
set command_gap_below_banks 120.0
set macro_halo 20.0

# SPI port region
# The region starts at the core's west edge and is centred on the SPI pads.
# Its 38,000 um2 hold the port's 11,500 um2 of cells at about 30%.
set spi_region_pattern u_core/u_spi_port/*
set spi_region_ports {spi_clk spi_cs_n spi_mosi spi_miso}
set spi_region_size {160.0 240.0}
