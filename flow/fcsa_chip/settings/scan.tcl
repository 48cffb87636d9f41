# Scan settings

set scan_flop_map {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_chain_count 8
set scan_enable_port scan_en
set scan_input_ports {
    emu_in_data[0] emu_in_data[1] emu_in_data[2] emu_in_data[3]
    emu_in_data[4] emu_in_data[5] emu_in_data[6] emu_in_data[7]
}
set scan_output_pattern {g_scan_out\[(\d+)\]}
set scan_output_pin A1
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# Chain order
# The scan inputs share the emulator pins, so every chain starts on emu_clk
# registers. Domains meet only at ref_clk registers, the one clock that the
# constraints bound against every other.
set scan_reference_clock ref_clk
set scan_entry_clock emu_clk
set scan_lane_pattern {u_rx_link/u_capture/|u_tx_link/u_output/data_q}
set scan_crossing_limit 2
