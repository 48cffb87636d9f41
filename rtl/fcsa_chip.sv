// Chip top with pad ring

module fcsa_chip (
  input  wire [19:0] rx_data,
  input  wire        rx_clk,
  input  wire        rx_sigdet,
  input  wire        ref_clk,
  output wire [19:0] tx_data,
  output wire        tx_clk,
  input  wire [7:0]  emu_in_data,
  input  wire        emu_in_valid,
  output wire        emu_in_ready,
  input  wire        emu_clk,
  output wire [7:0]  emu_out_data,
  output wire        emu_out_valid,
  input  wire        emu_out_ready,
  input  wire        spi_clk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en
);

  logic [19:0] rx_data_core;
  logic        rx_clk_core;
  logic        rx_sigdet_core;
  logic        ref_clk_core;
  logic [19:0] tx_data_core;
  logic        tx_clk_core;
  logic [7:0]  emu_in_data_core;
  logic        emu_in_valid_core;
  logic        emu_in_ready_core;
  logic        emu_clk_core;
  logic [7:0]  emu_out_data_core;
  logic        emu_out_valid_core;
  logic        emu_out_ready_core;
  logic        spi_clk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;

  // Connect the south pads
  for (genvar i = 0; i < 20; i++) begin : g_pad_rx_data
    sg13g2_IOPadIn u_pad (
      .pad (rx_data[i]),
      .p2c (rx_data_core[i])
    );
  end

  sg13g2_IOPadIn u_pad_rx_clk (
    .pad (rx_clk),
    .p2c (rx_clk_core)
  );

  sg13g2_IOPadIn u_pad_rx_sigdet (
    .pad (rx_sigdet),
    .p2c (rx_sigdet_core)
  );

  sg13g2_IOPadIn u_pad_ref_clk (
    .pad (ref_clk),
    .p2c (ref_clk_core)
  );

  for (genvar i = 0; i < 20; i++) begin : g_pad_tx_data
    sg13g2_IOPadOut16mA u_pad (
      .pad (tx_data[i]),
      .c2p (tx_data_core[i])
    );
  end

  sg13g2_IOPadOut16mA u_pad_tx_clk (
    .pad (tx_clk),
    .c2p (tx_clk_core)
  );

  // Connect the north pads
  for (genvar i = 0; i < 8; i++) begin : g_pad_emu_in_data
    sg13g2_IOPadIn u_pad (
      .pad (emu_in_data[i]),
      .p2c (emu_in_data_core[i])
    );
  end

  sg13g2_IOPadIn u_pad_emu_in_valid (
    .pad (emu_in_valid),
    .p2c (emu_in_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_emu_in_ready (
    .pad (emu_in_ready),
    .c2p (emu_in_ready_core)
  );

  sg13g2_IOPadIn u_pad_emu_clk (
    .pad (emu_clk),
    .p2c (emu_clk_core)
  );

  for (genvar i = 0; i < 8; i++) begin : g_pad_emu_out_data
    sg13g2_IOPadOut16mA u_pad (
      .pad (emu_out_data[i]),
      .c2p (emu_out_data_core[i])
    );
  end

  sg13g2_IOPadOut16mA u_pad_emu_out_valid (
    .pad (emu_out_valid),
    .c2p (emu_out_valid_core)
  );

  sg13g2_IOPadIn u_pad_emu_out_ready (
    .pad (emu_out_ready),
    .p2c (emu_out_ready_core)
  );

  // Connect the west pads
  sg13g2_IOPadIn u_pad_spi_clk (
    .pad (spi_clk),
    .p2c (spi_clk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  // Drive spi_miso from a 30 mA pad because a 4 mA one cannot meet the SPI budget into 10 pF.
  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  // Connect the east pads
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  // Add supply pads
  // The flow connects their pins and the signal pads' supply pins to the pad ring.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  fcsa_core u_core (
    .rx_data       (rx_data_core),
    .rx_clk        (rx_clk_core),
    .rx_sigdet     (rx_sigdet_core),
    .ref_clk       (ref_clk_core),
    .tx_data       (tx_data_core),
    .tx_clk        (tx_clk_core),
    .emu_in_data   (emu_in_data_core),
    .emu_in_valid  (emu_in_valid_core),
    .emu_in_ready  (emu_in_ready_core),
    .emu_clk       (emu_clk_core),
    .emu_out_data  (emu_out_data_core),
    .emu_out_valid (emu_out_valid_core),
    .emu_out_ready (emu_out_ready_core),
    .spi_clk       (spi_clk_core),
    .spi_cs_n      (spi_cs_n_core),
    .spi_mosi      (spi_mosi_core),
    .spi_miso      (spi_miso_core),
    .rst_n         (rst_n_core),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core)
  );

endmodule
