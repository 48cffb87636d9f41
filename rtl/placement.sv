// Frame placement

module placement
  import fcsa_pkg::*;
#(
  parameter  int GRANULE_BYTES = 256,
  localparam int GRANULES      = 4096 / GRANULE_BYTES,
  localparam int GRANULE_WORDS = GRANULE_BYTES / 4,
  localparam int COUNT_BITS    = $clog2(GRANULE_WORDS) + 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           rx_fifo_valid,
  input  logic [33:0]                    rx_fifo_data,
  input  logic                           rx_fifo_flushed,
  output logic                           rx_fifo_ready,

  input  logic [8*16-1:0]                slot_oxid,
  input  logic [7:0]                     slot_read_open,
  input  logic [7:0]                     slot_write_open,
  input  logic [7:0]                     slot_rsp_open,
  input  logic [8*13-1:0]                slot_fcp_dl,
  input  logic [7:0]                     slot_xfer_pending,

  output logic                           commit_valid,
  output logic [2:0]                     commit_slot,
  output logic [GRANULES*COUNT_BITS-1:0] commit_counts,
  output logic                           error_valid,
  output logic [2:0]                     error_slot,
  output logic                           xfer_valid,
  output logic [2:0]                     xfer_slot,
  output logic [12:0]                    xfer_offset,
  output logic [12:0]                    xfer_length,
  output logic                           rsp_valid,
  output logic [2:0]                     rsp_slot,
  output logic [15:0]                    rsp_length,
  output logic [7:0]                     rsp_flags,
  output logic [31:0]                    rsp_resid,
  output logic                           rxid_valid,
  output logic [2:0]                     rxid_slot,
  output logic [15:0]                    rxid,
  output logic                           busy_valid,
  output logic [2:0]                     busy_slot,

  output logic                           place_req,
  output logic [2:0]                     place_exchange,
  output logic [9:0]                     place_word,
  output logic [31:0]                    place_data,
  input  logic                           place_ack,

  output logic                           cmdmem_place_req,
  output logic [5:0]                     cmdmem_place_address,
  output logic [31:0]                    cmdmem_place_data,
  output logic                           cmdmem_place_half,
  input  logic                           cmdmem_place_ack,

  output logic                           link_event_valid,
  output logic [3:0]                     link_event_code,
  output logic                           rrdy_request,

  output logic                           count_dropped,
  output logic                           count_crc_error,
  output logic                           count_cut
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_CHECK,
    STATE_PAYLOAD,
    STATE_DRAIN
  } state_t;

  localparam int GRANULE_SHIFT = $clog2(GRANULE_WORDS);
  localparam int GRANULE_INDEX = $clog2(GRANULES);
  localparam int RSP_WORDS     = 16;

  // The command memory commits one cycle sooner than a bank, so the bank figure covers both
  localparam int WRITE_WAIT = BANK_WRITE_LATENCY;
  localparam int WAIT_BITS  = $clog2(WRITE_WAIT + 1);

  // Entry register
  logic        active_q;
  logic        flush_pending_q;
  logic        entry_valid_q;
  logic [1:0]  entry_tag_q;
  logic [31:0] entry_data_q;
  logic        entry_clk;
  logic        pop;
  logic        entry_sof;
  logic        entry_eof;
  logic        entry_word;
  logic        entry_event;

  // Frame state
  state_t      state_q;
  state_t      state_next;
  logic [2:0]  header_count_q;
  logic        rctl_data_q;
  logic        rctl_xfer_q;
  logic        rctl_rsp_q;
  logic        type_ok_q;
  logic        id_clk;
  logic [15:0] oxid_q;
  logic [15:0] rxid_q;
  logic        ro_ok_q;
  logic [10:0] word_index_q;
  logic [12:0] fcp_dl_q;
  logic [10:0] payload_count_q;
  logic        frame_data_q;
  logic        frame_xfer_q;
  logic        frame_rsp_q;
  logic        range_error_q;
  logic        busy_q;
  logic        reset_orphan_q;
  logic        flush_orphan_q;

  // Frame end
  logic        end_cut_q;
  logic        end_crc_bad_q;
  logic        end_good_q;

  // Transfer ready and response fields
  logic [12:0] xfer_offset_q;
  logic [12:0] xfer_length_q;
  logic        xfer_offset_ok_q;
  logic        xfer_length_ok_q;
  logic        xfer_range_ok_q;
  logic [13:0] xfer_end;
  logic [7:0]  rsp_flags_q;
  logic        resid_clk;
  logic [31:0] rsp_resid_q;

  // Write ports
  logic        place_req_q;
  logic        place_clk;
  logic [9:0]  place_word_q;
  logic [31:0] place_data_q;
  logic        cmdmem_req_q;
  logic        cmdmem_clk;
  logic [2:0]  cmdmem_word_q;
  logic        cmdmem_half_q;
  logic [31:0] cmdmem_data_q;
  logic [WAIT_BITS-1:0] write_wait_q;
  logic        place_free;
  logic        cmdmem_free;
  logic        writes_drained;

  // Outputs
  logic        commit_valid_q;
  logic        error_valid_q;
  logic        xfer_valid_q;
  logic        rsp_valid_q;
  logic        rxid_valid_q;
  logic        link_event_valid_q;
  logic [3:0]  link_event_code_q;
  logic        rrdy_request_q;
  logic        count_dropped_q;
  logic        count_crc_error_q;
  logic        count_cut_q;

  // Step controls
  logic        consume;
  logic        take;
  logic        start_frame;
  logic        header_word;
  logic        check;
  logic        payload_word;
  logic        load_place;
  logic        load_cmdmem;
  logic        end_entry;
  logic        cut;
  logic        flush_clear;
  logic        finish;

  // Header check
  logic [2:0]  check_slot;
  logic [15:0] check_oxid;
  logic [12:0] check_fcp_dl;
  logic        check_match;
  logic        data_in_range;
  logic        in_range_q;
  logic        rsp_in_buffer;

  // Frame end decision
  logic        accepted;
  logic        xfer_bad;

  assign entry_sof   = entry_valid_q & (entry_tag_q == TAG_SOF);
  assign entry_eof   = entry_valid_q & (entry_tag_q == TAG_EOF);
  assign entry_word  = entry_valid_q & (entry_tag_q == TAG_DATA);
  assign entry_event = entry_valid_q & (entry_tag_q == TAG_EVENT);

  assign place_free     = ~place_req_q | place_ack;
  assign cmdmem_free    = ~cmdmem_req_q | cmdmem_place_ack;
  assign writes_drained = ~place_req_q & ~cmdmem_req_q & (write_wait_q == '0);

  assign data_in_range = in_range_q;
  assign rsp_in_buffer = payload_count_q < 11'(RSP_WORDS);

  // Pop only when the entry register frees up, and never in the cycle of a flush
  assign rx_fifo_ready = active_q & ~rx_fifo_flushed & ~flush_pending_q & (~entry_valid_q | consume);
  assign pop           = rx_fifo_valid & rx_fifo_ready;

  // Sequence the frame, while events leave from any state
  assign consume = entry_event | take;

  always_comb begin
    state_next   = state_q;
    take         = 1'b0;
    start_frame  = 1'b0;
    header_word  = 1'b0;
    check        = 1'b0;
    payload_word = 1'b0;
    load_place   = 1'b0;
    load_cmdmem  = 1'b0;
    end_entry    = 1'b0;
    cut          = 1'b0;
    flush_clear  = 1'b0;
    finish       = 1'b0;

    case (state_q)
      STATE_IDLE: begin
        if (entry_sof) begin
          take        = 1'b1;
          start_frame = 1'b1;
          state_next  = STATE_HEADER;
        end else if (entry_eof) begin
          take       = 1'b1;
          end_entry  = 1'b1;
          state_next = STATE_DRAIN;
        end else if (entry_word) begin
          take = 1'b1;
        end else if (flush_pending_q & ~entry_valid_q) begin
          flush_clear = 1'b1;
        end
      end

      STATE_HEADER: begin
        if (entry_sof) begin
          cut        = 1'b1;
          state_next = STATE_DRAIN;
        end else if (entry_eof) begin
          take       = 1'b1;
          end_entry  = 1'b1;
          state_next = STATE_DRAIN;
        end else if (entry_word) begin
          take        = 1'b1;
          header_word = 1'b1;
          if (header_count_q == 3'd5) begin
            state_next = STATE_CHECK;
          end
        end else if (flush_pending_q & ~entry_valid_q) begin
          cut         = 1'b1;
          flush_clear = 1'b1;
          state_next  = STATE_DRAIN;
        end
      end

      STATE_CHECK: begin
        check      = 1'b1;
        state_next = STATE_PAYLOAD;
      end

      STATE_PAYLOAD: begin
        if (entry_sof) begin
          cut        = 1'b1;
          state_next = STATE_DRAIN;
        end else if (entry_eof) begin
          take       = 1'b1;
          end_entry  = 1'b1;
          state_next = STATE_DRAIN;
        end else if (entry_word) begin
          if (frame_data_q & data_in_range) begin
            take       = place_free;
            load_place = place_free;
          end else if (frame_rsp_q & rsp_in_buffer) begin
            take        = cmdmem_free;
            load_cmdmem = cmdmem_free;
          end else begin
            take = 1'b1;
          end
          payload_word = take;
        end else if (flush_pending_q & ~entry_valid_q) begin
          cut         = 1'b1;
          flush_clear = 1'b1;
          state_next  = STATE_DRAIN;
        end
      end

      default: begin
        if (writes_drained) begin
          finish     = 1'b1;
          state_next = STATE_IDLE;
        end
        if (flush_pending_q & ~entry_valid_q) begin
          flush_clear = 1'b1;
        end
      end
    endcase
  end

  // Hold the entry register and the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q        <= 1'b0;
      flush_pending_q <= 1'b0;
      entry_valid_q   <= 1'b0;
    end else begin
      active_q <= 1'b1;

      if (rx_fifo_flushed) begin
        flush_pending_q <= 1'b1;
      end else if (flush_clear) begin
        flush_pending_q <= 1'b0;
      end

      if (pop) begin
        entry_valid_q <= 1'b1;
      end else if (consume) begin
        entry_valid_q <= 1'b0;
      end
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_tag_q  <= rx_fifo_data[33:32];
    entry_data_q <= rx_fifo_data[31:0];
  end

  // Advance the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Capture the header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count_q <= '0;
      rctl_data_q    <= 1'b0;
      rctl_xfer_q    <= 1'b0;
      rctl_rsp_q     <= 1'b0;
      type_ok_q      <= 1'b0;
      ro_ok_q        <= 1'b0;
      word_index_q   <= '0;
      busy_q         <= 1'b0;
    end else begin
      if (start_frame) begin
        header_count_q <= '0;
      end else if (header_word) begin
        header_count_q <= header_count_q + 3'd1;
      end

      if (header_word & (header_count_q == 3'd0)) begin
        rctl_data_q <= entry_data_q[31:24] == RCTL_FCP_DATA;
        rctl_xfer_q <= entry_data_q[31:24] == RCTL_FCP_XFER_RDY;
        rctl_rsp_q  <= entry_data_q[31:24] == RCTL_FCP_RSP;
      end

      if (header_word & (header_count_q == 3'd2)) begin
        type_ok_q <= entry_data_q[31:24] == TYPE_FCP;
      end

      // Raise busy at OX_ID, two cycles before the open check reads the slot vectors, so that a
      // slot freed on a once-registered busy is already closed when the check sees it
      if (header_word & (header_count_q == 3'd4)) begin
        busy_q <= 1'b1;
      end else if (finish) begin
        busy_q <= 1'b0;
      end

      // Stop the word index at the window end, so that a long frame never wraps into range
      if (header_word & (header_count_q == 3'd5)) begin
        ro_ok_q      <= (entry_data_q[31:12] == '0) & (entry_data_q[1:0] == 2'd0);
        word_index_q <= {1'b0, entry_data_q[11:2]};
      end else if (payload_word & frame_data_q & ~word_index_q[10]) begin
        word_index_q <= word_index_q + 11'd1;
      end
    end
  end

  clock_gate u_id_gate (
    .clk         (clk),
    .enable      (header_word & (header_count_q == 3'd4)),
    .test_enable (scan_en),
    .gated_clk   (id_clk)
  );

  always_ff @(posedge id_clk or negedge rst_n) begin
    if (!rst_n) begin
      oxid_q <= '0;
      rxid_q <= '0;
    end else begin
      oxid_q <= entry_data_q[31:16];
      rxid_q <= entry_data_q[15:0];
    end
  end

  // Check the header against the slot
  assign check_slot   = oxid_q[2:0];
  assign check_oxid   = slot_oxid[check_slot*16 +: 16];
  assign check_fcp_dl = slot_fcp_dl[check_slot*13 +: 13];
  assign check_match  = type_ok_q & (check_oxid == oxid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_data_q  <= 1'b0;
      frame_xfer_q  <= 1'b0;
      frame_rsp_q   <= 1'b0;
      fcp_dl_q      <= '0;
    end else begin
      if (start_frame | finish) begin
        frame_data_q <= 1'b0;
        frame_xfer_q <= 1'b0;
        frame_rsp_q  <= 1'b0;
      end else if (check) begin
        frame_data_q <= check_match & rctl_data_q & slot_read_open[check_slot];
        frame_xfer_q <= check_match & rctl_xfer_q & slot_write_open[check_slot];
        frame_rsp_q  <= check_match & rctl_rsp_q & slot_rsp_open[check_slot];
      end

      if (check) begin
        fcp_dl_q <= check_fcp_dl;
      end
    end
  end

  // Decide the range of the next payload word a cycle ahead, to keep the compare off the FIFO ready path
  // A word is in range when it starts below FCP_DL, so a partial last word is written with its fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_range_q <= 1'b0;
    end else if (check) begin
      in_range_q <= ro_ok_q & ({word_index_q, 2'b00} < check_fcp_dl);
    end else if (payload_word & frame_data_q) begin
      in_range_q <= ro_ok_q & ({word_index_q + 11'd1, 2'b00} < fcp_dl_q);
    end
  end

  // Count payload words and range errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_count_q <= '0;
      range_error_q   <= 1'b0;
    end else begin
      if (start_frame) begin
        payload_count_q <= '0;
      end else if (payload_word & (payload_count_q != '1)) begin
        payload_count_q <= payload_count_q + 11'd1;
      end

      if (start_frame) begin
        range_error_q <= 1'b0;
      end else if (payload_word & frame_data_q & ~data_in_range) begin
        range_error_q <= 1'b1;
      end
    end
  end

  // Keep the pending counts of this frame
  placement_pending #(
    .GRANULES   (GRANULES),
    .COUNT_BITS (COUNT_BITS)
  ) u_pending (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (start_frame),
    .increment (load_place),
    .granule   (word_index_q[GRANULE_SHIFT +: GRANULE_INDEX]),
    .counts    (commit_counts)
  );

  // Capture transfer ready fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_offset_q    <= '0;
      xfer_length_q    <= '0;
      xfer_offset_ok_q <= 1'b0;
      xfer_length_ok_q <= 1'b0;
      xfer_range_ok_q  <= 1'b0;
    end else begin
      if (payload_word & frame_xfer_q & (payload_count_q == 11'd0)) begin
        xfer_offset_q    <= entry_data_q[12:0];
        xfer_offset_ok_q <= (entry_data_q[31:13] == '0) & (entry_data_q[1:0] == 2'd0);
      end

      if (payload_word & frame_xfer_q & (payload_count_q == 11'd1)) begin
        xfer_length_q    <= entry_data_q[12:0];
        xfer_length_ok_q <= (entry_data_q[31:13] == '0) & (entry_data_q[12:0] != '0);
      end

      // Check the range a cycle after capture to keep the sum off the frame end path
      // Only a burst that ends exactly at FCP_DL may have a length that is not whole words.
      xfer_range_ok_q <= xfer_offset_ok_q & xfer_length_ok_q & (xfer_end <= {1'b0, fcp_dl_q})
                         & ((xfer_length_q[1:0] == 2'd0) | (xfer_end == {1'b0, fcp_dl_q}));
    end
  end

  assign xfer_end = {1'b0, xfer_offset_q} + {1'b0, xfer_length_q};

  // Capture response fields, cleared per frame so that a short response reports no residual
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_flags_q <= '0;
    end else if (start_frame) begin
      rsp_flags_q <= '0;
    end else if (payload_word & frame_rsp_q & (payload_count_q == 11'd2)) begin
      rsp_flags_q <= entry_data_q[15:8];
    end
  end

  clock_gate u_resid_gate (
    .clk         (clk),
    .enable      (start_frame | (payload_word & frame_rsp_q & (payload_count_q == 11'd3))),
    .test_enable (scan_en),
    .gated_clk   (resid_clk)
  );

  always_ff @(posedge resid_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_resid_q <= '0;
    end else if (start_frame) begin
      rsp_resid_q <= '0;
    end else begin
      rsp_resid_q <= entry_data_q;
    end
  end

  // Request bank writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_req_q <= 1'b0;
    end else if (load_place) begin
      place_req_q <= 1'b1;
    end else if (place_ack) begin
      place_req_q <= 1'b0;
    end
  end

  clock_gate u_place_gate (
    .clk         (clk),
    .enable      (load_place),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_word_q <= word_index_q[9:0];
    place_data_q <= entry_data_q;
  end

  // Request command memory writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmdmem_req_q <= 1'b0;
    end else if (load_cmdmem) begin
      cmdmem_req_q <= 1'b1;
    end else if (cmdmem_place_ack) begin
      cmdmem_req_q <= 1'b0;
    end
  end

  clock_gate u_cmdmem_gate (
    .clk         (clk),
    .enable      (load_cmdmem),
    .test_enable (scan_en),
    .gated_clk   (cmdmem_clk)
  );

  always_ff @(posedge cmdmem_clk) begin
    cmdmem_word_q <= payload_count_q[3:1];
    cmdmem_half_q <= ~payload_count_q[0];
    cmdmem_data_q <= entry_data_q;
  end

  // Wait out the write pipeline after the last ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait_q <= '0;
    end else if (place_ack | cmdmem_place_ack) begin
      write_wait_q <= WAIT_BITS'(WRITE_WAIT);
    end else if (write_wait_q != '0) begin
      write_wait_q <= write_wait_q - 1'b1;
    end
  end

  // Record how the frame ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_cut_q     <= 1'b0;
      end_crc_bad_q <= 1'b0;
      end_good_q    <= 1'b0;
    end else if (cut) begin
      end_cut_q     <= 1'b1;
      end_crc_bad_q <= 1'b0;
      end_good_q    <= 1'b0;
    end else if (end_entry) begin
      end_cut_q     <= entry_data_q[EOF_CUT_BIT];
      end_crc_bad_q <= ~entry_data_q[EOF_CRC_GOOD_BIT] | entry_data_q[EOF_VIOLATION_BIT];
      end_good_q    <= ((entry_data_q[1:0] == EOF_N) | (entry_data_q[1:0] == EOF_T))
                       & entry_data_q[EOF_CRC_GOOD_BIT]
                       & ~entry_data_q[EOF_VIOLATION_BIT]
                       & ~entry_data_q[EOF_CUT_BIT];
    end
  end

  // Decide the frame's outcome
  assign accepted = frame_data_q | frame_xfer_q | frame_rsp_q;
  assign xfer_bad = frame_xfer_q & (~xfer_range_ok_q | (payload_count_q < 11'd2) | slot_xfer_pending[oxid_q[2:0]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid_q    <= 1'b0;
      error_valid_q     <= 1'b0;
      xfer_valid_q      <= 1'b0;
      rsp_valid_q       <= 1'b0;
      rxid_valid_q      <= 1'b0;
      count_dropped_q   <= 1'b0;
      count_crc_error_q <= 1'b0;
      count_cut_q       <= 1'b0;
    end else begin
      commit_valid_q    <= finish & end_good_q & frame_data_q;
      error_valid_q     <= finish & accepted & ~end_cut_q
                           & (end_crc_bad_q | (end_good_q & ((frame_data_q & range_error_q) | xfer_bad)));
      xfer_valid_q      <= finish & end_good_q & frame_xfer_q & ~xfer_bad;
      rsp_valid_q       <= finish & end_good_q & frame_rsp_q;
      rxid_valid_q      <= finish & end_good_q & accepted & ~xfer_bad & (rxid_q != 16'hFFFF);
      count_cut_q       <= finish & end_cut_q & ~reset_orphan_q;
      count_crc_error_q <= finish & ~end_cut_q & end_crc_bad_q;
      count_dropped_q   <= finish & ~end_cut_q & ~end_crc_bad_q & (~accepted | ~end_good_q | xfer_bad);
    end
  end

  // Mark frame ends that follow a reset before any SOF
  // The receive link retries the cut EOF of a frame whose entries a core reset refused, and the
  // link reset that follows every reset already restores credit, so these ends earn no R_RDY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_orphan_q <= 1'b1;
      flush_orphan_q <= 1'b1;
    end else begin
      if (start_frame) begin
        reset_orphan_q <= 1'b0;
      end

      if (start_frame) begin
        flush_orphan_q <= 1'b0;
      end else if (flush_clear) begin
        flush_orphan_q <= 1'b1;
      end
    end
  end

  // Forward events and request credit, but none for a frame cut by a flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_event_valid_q <= 1'b0;
      link_event_code_q  <= '0;
      rrdy_request_q     <= 1'b0;
    end else begin
      link_event_valid_q <= entry_event;
      if (entry_event) begin
        link_event_code_q <= entry_data_q[3:0];
      end
      rrdy_request_q <= (end_entry & ~flush_orphan_q) | (cut & ~flush_clear);
    end
  end

  // Drive the outputs
  assign commit_valid     = commit_valid_q;
  assign commit_slot      = oxid_q[2:0];
  assign error_valid      = error_valid_q;
  assign error_slot       = oxid_q[2:0];
  assign xfer_valid       = xfer_valid_q;
  assign xfer_slot        = oxid_q[2:0];
  assign xfer_offset      = xfer_offset_q;
  assign xfer_length      = xfer_length_q;
  assign rsp_valid        = rsp_valid_q;
  assign rsp_slot         = oxid_q[2:0];
  assign rsp_length       = {3'd0, payload_count_q, 2'd0};
  assign rsp_flags        = rsp_flags_q;
  assign rsp_resid        = rsp_resid_q;
  assign rxid_valid       = rxid_valid_q;
  assign rxid_slot        = oxid_q[2:0];
  assign rxid             = rxid_q;
  assign busy_valid       = busy_q;
  assign busy_slot        = oxid_q[2:0];

  assign place_req        = place_req_q;
  assign place_exchange   = oxid_q[2:0];
  assign place_word       = place_word_q;
  assign place_data       = place_data_q;

  assign cmdmem_place_req     = cmdmem_req_q;
  assign cmdmem_place_address = {oxid_q[2:0], cmdmem_word_q};
  assign cmdmem_place_data    = cmdmem_data_q;
  assign cmdmem_place_half    = cmdmem_half_q;

  assign link_event_valid = link_event_valid_q;
  assign link_event_code  = link_event_code_q;
  assign rrdy_request     = rrdy_request_q;

  assign count_dropped    = count_dropped_q;
  assign count_crc_error  = count_crc_error_q;
  assign count_cut        = count_cut_q;

endmodule
