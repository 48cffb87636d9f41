// SPI port and register file unit bench

`timescale 1ps / 1ps

module spi_register_tb;

  import fcsa_pkg::*;

  localparam int REF_HALF_PS = 4706;

  logic        ref_clk = 1'b0;
  logic        chip_rst_n = 1'b0;
  logic        spi_clk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;

  logic        reg_request;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic [23:0] s_id;
  logic [23:0] d_id;
  logic [7:0]  peer_bb_credit;
  logic [15:0] timeout_limit;
  logic [7:0]  abort_pulse;
  logic        link_reset_request;
  logic        emu_open;
  logic        rx_link_reset_bit;
  logic        emu_port_reset_bit;
  logic        core_reset_bit;
  logic        rx_link_reset_done;
  logic [2:0]  link_state = 3'd0;
  logic        rx_sync = 1'b0;
  logic [7:0]  credit_in_use = 8'd0;
  logic [7:0]  open_slots = 8'd0;
  logic        count_dropped = 1'b0;
  logic        count_crc_error = 1'b0;
  logic        count_cut = 1'b0;

  int spi_half_ps = 50000;
  int passed = 0;
  int failed = 0;
  int miso_errors = 0;
  int miso_off_edge = 0;
  time last_rise = 0;
  int link_reset_pulses = 0;
  int rx_done_pulses = 0;
  logic [7:0] abort_seen = 8'd0;
  int abort_pulses = 0;

  spi_port u_spi_port (
    .spi_clk        (spi_clk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .ref_clk        (ref_clk),
    .chip_rst_n     (chip_rst_n),
    .test_mode      (1'b0),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  register_file u_register_file (
    .ref_clk            (ref_clk),
    .chip_rst_n         (chip_rst_n),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .s_id               (s_id),
    .d_id               (d_id),
    .peer_bb_credit     (peer_bb_credit),
    .timeout_limit      (timeout_limit),
    .abort_pulse        (abort_pulse),
    .link_reset_request (link_reset_request),
    .emu_open           (emu_open),
    .rx_link_reset_bit  (rx_link_reset_bit),
    .emu_port_reset_bit (emu_port_reset_bit),
    .core_reset_bit     (core_reset_bit),
    .rx_link_reset_done (rx_link_reset_done),
    .link_state         (link_state),
    .rx_sync            (rx_sync),
    .credit_in_use      (credit_in_use),
    .open_slots         (open_slots),
    .count_dropped      (count_dropped),
    .count_crc_error    (count_crc_error),
    .count_cut          (count_cut)
  );

  // Run ref_clk
  always #(REF_HALF_PS) ref_clk = ~ref_clk;

  // Count the register file pulses
  always @(posedge ref_clk) begin
    if (link_reset_request) link_reset_pulses++;
    if (rx_link_reset_done) rx_done_pulses++;
    if (abort_pulse != 8'd0) begin
      abort_pulses++;
      abort_seen = abort_pulse;
    end
  end

  // Watch spi_miso between rising edges
  // The chip launches each bit on the rising edge at which the host samples the bit before,
  // so spi_miso may change only in the time step of a rising edge while spi_cs_n is low.
  always @(posedge spi_clk) last_rise = $time;

  always @(spi_miso) begin
    if (!spi_cs_n && chip_rst_n && $time != last_rise) begin
      miso_off_edge++;
      if (miso_off_edge <= 4)
        $display("  spi_miso changed to %b at %0t ps, %0t ps after the last rising edge", spi_miso,
                 $time, $time - last_rise);
    end
  end

  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) begin
      passed++;
      $display("  ok   %s = %h", name, seen);
    end else begin
      failed++;
      $display("  FAIL %s = %h, expected %h", name, seen, expected);
    end
  endtask

  // Shift one transfer as a mode 0 master
  // spi_miso is read in the same time step as the rising edge, before the chip's registers
  // update, so each edge sees the bit launched one edge earlier. It must be 0 outside a
  // read's data bits.
  task automatic transfer(input logic [7:0] command, input logic [31:0] data, input int bits,
                          output logic [31:0] read_data);
    logic [47:0] frame;
    frame = {command, (command[7] ? {8'h00, 32'h0} : {data, 8'h00})};
    read_data = 32'h0;
    spi_cs_n = 1'b0;
    for (int index = 0; index < bits; index++) begin
      spi_mosi = frame[47 - index];
      #(spi_half_ps);
      spi_clk = 1'b1;
      if (command[7] && index >= 16) begin
        read_data = {read_data[30:0], spi_miso};
      end else if (spi_miso !== 1'b0) begin
        miso_errors++;
      end
      #(spi_half_ps);
      spi_clk = 1'b0;
    end
    #(spi_half_ps);
    if (spi_miso !== 1'b0) begin
      miso_errors++;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * spi_half_ps);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer({1'b0, address}, data, 40, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    transfer({1'b1, address}, 32'h0, 48, data);
  endtask

  task automatic pulse_events(input int which, input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge ref_clk);
      count_dropped <= which == 0;
      count_crc_error <= which == 1;
      count_cut <= which == 2;
      @(posedge ref_clk);
      count_dropped <= 1'b0;
      count_crc_error <= 1'b0;
      count_cut <= 1'b0;
    end
  endtask

  logic [31:0] value;

  initial begin
    $display("spi_port and register_file bench");
    #200000;
    @(posedge ref_clk);
    #1;
    chip_rst_n = 1'b1;

    // Read the ID in the first transfer after reset
    $display("first transfer after reset");
    read_register(REG_ID, value);
    check("ID", value, CHIP_ID);

    // Check the reset values
    $display("reset values");
    read_register(REG_CONTROL, value);
    check("CONTROL", value, 32'h0);
    read_register(REG_S_ID, value);
    check("S_ID", value, 32'h000001);
    read_register(REG_D_ID, value);
    check("D_ID", value, 32'h000002);
    read_register(REG_PEER_BB_CREDIT, value);
    check("PEER_BB_CREDIT", value, 32'h1);
    read_register(REG_TIMEOUT, value);
    check("TIMEOUT", value, 32'h0);
    check("emu_open after reset", 32'(emu_open), 32'h0);

    // Write and read back the settings
    $display("settings");
    write_register(REG_S_ID, 32'hA5_123456);
    write_register(REG_D_ID, 32'h5A_ABCDEF);
    write_register(REG_PEER_BB_CREDIT, 32'hFFFF_FF04);
    write_register(REG_TIMEOUT, 32'h1234_8001);
    read_register(REG_S_ID, value);
    check("S_ID", value, 32'h123456);
    check("s_id output", 32'(s_id), 32'h123456);
    read_register(REG_D_ID, value);
    check("D_ID", value, 32'hABCDEF);
    check("d_id output", 32'(d_id), 32'hABCDEF);
    read_register(REG_PEER_BB_CREDIT, value);
    check("PEER_BB_CREDIT", value, 32'h04);
    check("peer_bb_credit output", 32'(peer_bb_credit), 32'h04);
    read_register(REG_TIMEOUT, value);
    check("TIMEOUT", value, 32'h8001);
    check("timeout_limit output", 32'(timeout_limit), 32'h8001);

    // Ignore unmapped addresses
    write_register(7'h55, 32'hFFFF_FFFF);
    read_register(7'h55, value);
    check("unmapped read", value, 32'h0);
    read_register(REG_S_ID, value);
    check("S_ID after unmapped write", value, 32'h123456);

    // Open the emulator port and drive the reset bits
    $display("control");
    write_register(REG_CONTROL, 32'h10);
    check("emu_open after EMU_RESTART", 32'(emu_open), 32'h1);
    read_register(REG_CONTROL, value);
    check("CONTROL reads 0 for the write-only bits", value, 32'h0);
    write_register(REG_CONTROL, 32'h02);
    check("emu_open cleared by EMU_PORT_RESET", 32'(emu_open), 32'h0);
    check("emu_port_reset_bit", 32'(emu_port_reset_bit), 32'h1);
    write_register(REG_CONTROL, 32'h12);
    check("emu_open held by EMU_PORT_RESET", 32'(emu_open), 32'h0);
    write_register(REG_CONTROL, 32'h14);
    check("emu_open held by CORE_RESET", 32'(emu_open), 32'h0);
    check("core_reset_bit", 32'(core_reset_bit), 32'h1);
    write_register(REG_CONTROL, 32'h01);
    check("rx_link_reset_bit", 32'(rx_link_reset_bit), 32'h1);
    read_register(REG_CONTROL, value);
    check("CONTROL", value, 32'h1);
    write_register(REG_CONTROL, 32'h10);
    check("rx_link_reset_done pulses", 32'(rx_done_pulses), 32'h1);
    check("emu_open after release and EMU_RESTART", 32'(emu_open), 32'h1);
    write_register(REG_CONTROL, 32'h08);
    check("link_reset_request pulses", 32'(link_reset_pulses), 32'h1);
    check("emu_open kept by LINK_RESET", 32'(emu_open), 32'h1);

    // Abort slots
    write_register(REG_ABORT, 32'hA5);
    check("abort pulses", 32'(abort_pulses), 32'h1);
    check("abort mask", 32'(abort_seen), 32'hA5);
    read_register(REG_ABORT, value);
    check("ABORT reads 0", value, 32'h0);

    // Report status inputs
    $display("status");
    link_state = 3'd5;
    rx_sync = 1'b1;
    credit_in_use = 8'h03;
    open_slots = 8'h81;
    read_register(REG_STATUS, value);
    check("STATUS", value, 32'h0081_031D);

    // Count, saturate and clear
    $display("counters");
    pulse_events(0, 5);
    pulse_events(1, 7);
    pulse_events(2, 9);
    read_register(REG_FRAMES_DROPPED, value);
    check("FRAMES_DROPPED", value, 32'd5);
    read_register(REG_CRC_ERRORS, value);
    check("CRC_ERRORS", value, 32'd7);
    read_register(REG_FRAMES_CUT, value);
    check("FRAMES_CUT", value, 32'd9);
    write_register(REG_CRC_ERRORS, 32'h0);
    read_register(REG_CRC_ERRORS, value);
    check("CRC_ERRORS cleared", value, 32'd0);
    @(posedge ref_clk);
    count_cut <= 1'b1;
    repeat (65540) @(posedge ref_clk);
    count_cut <= 1'b0;
    read_register(REG_FRAMES_CUT, value);
    check("FRAMES_CUT saturated", value, 32'hFFFF);

    // Abandon a transfer half way, then read at half the speed
    $display("aborted transfer and slow clock");
    spi_cs_n = 1'b0;
    for (int index = 0; index < 20; index++) begin
      spi_mosi = index[0];
      #(spi_half_ps);
      spi_clk = 1'b1;
      #(spi_half_ps);
      spi_clk = 1'b0;
    end
    spi_cs_n = 1'b1;
    #(4 * spi_half_ps);
    read_register(REG_S_ID, value);
    check("S_ID after an abandoned write", value, 32'h123456);
    spi_half_ps = 100000;
    read_register(REG_D_ID, value);
    check("D_ID at 5 MHz", value, 32'hABCDEF);
    spi_half_ps = 50000;

    // Reset the chip in the middle of a transfer
    $display("chip reset during a transfer");
    spi_cs_n = 1'b0;
    for (int index = 0; index < 12; index++) begin
      spi_mosi = 1'b1;
      #(spi_half_ps);
      spi_clk = 1'b1;
      #(spi_half_ps);
      spi_clk = 1'b0;
    end
    chip_rst_n = 1'b0;
    #100000;
    spi_cs_n = 1'b1;
    @(posedge ref_clk);
    #1;
    chip_rst_n = 1'b1;
    #(4 * spi_half_ps);
    read_register(REG_S_ID, value);
    check("S_ID after chip reset", value, 32'h000001);
    read_register(REG_ID, value);
    check("ID after chip reset", value, CHIP_ID);

    check("MISO high outside read data", 32'(miso_errors), 32'h0);
    check("MISO changes away from a rising edge", 32'(miso_off_edge), 32'h0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
