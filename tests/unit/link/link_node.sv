// One link end for the loopback bench

`timescale 1ns/1ps

module link_node #(
  parameter int BANK_LATENCY   = 4,
  parameter int CMDMEM_LATENCY = 3
) (
  input  logic        ref_clk,
  input  logic        tx_clk_div,
  input  logic        tx_phase,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,
  input  logic        rx_clk,
  input  logic [19:0] rx_data,
  input  logic        rx_sigdet,
  output logic [19:0] tx_data,
  output logic        tx_clk
);

  // Receive FIFO entries as placement sees them
  typedef struct {
    logic [33:0] entry;
    realtime     written;
  } received_t;

  received_t   rx_queue[$];
  logic [33:0] entries[$];

  // Bench controls
  bit          fifo_ready = 1'b1;
  bit          return_rrdy = 1'b1;
  logic        extra_rrdy = 1'b0;
  logic [7:0]  peer_credit = 8'd4;
  logic [23:0] s_id = 24'h01_0203;
  logic [23:0] d_id = 24'h0A_0B0C;
  int          underruns = 0;
  int          commands_sent = 0;
  int          bursts_done = 0;
  int          link_resets_seen = 0;
  int          frames_started = 0;
  realtime     last_rrdy_request;

  // Transmit link ports
  logic        link_reset_request = 1'b0;
  logic        rx_link_reset_done = 1'b0;
  logic        link_event_valid;
  logic [3:0]  link_event_code;
  logic        rrdy_request;
  logic        tx_cmd_valid = 1'b0;
  logic [2:0]  tx_cmd_slot;
  logic [15:0] tx_cmd_oxid;
  logic        tx_cmd_ready;
  logic        tx_cmd_sent;
  logic [2:0]  tx_cmd_sent_slot;
  logic        tx_data_valid = 1'b0;
  logic [2:0]  tx_data_slot;
  logic [15:0] tx_data_oxid;
  logic [15:0] tx_data_rxid;
  logic [12:0] tx_data_offset;
  logic [12:0] tx_data_length;
  logic        tx_data_ready;
  logic        tx_data_done;
  logic [2:0]  tx_data_done_slot;
  logic        tx_busy_valid;
  logic [2:0]  tx_busy_slot;
  logic        transmit_req;
  logic [2:0]  transmit_exchange;
  logic [9:0]  transmit_word;
  logic        transmit_ack;
  logic        transmit_rvalid;
  logic [31:0] transmit_rdata;
  logic        cmdmem_transmit_req;
  logic [5:0]  cmdmem_transmit_address;
  logic        cmdmem_transmit_ack;
  logic        cmdmem_transmit_rvalid;
  logic [63:0] cmdmem_transmit_rdata;
  logic [2:0]  link_state;
  logic        rx_sync;
  logic [7:0]  credit_in_use;
  logic        link_reset_seen;

  // Receive link ports
  logic        fifo_write;
  logic [33:0] fifo_write_data;
  logic [1:0]  core_reset_seen_q = 2'b00;
  logic        write_open_q = 1'b0;
  logic        write_flushed_q = 1'b0;

  tx_link #(
    .BANK_READ_LATENCY   (BANK_LATENCY),
    .CMDMEM_READ_LATENCY (CMDMEM_LATENCY)
  ) u_tx (
    .clk                     (ref_clk),
    .rst_n                   (core_rst_n),
    .tx_clk_div              (tx_clk_div),
    .tx_phase                (tx_phase),
    .scan_en                 (1'b0),
    .s_id                    (s_id),
    .d_id                    (d_id),
    .peer_bb_credit          (peer_credit),
    .link_reset_request      (link_reset_request),
    .rx_link_reset_done      (rx_link_reset_done),
    .link_event_valid        (link_event_valid),
    .link_event_code         (link_event_code),
    .rrdy_request            (rrdy_request),
    .tx_cmd_valid            (tx_cmd_valid),
    .tx_cmd_slot             (tx_cmd_slot),
    .tx_cmd_oxid             (tx_cmd_oxid),
    .tx_cmd_ready            (tx_cmd_ready),
    .tx_cmd_sent             (tx_cmd_sent),
    .tx_cmd_sent_slot        (tx_cmd_sent_slot),
    .tx_data_valid           (tx_data_valid),
    .tx_data_slot            (tx_data_slot),
    .tx_data_oxid            (tx_data_oxid),
    .tx_data_rxid            (tx_data_rxid),
    .tx_data_offset          (tx_data_offset),
    .tx_data_length          (tx_data_length),
    .tx_data_ready           (tx_data_ready),
    .tx_data_done            (tx_data_done),
    .tx_data_done_slot       (tx_data_done_slot),
    .tx_busy_valid           (tx_busy_valid),
    .tx_busy_slot            (tx_busy_slot),
    .transmit_req            (transmit_req),
    .transmit_exchange       (transmit_exchange),
    .transmit_word           (transmit_word),
    .transmit_ack            (transmit_ack),
    .transmit_rvalid         (transmit_rvalid),
    .transmit_rdata          (transmit_rdata),
    .cmdmem_transmit_req     (cmdmem_transmit_req),
    .cmdmem_transmit_address (cmdmem_transmit_address),
    .cmdmem_transmit_ack     (cmdmem_transmit_ack),
    .cmdmem_transmit_rvalid  (cmdmem_transmit_rvalid),
    .cmdmem_transmit_rdata   (cmdmem_transmit_rdata),
    .tx_data_pad             (tx_data),
    .tx_clk_pad              (tx_clk),
    .link_state              (link_state),
    .rx_sync                 (rx_sync),
    .credit_in_use           (credit_in_use),
    .link_reset_seen         (link_reset_seen)
  );

  rx_link u_rx (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .rx_data_pad        (rx_data),
    .rx_sigdet_pad      (rx_sigdet),
    .fifo_write         (fifo_write),
    .fifo_write_data    (fifo_write_data),
    .fifo_write_ready   (fifo_ready && write_open_q),
    .fifo_write_flushed (write_flushed_q)
  );

  // Window and command memory contents
  function automatic logic [31:0] bank_value(input logic [2:0] exchange, input logic [9:0] word);
    if (exchange == 3'd6 && word == 10'd0) begin
      return 32'hB5B5_0000 | 32'(word);
    end
    return {4'hA, 1'b0, exchange, word[7:0], 6'(word ^ 10'(exchange * 37)), word};
  endfunction

  function automatic logic [63:0] command_value(input logic [5:0] address);
    return {8'hC0, 2'b00, address, 16'h1122, 8'hC1, 2'b00, address, 16'h3344};
  endfunction

  // Bank arbiter transmit slot: slot 1 of every four, fixed read latency
  logic [1:0]  bank_slot_q = 2'd0;
  logic        bank_pipe_valid [BANK_LATENCY];
  logic [31:0] bank_pipe_data [BANK_LATENCY];

  assign transmit_ack = transmit_req && (bank_slot_q == 2'd1);

  always_ff @(posedge ref_clk) begin
    bank_slot_q        <= bank_slot_q + 2'd1;
    bank_pipe_valid[0] <= transmit_ack;
    bank_pipe_data[0]  <= bank_value(transmit_exchange, transmit_word);
    for (int i = 1; i < BANK_LATENCY; i++) begin
      bank_pipe_valid[i] <= bank_pipe_valid[i-1];
      bank_pipe_data[i]  <= bank_pipe_data[i-1];
    end
  end

  assign transmit_rvalid = bank_pipe_valid[BANK_LATENCY-1];
  assign transmit_rdata  = bank_pipe_data[BANK_LATENCY-1];

  // Command memory transmit slot
  logic [1:0]  command_slot_q = 2'd2;
  logic        command_pipe_valid [CMDMEM_LATENCY];
  logic [63:0] command_pipe_data [CMDMEM_LATENCY];

  assign cmdmem_transmit_ack = cmdmem_transmit_req && (command_slot_q == 2'd1);

  always_ff @(posedge ref_clk) begin
    command_slot_q        <= command_slot_q + 2'd1;
    command_pipe_valid[0] <= cmdmem_transmit_ack;
    command_pipe_data[0]  <= command_value(cmdmem_transmit_address);
    for (int i = 1; i < CMDMEM_LATENCY; i++) begin
      command_pipe_valid[i] <= command_pipe_valid[i-1];
      command_pipe_data[i]  <= command_pipe_data[i-1];
    end
  end

  assign cmdmem_transmit_rvalid = command_pipe_valid[CMDMEM_LATENCY-1];
  assign cmdmem_transmit_rdata  = command_pipe_data[CMDMEM_LATENCY-1];

  // Close the write side while either end is in reset
  // As in the chip, the write side reopens a few rx_clk cycles after the reset ends, with a flush
  // pulse in its first open cycle.
  always @(posedge rx_clk) begin
    core_reset_seen_q <= {core_reset_seen_q[0], core_rst_n};
    write_open_q      <= rx_rst_n && core_reset_seen_q[1];
    write_flushed_q   <= rx_rst_n && core_reset_seen_q[1] && !write_open_q;
  end

  // Receive FIFO: keep every accepted entry with its write time
  // A core reset empties the FIFO and closes its write side
  always @(posedge rx_clk) begin
    if (fifo_write && fifo_ready && write_open_q && core_rst_n) begin
      rx_queue.push_back('{fifo_write_data, $realtime});
    end
  end

  always @(negedge core_rst_n) rx_queue.delete();

  // Placement stand-in: an entry is seen three ref_clk edges after its write, acted on two later
  logic [33:0] seen_q [2];
  logic        seen_valid_q [2];

  always_ff @(posedge ref_clk) begin
    seen_valid_q[0] <= 1'b0;
    if (rx_queue.size() != 0 && $realtime - rx_queue[0].written > 2.0 * 9.412) begin
      seen_valid_q[0] <= 1'b1;
      seen_q[0]       <= rx_queue[0].entry;
      entries.push_back(rx_queue[0].entry);
      void'(rx_queue.pop_front());
    end
    seen_valid_q[1] <= seen_valid_q[0];
    seen_q[1]       <= seen_q[0];
  end

  logic in_frame_q = 1'b0;

  always_ff @(posedge ref_clk) begin
    if (seen_valid_q[1] && seen_q[1][33:32] == 2'b01) in_frame_q <= 1'b1;
    if (seen_valid_q[1] && seen_q[1][33:32] == 2'b10) in_frame_q <= 1'b0;
  end

  assign link_event_valid = seen_valid_q[1] && seen_q[1][33:32] == 2'b11;
  assign link_event_code  = seen_q[1][3:0];
  assign rrdy_request     = extra_rrdy || (return_rrdy && seen_valid_q[1]
                         && (seen_q[1][33:32] == 2'b10 || (seen_q[1][33:32] == 2'b01 && in_frame_q)));

  always @(posedge ref_clk) begin
    if (rrdy_request) last_rrdy_request = $realtime;
  end

  // Exchange table stand-in
  task automatic send_command(input logic [2:0] slot, input logic [15:0] oxid);
    @(negedge ref_clk);
    tx_cmd_valid = 1'b1;
    tx_cmd_slot  = slot;
    tx_cmd_oxid  = oxid;
    do @(negedge ref_clk); while (!tx_cmd_ready);
    tx_cmd_valid = 1'b0;
  endtask

  task automatic send_burst(input logic [2:0] slot, input logic [15:0] oxid, input logic [15:0] rxid,
                            input logic [12:0] offset, input logic [12:0] length);
    @(negedge ref_clk);
    tx_data_valid  = 1'b1;
    tx_data_slot   = slot;
    tx_data_oxid   = oxid;
    tx_data_rxid   = rxid;
    tx_data_offset = offset;
    tx_data_length = length;
    do @(negedge ref_clk); while (!tx_data_ready);
    tx_data_valid = 1'b0;
  endtask

  task automatic request_link_reset();
    @(negedge ref_clk);
    link_reset_request = 1'b1;
    @(negedge ref_clk);
    link_reset_request = 1'b0;
  endtask

  task automatic report_rx_reset_done();
    @(negedge ref_clk);
    rx_link_reset_done = 1'b1;
    @(negedge ref_clk);
    rx_link_reset_done = 1'b0;
  endtask

  task automatic owe_rrdy();
    @(negedge ref_clk);
    extra_rrdy = 1'b1;
    @(negedge ref_clk);
    extra_rrdy = 1'b0;
  endtask

  // Log each word the framer picks, the pairs loaded into the output register and the states
  logic [35:0] words_sent[$];
  logic [19:0] pairs[$];
  realtime     pair_times[$];
  logic [2:0]  states[$];
  logic [31:0] crc_words[$];

  always @(negedge ref_clk) begin
    if (core_rst_n && u_tx.u_framer.boundary) begin
      words_sent.push_back({4'(u_tx.u_framer.step_next), u_tx.u_framer.word_next});
      if (u_tx.u_framer.step_next == 4'd9) crc_words.push_back(u_tx.u_framer.word_next);
    end
    if (core_rst_n && (states.size() == 0 || states[$] != link_state)) states.push_back(link_state);
  end

  always @(posedge tx_clk_div) begin
    if (core_rst_n && pairs.size() < 20000) begin
      pairs.push_back(u_tx.u_output.holding_q);
      pair_times.push_back($realtime);
    end
  end

  // Check that the holding register only changes midway between tx_clk_div edges
  logic [19:0] holding_before;
  logic        phase_before;
  int          holding_faults = 0;

  always @(negedge ref_clk) begin
    if (core_rst_n && !phase_before && u_tx.u_output.holding_q != holding_before) holding_faults++;
    holding_before = u_tx.u_output.holding_q;
    phase_before   = tx_phase;
  end

  // Watch the transmitter's own reports and the payload buffer
  always @(posedge ref_clk) begin
    if (core_rst_n) begin
      if (tx_cmd_sent) commands_sent++;
      if (tx_data_done) bursts_done++;
      if (link_reset_seen) link_resets_seen++;
      if (u_tx.frame_started) frames_started++;
      if (u_tx.data_pop && u_tx.u_scheduler.u_data_buffer.count == '0) underruns++;
      if (u_tx.command_pop && u_tx.u_scheduler.u_command_buffer.count == '0) underruns++;
    end
  end

endmodule
