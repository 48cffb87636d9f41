# fcsa_chip scan shift mode

# Mode settings
# Only test_mode is held. scan_en stays free, so the same clock times the shift
# paths and the capture paths between the functional domains.
set_case_analysis 1 [get_ports test_mode]

# Test clock
# Every register runs from the ref_clk pad at 25 MHz through the test clock muxes.
create_clock -name ref_clk -period 40.0 [get_ports ref_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Scan and data inputs
set test_inputs [get_ports {rx_data[*] rx_sigdet emu_in_data[*] emu_in_valid emu_out_ready spi_cs_n spi_mosi scan_en}]
set_input_delay -clock ref_clk -max 20.0 $test_inputs
set_input_delay -clock ref_clk -min 2.0 $test_inputs

# Scan and data outputs
set test_outputs [get_ports {tx_data[*] emu_in_ready emu_out_data[*] emu_out_valid spi_miso}]
set_output_delay -clock ref_clk -max 20.0 $test_outputs
set_output_delay -clock ref_clk -min -2.0 $test_outputs

# Forwarded clock output
# In test mode tx_clk is the inverted test clock: it rises after a falling edge
# of ref_clk and falls after a rising one, so each transition takes its budget
# from the edge that launches it.
set_output_delay -clock ref_clk -clock_fall -rise -max 20.0 [get_ports tx_clk]
set_output_delay -clock ref_clk -clock_fall -rise -min -2.0 [get_ports tx_clk]
set_output_delay -clock ref_clk -fall -max 20.0 -add_delay [get_ports tx_clk]
set_output_delay -clock ref_clk -fall -min -2.0 -add_delay [get_ports tx_clk]

# Asynchronous reset
# In test mode rst_n reaches every register directly, bypassing the synchronizers,
# and the tester holds it for the whole of a shift or capture sequence.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
