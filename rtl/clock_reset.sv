// Clocks and resets

module clock_reset (
  input  logic ref_clk,
  input  logic rx_clk,
  input  logic emu_clk,
  input  logic spi_clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic rx_link_reset_bit,
  input  logic emu_port_reset_bit,
  input  logic core_reset_bit,

  output logic rx_clk_int,
  output logic emu_clk_int,
  output logic spi_clk_int,
  output logic tx_clk_div,
  output logic tx_phase,

  output logic chip_rst_n,
  output logic core_rst_n,
  output logic rx_rst_n,
  output logic emu_rst_n
);

  logic tx_div_q;
  logic tx_div_buffered;
  logic core_reset_source_n;
  logic rx_reset_source_n;
  logic emu_reset_source_n;

  // Select ref_clk for every domain in test mode
  clock_mux u_rx_clk_mux (
    .clk0    (rx_clk),
    .clk1    (ref_clk),
    .select  (test_mode),
    .clk_out (rx_clk_int)
  );

  clock_mux u_emu_clk_mux (
    .clk0    (emu_clk),
    .clk1    (ref_clk),
    .select  (test_mode),
    .clk_out (emu_clk_int)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_clk),
    .clk1    (ref_clk),
    .select  (test_mode),
    .clk_out (spi_clk_int)
  );

  // Divide ref_clk by two for the transmit output registers
  // Only the chip reset stops the divider, so tx_clk keeps running through a core reset.
  always_ff @(posedge ref_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      tx_div_q <= 1'b0;
    end else begin
      tx_div_q <= !tx_div_q;
    end
  end

  clock_buf u_tx_div_buf (
    .clk_in  (tx_div_q),
    .clk_out (tx_div_buffered)
  );

  clock_mux u_tx_clk_mux (
    .clk0    (tx_div_buffered),
    .clk1    (ref_clk),
    .select  (test_mode),
    .clk_out (tx_clk_div)
  );

  assign tx_phase = tx_div_q;

  // Combine the chip reset with the domain reset bits
  // The register bits are ignored in test mode, where they are scan cells and would
  // otherwise reset the chains while they shift.
  assign core_reset_source_n = rst_n && !(core_reset_bit && !test_mode);
  assign rx_reset_source_n = rst_n && !(rx_link_reset_bit && !test_mode);
  assign emu_reset_source_n = rst_n && !(emu_port_reset_bit && !test_mode);

  // Synchronize each reset release into its domain
  reset_sync u_chip_reset_sync (
    .clk       (ref_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (chip_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (ref_clk),
    .rst_n     (core_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rx_reset_sync (
    .clk       (rx_clk_int),
    .rst_n     (rx_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n)
  );

  reset_sync u_emu_reset_sync (
    .clk       (emu_clk_int),
    .rst_n     (emu_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (emu_rst_n)
  );

endmodule
