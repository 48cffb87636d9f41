// Exchange table

module exchange_table #(
  parameter  int GRANULE_BYTES       = 256,
  parameter  int BANK_READ_LATENCY   = 4,
  parameter  int CMDMEM_READ_LATENCY = 3,
  localparam int GRANULES            = 4096 / GRANULE_BYTES,
  localparam int COUNT_BITS          = $clog2(GRANULE_BYTES / 4) + 1
) (
  input  logic                           ref_clk,
  input  logic                           core_rst_n,
  input  logic                           chip_rst_n,
  input  logic                           scan_en,

  input  logic                           emu_in_valid,
  input  logic [7:0]                     emu_in_data,
  output logic                           emu_in_ready,
  output logic                           emu_out_valid,
  output logic [7:0]                     emu_out_data,
  input  logic                           emu_out_ready,
  input  logic                           emu_out_idle,
  input  logic                           emu_open,

  output logic [8*16-1:0]                slot_oxid,
  output logic [7:0]                     slot_read_open,
  output logic [7:0]                     slot_write_open,
  output logic [7:0]                     slot_rsp_open,
  output logic [8*13-1:0]                slot_fcp_dl,
  output logic [7:0]                     slot_xfer_pending,
  input  logic                           commit_valid,
  input  logic [2:0]                     commit_slot,
  input  logic [GRANULES*COUNT_BITS-1:0] commit_counts,
  input  logic                           error_valid,
  input  logic [2:0]                     error_slot,
  input  logic                           xfer_valid,
  input  logic [2:0]                     xfer_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]                    xfer_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]                    xfer_length,
  input  logic                           rsp_valid,
  input  logic [2:0]                     rsp_slot,
  input  logic [15:0]                    rsp_length,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                     rsp_flags,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                    rsp_resid,
  input  logic                           rxid_valid,
  input  logic [2:0]                     rxid_slot,
  input  logic [15:0]                    rxid,
  input  logic                           busy_valid,
  input  logic [2:0]                     busy_slot,

  output logic                           tx_cmd_valid,
  output logic [2:0]                     tx_cmd_slot,
  output logic [15:0]                    tx_cmd_oxid,
  input  logic                           tx_cmd_ready,
  input  logic                           tx_cmd_sent,
  input  logic [2:0]                     tx_cmd_sent_slot,
  output logic                           tx_data_valid,
  output logic [2:0]                     tx_data_slot,
  output logic [15:0]                    tx_data_oxid,
  output logic [15:0]                    tx_data_rxid,
  output logic [12:0]                    tx_data_offset,
  output logic [12:0]                    tx_data_length,
  input  logic                           tx_data_ready,
  input  logic                           tx_data_done,
  input  logic [2:0]                     tx_data_done_slot,
  input  logic                           tx_busy_valid,
  input  logic [2:0]                     tx_busy_slot,
  input  logic                           link_reset_seen,

  output logic                           drain_req,
  output logic [2:0]                     drain_exchange,
  output logic [9:0]                     drain_word,
  input  logic                           drain_ack,
  input  logic                           drain_rvalid,
  input  logic [31:0]                    drain_rdata,
  output logic                           stage_req,
  output logic [2:0]                     stage_exchange,
  output logic [9:0]                     stage_word,
  output logic [31:0]                    stage_data,
  input  logic                           stage_ack,

  output logic                           cmdmem_stage_req,
  output logic [5:0]                     cmdmem_stage_address,
  output logic [63:0]                    cmdmem_stage_data,
  output logic [1:0]                     cmdmem_stage_mask,
  input  logic                           cmdmem_stage_ack,
  output logic                           cmdmem_drain_req,
  output logic [5:0]                     cmdmem_drain_address,
  input  logic                           cmdmem_drain_ack,
  input  logic                           cmdmem_drain_rvalid,
  input  logic [63:0]                    cmdmem_drain_rdata,

  input  logic [15:0]                    timeout_limit,
  input  logic [7:0]                     abort_pulse,
  output logic [7:0]                     open_slots
);

  localparam int PREFIX_BITS = $clog2(GRANULES) + 1;

  logic [7:0]               slot_free;
  logic [7:0]               slot_in_use;
  logic [7:0]               slot_is_open;
  logic [7:0]               slot_finished;
  logic [7:0]               slot_read;
  logic [7:0]               slot_write;
  logic [7:0]               slot_sent;
  logic [7:0]               slot_rsp_stored;
  logic [7:0]               slot_rxid_known;
  logic [7:0]               slot_xfer_waiting;
  logic [8*13-1:0]          slot_expected;
  logic [8*6-1:0]           slot_flags;
  logic [8*12-1:0]          slot_rsp_bytes;
  logic [8*16-1:0]          slot_rxid;
  logic [8*11-1:0]          slot_xfer_offset;
  logic [8*13-1:0]          slot_xfer_length;

  logic                     intake_reserve;
  logic [2:0]               reserve_slot;
  logic [2:0]               intake_slot;
  logic                     intake_unreserve;
  logic                     intake_take;
  logic                     command_read;
  logic                     command_write;
  logic [12:0]              command_length;
  logic                     intake_queue;
  logic                     intake_reject;
  logic                     intake_discard;
  logic                     take_allowed;
  logic [12:0]              use_count;
  logic [12:0]              next_use;

  logic                     order_full;
  logic                     cmd_take;
  logic                     head_valid;
  logic                     head_rejected;
  logic [2:0]               head_slot;
  logic                     drain_done;

  logic                     rsp_stage_valid;
  logic [2:0]               rsp_stage_slot;
  logic [11:0]              rsp_stage_bytes;
  logic                     rsp_stage_truncated;
  logic                     rsp_stage_under;
  logic                     rsp_stage_resid_large;
  logic [12:0]              rsp_stage_resid;
  logic                     rsp_apply;
  logic [12:0]              rsp_fcp_dl;
  logic [13:0]              rsp_difference;
  logic [12:0]              rsp_expected;
  logic [12:0]              expected_value;
  logic                     rsp_clk;

  logic                     scoreboard_idle;
  logic [7:0]               check_request;
  logic [7:0]               overflow;
  logic [7:0]               settled;
  logic [7:0]               data_complete;
  logic [7:0]               mismatch;
  logic [8*PREFIX_BITS-1:0] prefix;

  logic [7:0]               timeout;
  logic [2:0]               burst_queue [8];
  logic [3:0]               burst_head;
  logic [3:0]               burst_tail;
  logic [2:0]               burst_slot;

  // Take commands from the emulator
  assign take_allowed = scoreboard_idle && !commit_valid && !rsp_stage_valid;

  exchange_intake u_intake (
    .clk                  (ref_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .emu_open             (emu_open),
    .emu_in_valid         (emu_in_valid),
    .emu_in_data          (emu_in_data),
    .emu_in_ready         (emu_in_ready),
    .slot_free            (slot_free),
    .order_full           (order_full),
    .take_allowed         (take_allowed),
    .reserve              (intake_reserve),
    .reserve_slot         (reserve_slot),
    .slot                 (intake_slot),
    .unreserve            (intake_unreserve),
    .take                 (intake_take),
    .command_read         (command_read),
    .command_write        (command_write),
    .command_length       (command_length),
    .queue                (intake_queue),
    .reject               (intake_reject),
    .discard              (intake_discard),
    .stage_req            (stage_req),
    .stage_exchange       (stage_exchange),
    .stage_word           (stage_word),
    .stage_data           (stage_data),
    .stage_ack            (stage_ack),
    .cmdmem_stage_req     (cmdmem_stage_req),
    .cmdmem_stage_address (cmdmem_stage_address),
    .cmdmem_stage_data    (cmdmem_stage_data),
    .cmdmem_stage_mask    (cmdmem_stage_mask),
    .cmdmem_stage_ack     (cmdmem_stage_ack)
  );

  // Advance the use count of the slot being taken
  // The count skips 8191 so that slot 7 never gives OX_ID 0xFFFF.
  assign use_count = slot_oxid[intake_slot*16+3 +: 13];
  assign next_use  = (use_count == 13'd8190) ? 13'd0 : use_count + 13'd1;

  // Keep the acceptance order
  exchange_order u_order (
    .clk           (ref_clk),
    .core_rst_n    (core_rst_n),
    .push          (intake_queue),
    .push_rejected (intake_reject),
    .push_slot     (intake_slot),
    .full          (order_full),
    .slot_open     (slot_is_open),
    .tx_cmd_valid  (tx_cmd_valid),
    .tx_cmd_slot   (tx_cmd_slot),
    .tx_cmd_ready  (tx_cmd_ready),
    .cmd_take      (cmd_take),
    .head_valid    (head_valid),
    .head_rejected (head_rejected),
    .head_slot     (head_slot),
    .pop           (drain_done)
  );

  assign tx_cmd_oxid = slot_oxid[tx_cmd_slot*16 +: 16];

  // Register each stored FCP_RSP
  always_ff @(posedge ref_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_stage_valid <= 1'b0;
    end else begin
      rsp_stage_valid <= rsp_valid;
    end
  end

  clock_gate u_rsp_gate (
    .clk         (ref_clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_stage_slot        <= rsp_slot;
    rsp_stage_bytes       <= rsp_length[11:0];
    rsp_stage_truncated   <= rsp_length > 16'd64;
    rsp_stage_under       <= rsp_flags[3];
    rsp_stage_resid_large <= rsp_resid[31:13] != '0;
    rsp_stage_resid       <= rsp_resid[12:0];
  end

  // Shorten the expected length by FCP_RESID on FCP_RESID_UNDER
  assign rsp_apply      = rsp_stage_valid && slot_is_open[rsp_stage_slot];
  assign rsp_fcp_dl     = slot_fcp_dl[rsp_stage_slot*13 +: 13];
  assign rsp_difference = {1'b0, rsp_fcp_dl} - {1'b0, rsp_stage_resid};

  always_comb begin
    if (!rsp_stage_under) begin
      rsp_expected = rsp_fcp_dl;
    end else if (rsp_stage_resid_large || rsp_difference[13]) begin
      rsp_expected = '0;
    end else begin
      rsp_expected = rsp_difference[12:0];
    end
  end

  assign expected_value = rsp_stage_valid ? rsp_expected : command_length;

  // Hold the eight exchanges
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic is_slot_intake;

    assign is_slot_intake   = intake_slot == 3'(s);
    assign check_request[s] = (intake_take && is_slot_intake) || (rsp_apply && (rsp_stage_slot == 3'(s)));

    exchange_slot #(
      .SLOT (3'(s))
    ) u_slot (
      .clk                 (ref_clk),
      .core_rst_n          (core_rst_n),
      .chip_rst_n          (chip_rst_n),
      .scan_en             (scan_en),
      .reserve             (intake_reserve && (reserve_slot == 3'(s))),
      .unreserve           (intake_unreserve && is_slot_intake),
      .take                (intake_take && is_slot_intake),
      .next_use            (next_use),
      .command_read        (command_read),
      .command_write       (command_write),
      .command_length      (command_length),
      .queue               (intake_queue && !intake_reject && is_slot_intake),
      .discard             (intake_discard && is_slot_intake),
      .load_expected       ((intake_take && is_slot_intake) || (rsp_apply && (rsp_stage_slot == 3'(s)))),
      .expected_value      (expected_value),
      .cmd_take            (cmd_take && (tx_cmd_slot == 3'(s))),
      .cmd_sent            (tx_cmd_sent && (tx_cmd_sent_slot == 3'(s))),
      .timeout             (timeout[s]),
      .abort               (abort_pulse[s]),
      .link_reset          (link_reset_seen),
      .rxid_load           (rxid_valid && (rxid_slot == 3'(s))),
      .rxid_value          (rxid),
      .xfer_load           (xfer_valid && (xfer_slot == 3'(s))),
      .xfer_offset_words   (xfer_offset[12:2]),
      .xfer_length         (xfer_length),
      .xfer_take           (tx_data_valid && tx_data_ready && (tx_data_slot == 3'(s))),
      .xfer_done           (tx_data_done && (tx_data_done_slot == 3'(s))),
      .rsp_load            (rsp_apply && (rsp_stage_slot == 3'(s))),
      .rsp_truncated       (rsp_stage_truncated),
      .rsp_length          (rsp_stage_bytes),
      .frame_error         ((error_valid && (error_slot == 3'(s))) || overflow[s]),
      .data_complete       (data_complete[s]),
      .drain_done          (drain_done && !head_rejected && (head_slot == 3'(s))),
      .placement_busy      (busy_valid && (busy_slot == 3'(s))),
      .transmit_busy       (tx_busy_valid && (tx_busy_slot == 3'(s))),
      .free                (slot_free[s]),
      .in_use              (slot_in_use[s]),
      .open                (slot_is_open[s]),
      .finished            (slot_finished[s]),
      .read                (slot_read[s]),
      .write               (slot_write[s]),
      .sent                (slot_sent[s]),
      .rsp_stored          (slot_rsp_stored[s]),
      .oxid                (slot_oxid[s*16 +: 16]),
      .fcp_dl              (slot_fcp_dl[s*13 +: 13]),
      .expected_length     (slot_expected[s*13 +: 13]),
      .flags               (slot_flags[s*6 +: 6]),
      .rsp_bytes           (slot_rsp_bytes[s*12 +: 12]),
      .rxid                (slot_rxid[s*16 +: 16]),
      .rxid_known          (slot_rxid_known[s]),
      .xfer_pending        (slot_xfer_pending[s]),
      .xfer_waiting        (slot_xfer_waiting[s]),
      .xfer_offset_words_q (slot_xfer_offset[s*11 +: 11]),
      .xfer_length_q       (slot_xfer_length[s*13 +: 13])
    );

    assign slot_read_open[s]  = slot_is_open[s] && slot_read[s] && slot_sent[s];
    assign slot_write_open[s] = slot_is_open[s] && slot_write[s] && slot_sent[s];
    assign slot_rsp_open[s]   = slot_is_open[s] && slot_sent[s] && !slot_rsp_stored[s];
  end

  assign open_slots = slot_in_use;

  // Count landed words
  exchange_scoreboard #(
    .GRANULE_BYTES (GRANULE_BYTES)
  ) u_scoreboard (
    .clk           (ref_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .commit_valid  (commit_valid),
    .commit_slot   (commit_slot),
    .commit_counts (commit_counts),
    .slot_open     (slot_is_open),
    .clear         (intake_take),
    .clear_slot    (intake_slot),
    .check_request (check_request),
    .slot_expected (slot_expected),
    .idle          (scoreboard_idle),
    .overflow      (overflow),
    .settled       (settled),
    .data_complete (data_complete),
    .mismatch      (mismatch),
    .prefix        (prefix)
  );

  // Time out exchanges whose FCP_CMND has left
  exchange_timer u_timer (
    .clk           (ref_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .timeout_limit (timeout_limit),
    .cmd_sent      (tx_cmd_sent),
    .cmd_sent_slot (tx_cmd_sent_slot),
    .slot_timed    (slot_is_open & slot_sent),
    .timeout       (timeout)
  );

  // Offer bursts to the transmitter in the order their FCP_XFER_RDYs came
  // Each slot has one burst pending at most, so eight entries never overflow. An entry whose
  // burst is no longer waiting (its exchange finished, or a reused slot's burst already went
  // out) is dropped here.
  always_ff @(posedge ref_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        burst_queue[i] <= '0;
      end
      burst_tail <= '0;
    end else if (xfer_valid && slot_is_open[xfer_slot]) begin
      burst_queue[burst_tail[2:0]] <= xfer_slot;
      burst_tail                   <= burst_tail + 4'd1;
    end
  end

  assign burst_slot = burst_queue[burst_head[2:0]];

  always_ff @(posedge ref_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      burst_head    <= '0;
      tx_data_valid <= 1'b0;
      tx_data_slot  <= '0;
    end else if (tx_data_valid) begin
      if (tx_data_ready) begin
        tx_data_valid <= 1'b0;
      end
    end else if (burst_head != burst_tail) begin
      burst_head    <= burst_head + 4'd1;
      tx_data_valid <= slot_xfer_waiting[burst_slot];
      tx_data_slot  <= burst_slot;
    end
  end

  assign tx_data_oxid   = slot_oxid[tx_data_slot*16 +: 16];
  assign tx_data_rxid   = slot_rxid_known[tx_data_slot] ? slot_rxid[tx_data_slot*16 +: 16] : 16'hFFFF;
  assign tx_data_offset = {slot_xfer_offset[tx_data_slot*11 +: 11], 2'b00};
  assign tx_data_length = slot_xfer_length[tx_data_slot*13 +: 13];

  // Send records to the emulator
  exchange_drain #(
    .GRANULE_BYTES       (GRANULE_BYTES),
    .BANK_READ_LATENCY   (BANK_READ_LATENCY),
    .CMDMEM_READ_LATENCY (CMDMEM_READ_LATENCY)
  ) u_drain (
    .clk                  (ref_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .emu_open             (emu_open),
    .emu_out_valid        (emu_out_valid),
    .emu_out_data         (emu_out_data),
    .emu_out_ready        (emu_out_ready),
    .emu_out_idle         (emu_out_idle),
    .head_valid           (head_valid),
    .head_rejected        (head_rejected),
    .head_slot            (head_slot),
    .drain_done           (drain_done),
    .slot_read            (slot_read),
    .slot_finished        (slot_finished),
    .slot_settled         (settled),
    .slot_mismatch        (mismatch),
    .slot_fcp_dl          (slot_fcp_dl),
    .slot_expected        (slot_expected),
    .slot_prefix          (prefix),
    .slot_oxid            (slot_oxid),
    .slot_rsp_bytes       (slot_rsp_bytes),
    .slot_flags           (slot_flags),
    .drain_req            (drain_req),
    .drain_exchange       (drain_exchange),
    .drain_word           (drain_word),
    .drain_ack            (drain_ack),
    .drain_rvalid         (drain_rvalid),
    .drain_rdata          (drain_rdata),
    .cmdmem_drain_req     (cmdmem_drain_req),
    .cmdmem_drain_address (cmdmem_drain_address),
    .cmdmem_drain_ack     (cmdmem_drain_ack),
    .cmdmem_drain_rvalid  (cmdmem_drain_rvalid),
    .cmdmem_drain_rdata   (cmdmem_drain_rdata)
  );

endmodule
