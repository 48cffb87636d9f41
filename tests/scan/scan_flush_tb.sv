// Scan chain flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;

  `include "chain_lengths.svh"

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int MARGIN = 16;

  logic [19:0] rx_data;
  logic        rx_clk;
  logic        rx_sigdet;
  logic        ref_clk;
  wire  [19:0] tx_data;
  wire         tx_clk;
  logic [7:0]  emu_in_data;
  logic        emu_in_valid;
  wire         emu_in_ready;
  logic        emu_clk;
  wire  [7:0]  emu_out_data;
  wire         emu_out_valid;
  logic        emu_out_ready;
  logic        spi_clk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;

  fcsa_chip dut (
    .rx_data       (rx_data),
    .rx_clk        (rx_clk),
    .rx_sigdet     (rx_sigdet),
    .ref_clk       (ref_clk),
    .tx_data       (tx_data),
    .tx_clk        (tx_clk),
    .emu_in_data   (emu_in_data),
    .emu_in_valid  (emu_in_valid),
    .emu_in_ready  (emu_in_ready),
    .emu_clk       (emu_clk),
    .emu_out_data  (emu_out_data),
    .emu_out_valid (emu_out_valid),
    .emu_out_ready (emu_out_ready),
    .spi_clk       (spi_clk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  // Run the functional clocks as well
  // In test mode the muxes must ignore them, so a register left on its own
  // clock would shift out of step and show up as a mismatch.
  initial begin
    ref_clk = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2.0) ref_clk = !ref_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #3.1;
    forever #9.41 rx_clk = !rx_clk;
  end

  initial begin
    emu_clk = 1'b0;
    #7.3;
    forever #13.0 emu_clk = !emu_clk;
  end

  initial begin
    spi_clk = 1'b0;
    #11.9;
    forever #50.0 spi_clk = !spi_clk;
  end

  int longest;
  int flush;
  int total;
  bit stream [CHAIN_COUNT][$];
  bit seen [CHAIN_COUNT][$];

  // Build each chain's stream
  // Every part is longer than the longest chain: zeros to flush, a walking
  // one, ones, a walking zero, a pseudo-random part of two lengths, and zeros
  // to push it out.
  function automatic void build_streams();
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    flush = longest + MARGIN;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int i = 0; i < flush; i++) stream[chain].push_back(1'b0);
      stream[chain].push_back(1'b1);
      for (int i = 0; i < flush; i++) stream[chain].push_back(1'b0);
      for (int i = 0; i < flush; i++) stream[chain].push_back(1'b1);
      stream[chain].push_back(1'b0);
      for (int i = 0; i < flush; i++) stream[chain].push_back(1'b1);
      for (int i = 0; i < 2 * flush; i++) begin
        stream[chain].push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      for (int i = 0; i < flush; i++) stream[chain].push_back(1'b0);
    end
    total = stream[0].size();
  endfunction

  // Count mismatches of a chain's output against its input delayed by depth
  function automatic int mismatches(int chain, int depth, output int first);
    int count;
    count = 0;
    first = -1;
    for (int cycle = depth; cycle < total; cycle++) begin
      if (seen[chain][cycle] != stream[chain][cycle - depth]) begin
        if (first < 0) first = cycle;
        count++;
      end
    end
    return count;
  endfunction

  int passed;
  int failed;

  initial begin
    rx_data = '0;
    rx_sigdet = 1'b0;
    emu_in_data = '0;
    emu_in_valid = 1'b0;
    emu_out_ready = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    build_streams();
    $display("flush: %0d chains, longest %0d registers, %0d shift cycles at %0.1f ns",
             CHAIN_COUNT, longest, total, SHIFT_PERIOD_NS);

    // Shift the streams through every chain
    // Inputs change and outputs are sampled at the falling edge of ref_clk,
    // half a period away from the shift edge.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge ref_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain].push_back(emu_out_data[chain]);
        emu_in_data[chain] = stream[chain][cycle];
      end
      if (cycle % 1000 == 0) $display("flush: cycle %0d of %0d", cycle, total);
    end

    // Judge each chain at its expected length
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int first;
      int found;
      int errors;
      int ignored;
      errors = mismatches(chain, CHAIN_LENGTH[chain], first);
      found = -1;
      for (int depth = 1; errors > 0 && depth < 2 * flush && found < 0; depth++) begin
        if (mismatches(chain, depth, ignored) == 0) found = depth;
      end
      if (errors == 0) begin
        passed++;
        $display("chain %0d: pass, %0d registers, %0d bits checked",
                 chain, CHAIN_LENGTH[chain], total - CHAIN_LENGTH[chain]);
      end else begin
        failed++;
        if (found < 0) begin
          $display("chain %0d: FAIL, expected %0d registers, %0d of %0d bits differ from cycle %0d, no length fits",
                   chain, CHAIN_LENGTH[chain], errors, total - CHAIN_LENGTH[chain], first);
        end else begin
          $display("chain %0d: FAIL, expected %0d registers, %0d of %0d bits differ from cycle %0d, shifts as %0d registers",
                   chain, CHAIN_LENGTH[chain], errors, total - CHAIN_LENGTH[chain], first, found);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "scan flush failed");
    $finish;
  end

endmodule
