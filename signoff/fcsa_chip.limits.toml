# fcsa_chip sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling: twice the 29,000-cell estimate
cells = 58000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5 and TopMetal1, supplies up to TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# Functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 9.412
uncertainty_ns = [0.05, 0.282]

[[timing.clock]]
name = ["tx_clk", "tx_clk_div"]
modes = ["func"]
period_ns = 18.824
uncertainty_ns = [0.05, 0.565]

# 53.125 MHz plus 100 ppm
[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 18.821
uncertainty_ns = [0.05, 0.565]

[[timing.clock]]
name = ["emu_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["spi_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Receive: valid from 3.5 ns before to 2.0 ns after rx_clk rises
[[timing.port]]
name = ["rx_data*", "rx_sigdet"]
modes = ["func"]
input_ns = [2.0, 15.321]
against = "pin"

# Transmit: valid from 5.0 ns before to 5.0 ns after tx_clk rises, into 10 pF
[[timing.port]]
name = ["tx_data*", "tx_clk"]
modes = ["func"]
output_ns = [-5.0, 5.0]
load_ff = 10000
against = "pin"

# Emulator: inputs 20 ns after emu_clk and held 2 ns, outputs valid within 20 ns and held 2 ns
[[timing.port]]
name = ["emu_*"]
modes = ["func"]
input_ns = [2.0, 20.0]
output_ns = [-2.0, 20.0]
load_ff = 10000
against = "pin"

# SPI mode 0: 40 ns each way
[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
load_ff = 10000
against = "pin"

# Scan shift through the emulator pins, with the emulator bus's timing
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 20.0]
output_ns = [-2.0, 20.0]
load_ff = 10000
against = "pin"

# Board drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

# Full line rate in both directions while the drain runs
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

# Credit return with the transmitter idle
[[goal]]
figure = "bench_credit_return_ns"
max = 300.0

# Outline frozen with the RTL: core 4416.48 x 793.80 um for 52% utilization, die 5177.00 x 1557.36 um
[[goal]]
figure = "die_area_um2"
max = 8062500.0
