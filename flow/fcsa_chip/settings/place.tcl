# Placement settings

set place_density 0.60

# Test inputs held by case analysis, buffered at their pads
set held_input_ports {test_mode scan_en}
set held_input_buffer sg13g2_buf_8

# Transmit lane buffers, off here
set tx_lane_ports {}
set tx_lane_buffer ""
