# Clocks without any port delay

create_clock -name ref_clk -period 9.412 [get_ports ref_clk]
create_clock -name rx_clk -period 18.821 [get_ports rx_clk]
create_clock -name emu_clk -period 40.0 [get_ports emu_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_clk]
