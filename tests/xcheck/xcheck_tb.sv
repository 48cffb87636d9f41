// Unknown outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real RESET_NS = 100.0;
  localparam real CHECK_NS = 5000.0;
  localparam real TX_START_LIMIT_NS = 2000.0;
  localparam int SIGNALS = 5;

  logic        ref_clk;
  logic        emu_clk;
  logic        spi_clk;
  logic        rst_n;
  wire  [19:0] tx_data;
  wire         tx_clk;
  wire         emu_in_ready;
  wire  [7:0]  emu_out_data;
  wire         emu_out_valid;
  wire         spi_miso;

  // Loop the transmitter back into the receiver
  fcsa_chip dut (
    .rx_data       (tx_data),
    .rx_clk        (tx_clk),
    .rx_sigdet     (1'b1),
    .ref_clk       (ref_clk),
    .tx_data       (tx_data),
    .tx_clk        (tx_clk),
    .emu_in_data   (8'h00),
    .emu_in_valid  (1'b0),
    .emu_in_ready  (emu_in_ready),
    .emu_clk       (emu_clk),
    .emu_out_data  (emu_out_data),
    .emu_out_valid (emu_out_valid),
    .emu_out_ready (1'b1),
    .spi_clk       (spi_clk),
    .spi_cs_n      (1'b1),
    .spi_mosi      (1'b0),
    .spi_miso      (spi_miso),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0)
  );

  initial begin
    ref_clk = 1'b0;
    forever #4.706 ref_clk = !ref_clk;
  end

  initial begin
    emu_clk = 1'b0;
    #3.0;
    forever #20.0 emu_clk = !emu_clk;
  end

  initial begin
    spi_clk = 1'b0;
    #7.0;
    forever #50.0 spi_clk = !spi_clk;
  end

  string names [SIGNALS] = '{"emu_in_ready", "emu_out_valid", "spi_miso", "tx_clk", "tx_data"};
  int unknown_count [SIGNALS];
  real first_unknown_ns [SIGNALS];
  bit checking;
  bit tx_started;
  real release_ns;
  real tx_start_ns;

  function automatic void note(int index, bit unknown);
    if (!unknown) return;
    if (unknown_count[index] == 0) begin
      first_unknown_ns[index] = $realtime;
      $display("%0.3f ns: %s is unknown", $realtime, names[index]);
    end
    unknown_count[index]++;
  endfunction

  // Sample the outputs at every clock edge
  // The values seen at an edge are those held since the edge before, so every
  // interval after the reset is covered.
  always @(ref_clk or tx_clk or emu_clk or spi_clk) begin
    if (checking) begin
      note(0, $isunknown(emu_in_ready));
      note(1, $isunknown(emu_out_valid));
      note(2, $isunknown(spi_miso));
      note(3, $isunknown(tx_clk));
      if (tx_started) note(4, $isunknown(tx_data));
    end
  end

  // Start the transmit lanes check at the first ordered set
  // The output register resets to zero, which no 8b10b word is, so the first
  // known word that is not zero is the first ordered set leaving.
  always @(posedge tx_clk) begin
    if (checking && !tx_started && !$isunknown(tx_data) && tx_data != '0) begin
      tx_started = 1'b1;
      tx_start_ns = $realtime;
      $display("%0.3f ns: first ordered set leaves, word %05h", $realtime, tx_data);
    end
  end

  initial begin
    int passed;
    int failed;

    // Start from unknown state, then hold the reset for its minimum length
    rst_n = 1'b1;
    #20.0;
    rst_n = 1'b0;
    $display("%0.3f ns: rst_n low for %0.1f ns with the clocks running", $realtime, RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    release_ns = $realtime;
    checking = 1'b1;
    $display("%0.3f ns: rst_n released, checking for %0.1f ns", $realtime, CHECK_NS);

    for (int step = 1; step <= 5; step++) begin
      #(CHECK_NS / 5.0);
      $display("%0.3f ns: %0.0f%% of the check done", $realtime, step * 20.0);
    end
    checking = 1'b0;

    // Report each output
    passed = 0;
    failed = 0;
    if (!tx_started || tx_start_ns - release_ns > TX_START_LIMIT_NS) begin
      $display("tx_data: FAIL, no ordered set within %0.1f ns of the release", TX_START_LIMIT_NS);
      unknown_count[4]++;
    end
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] == 0) begin
        passed++;
        $display("%s: pass", names[index]);
      end else begin
        failed++;
        $display("%s: FAIL, unknown at %0d edges from %0.3f ns", names[index], unknown_count[index],
                 first_unknown_ns[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("outputs unknown after reset");
    $finish;
  end

endmodule
