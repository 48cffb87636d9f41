# fcsa_chip functional mode

# Mode settings
# The test clock muxes pass the functional clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan shifting is off, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name ref_clk -period 9.412 [get_ports ref_clk]
set_clock_uncertainty -setup 0.282 [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# Transmit clocks
# The divided clock is created on the buffer after the divider register, because
# the tree builder stops on a generated clock at the register's own output.
create_generated_clock -name tx_clk_div -source [get_ports ref_clk] -divide_by 2 \
    [get_pins u_core/u_clock_reset/u_tx_div_buf/u_cell/X]
create_generated_clock -name tx_clk -source [get_pins u_core/u_clock_reset/u_tx_div_buf/u_cell/X] \
    -master_clock tx_clk_div -divide_by 1 -invert [get_ports tx_clk]
# The divided clock reaches only the output registers and the forwarded clock's
# inverter and pad, so both are propagated from the start. The forwarded clock
# then carries its pad delay, as the data lanes do.
set_propagated_clock [get_clocks {tx_clk_div tx_clk}]
set_clock_uncertainty -setup 0.565 [get_clocks {tx_clk_div tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {tx_clk_div tx_clk}]

# Receive clock, 53.125 MHz plus 100 ppm
create_clock -name rx_clk -period 18.821 [get_ports rx_clk]
set_clock_uncertainty -setup 0.565 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# Emulator clock
create_clock -name emu_clk -period 40.0 [get_ports emu_clk]
set_clock_uncertainty -setup 1.2 [get_clocks emu_clk]
set_clock_uncertainty -hold 0.05 [get_clocks emu_clk]

# SPI clock
create_clock -name spi_clk -period 100.0 [get_ports spi_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Receive interface
# Data is valid from 3.5 ns before to 2.0 ns after the rising edge of rx_clk at the pins.
set receive_inputs [get_ports {rx_data[*] rx_sigdet}]
set_input_delay -clock rx_clk -max 15.321 $receive_inputs
set_input_delay -clock rx_clk -min 2.0 $receive_inputs

# Transmit interface
# The receiver needs 5.0 ns of setup and hold around the rising edge of the forwarded clock.
set transmit_outputs [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk -max 5.0 $transmit_outputs
set_output_delay -clock tx_clk -min -5.0 $transmit_outputs

# Emulator interface
set emulator_inputs [get_ports {emu_in_data[*] emu_in_valid emu_out_ready}]
set_input_delay -clock emu_clk -max 20.0 $emulator_inputs
set_input_delay -clock emu_clk -min 2.0 $emulator_inputs
set emulator_outputs [get_ports {emu_in_ready emu_out_data[*] emu_out_valid}]
set_output_delay -clock emu_clk -max 20.0 $emulator_outputs
set_output_delay -clock emu_clk -min -2.0 $emulator_outputs

# SPI interface
# The host drives spi_mosi and spi_cs_n after the falling edge and samples spi_miso on the rising edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Asynchronous reset
# rst_n asserts asynchronously and is released through a synchronizer in each domain,
# so only its delay to the synchronizers is bounded and hold is not checked.
set_max_delay 9.412 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# Each crossing goes through a two-stage synchronizer, a Gray-coded pointer or data
# held under a synchronized handshake. The bound of one ref_clk period keeps the
# bits of a Gray pointer within one period of each other; hold is not checked
# because the clocks have no fixed phase.
foreach from_clock {rx_clk emu_clk spi_clk} {
    set_max_delay 9.412 -ignore_clock_latency -from [get_clocks $from_clock] -to [get_clocks ref_clk]
    set_max_delay 9.412 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks $from_clock]
    set_false_path -hold -from [get_clocks $from_clock] -to [get_clocks ref_clk]
    set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks $from_clock]
}
