# Scan settings of the bad case

set scan_chain_count 8
set scan_input_ports {si[0] si[1] si[2] si[3] si[4] si[5] si[6] si[7]}
set scan_output_pattern {g_scan_out\[(\d+)\]}
set scan_output_pin A1
set scan_reference_clock ref_clk
set scan_crossing_limit 1
