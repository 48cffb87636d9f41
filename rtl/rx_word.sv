// Receive decode, words and FIFO entries

module rx_word
  import fcsa_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] aligned,
  input  logic        in_sync,
  input  logic        sync_lost,
  input  logic        sync_acquired,
  output logic        word_strobe,
  output logic        word_violation,
  output logic        word_ordered_set,
  output logic        fifo_write,
  output logic [33:0] fifo_write_data,
  input  logic        fifo_write_ready,
  input  logic        fifo_write_flushed
);

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D21_1 = 8'h35;
  localparam logic [7:0] D21_2 = 8'h55;
  localparam logic [7:0] D21_3 = 8'h75;
  localparam logic [7:0] D21_4 = 8'h95;
  localparam logic [7:0] D21_5 = 8'hB5;
  localparam logic [7:0] D21_6 = 8'hD5;
  localparam logic [7:0] D21_7 = 8'hF5;
  localparam logic [7:0] D10_2 = 8'h4A;
  localparam logic [7:0] D22_2 = 8'h56;
  localparam logic [7:0] D22_1 = 8'h36;
  localparam logic [7:0] D31_5 = 8'hBF;
  localparam logic [7:0] D5_2  = 8'h45;
  localparam logic [7:0] D10_4 = 8'h8A;
  localparam logic [7:0] D9_2  = 8'h49;

  localparam logic [1:0] MODE_NORMAL   = 2'd0;
  localparam logic [1:0] MODE_DROPPING = 2'd1;
  localparam logic [1:0] MODE_DISCARD  = 2'd2;

  localparam logic [2:0] SEQUENCE_NONE = 3'd0;

  // Decode stage
  logic [7:0]  lane0_data;
  logic [7:0]  lane1_data;
  logic        lane0_control;
  logic        lane1_control;
  logic        lane0_violation;
  logic        lane1_violation;
  logic        lane0_disparity;
  logic        lane1_disparity;
  logic        disparity_q;
  logic [15:0] pair_data;
  logic [1:0]  pair_control;
  logic [1:0]  pair_violation;

  // Word assembly
  logic        half_q;
  logic [15:0] first_data_q;
  logic [1:0]  first_control_q;
  logic [1:0]  first_violation_q;
  logic        starts_word;
  logic        strobe;
  logic        orphan;
  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [7:0]  byte2;
  logic [7:0]  byte3;
  logic [31:0] word;
  logic        violation;
  logic        ordered;

  // Ordered set recognition
  logic        is_idle;
  logic        is_rrdy;
  logic        is_sof;
  logic        is_eof;
  logic [1:0]  sof_code;
  logic [1:0]  eof_code;
  logic        eof_character;
  logic [2:0]  sequence_code;

  // Frame state
  logic        in_frame_q;
  logic [1:0]  mode_q;
  logic        frame_violation_q;
  logic        held_valid_q;
  logic [31:0] held_q;
  logic [31:0] crc_q;
  logic [31:0] crc_next;
  logic        idle_reported_q;
  logic [2:0]  sequence_q;
  logic [1:0]  repeats_q;

  // Output slot
  logic        out_valid_q;
  logic [33:0] out_entry_q;
  logic        out_frame_q;
  logic        out_retry_q;
  logic        second_valid_q;
  logic [33:0] second_entry_q;
  logic        second_frame_q;
  logic        cut_owed_q;
  logic        lost_pending_q;
  logic        acquired_pending_q;

  logic        entry_lost;
  logic        retry_taken;
  logic [1:0]  mode_now;

  // Next-state terms
  logic        primary_valid;
  logic [33:0] primary_entry;
  logic        primary_frame;
  logic        second_valid;
  logic [33:0] second_entry;
  logic        second_frame;
  logic        event_valid;
  logic [3:0]  event_code;
  logic [33:0] cut_entry;
  logic        crc_good;
  logic        push_held;

  logic        in_frame_next;
  logic [1:0]  mode_next;
  logic        frame_violation_next;
  logic        held_valid_next;
  logic        crc_restart;
  logic        idle_reported_next;
  logic [2:0]  sequence_next;
  logic [1:0]  repeats_next;
  logic        cut_owed_next;
  logic        cut_now;
  logic        event_lost;
  logic [1:0]  repeats_kept;
  logic        idle_reported_kept;
  logic        lost_now;
  logic        acquired_now;
  logic        lost_next;
  logic        acquired_next;
  logic        out_valid_next;
  logic [33:0] out_entry_next;
  logic        out_frame_next;
  logic        out_retry_next;

  // Decode both lanes, lane 0 first
  decoder_8b10b u_decoder_lane0 (
    .code          (aligned[9:0]),
    .disparity_in  (disparity_q),
    .data          (lane0_data),
    .control       (lane0_control),
    .violation     (lane0_violation),
    .disparity_out (lane0_disparity)
  );

  decoder_8b10b u_decoder_lane1 (
    .code          (aligned[19:10]),
    .disparity_in  (lane0_disparity),
    .data          (lane1_data),
    .control       (lane1_control),
    .violation     (lane1_violation),
    .disparity_out (lane1_disparity)
  );

  // Decode and word logic share one rx_clk cycle, which saves a cycle of credit return
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      disparity_q <= 1'b0;
    end else begin
      disparity_q <= lane1_disparity;
    end
  end

  assign pair_data      = {lane1_data, lane0_data};
  assign pair_control   = {lane1_control, lane0_control};
  assign pair_violation = {lane1_violation, lane0_violation};

  // Pair up characters; a K28.5 in lane 0 always starts a word
  assign starts_word = pair_control[0] && (pair_data[7:0] == K28_5);
  assign strobe      = half_q && !starts_word;
  assign orphan      = half_q && starts_word;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      half_q            <= 1'b0;
      first_data_q      <= '0;
      first_control_q   <= '0;
      first_violation_q <= '0;
    end else if (strobe) begin
      half_q <= 1'b0;
    end else begin
      half_q            <= 1'b1;
      first_data_q      <= pair_data;
      first_control_q   <= pair_control;
      first_violation_q <= pair_violation;
    end
  end

  assign byte0 = first_data_q[7:0];
  assign byte1 = first_data_q[15:8];
  assign byte2 = pair_data[7:0];
  assign byte3 = pair_data[15:8];
  assign word  = {byte0, byte1, byte2, byte3};

  // Classify the word
  assign violation = (|first_violation_q) || (|pair_violation) || first_control_q[1]
                  || (|pair_control) || (first_control_q[0] && byte0 != K28_5);
  assign ordered   = !violation && first_control_q[0];

  assign word_strobe      = strobe || orphan;
  assign word_violation   = orphan || violation;
  assign word_ordered_set = strobe && ordered;

  assign eof_character = (byte2 == D21_6) || (byte2 == D21_3) || (byte2 == D21_7) || (byte2 == D21_4);
  assign is_idle       = (byte1 == D21_4) && (byte2 == D21_5) && (byte3 == D21_5);
  assign is_rrdy       = (byte1 == D21_4) && (byte2 == D10_2) && (byte3 == D10_2);
  assign is_eof        = (byte1 == D21_4 || byte1 == D21_5) && (byte2 == byte3) && eof_character;
  assign is_sof        = (byte1 == D21_5) && (byte2 == byte3) && !eof_character && (byte2 != D21_5);

  always_comb begin
    case (byte2)
      D22_2:   sof_code = SOF_I3;
      D22_1:   sof_code = SOF_N3;
      default: sof_code = SOF_OTHER;
    endcase
    case (byte2)
      D21_6:   eof_code = EOF_N;
      D21_3:   eof_code = EOF_T;
      default: eof_code = EOF_OTHER;
    endcase
  end

  // Event codes double as sequence identifiers
  always_comb begin
    if (byte1 == D21_2 && byte2 == D31_5 && byte3 == D5_2) begin
      sequence_code = 3'(EVENT_NOS);
    end else if (byte1 == D21_1 && byte2 == D10_4 && byte3 == D21_2) begin
      sequence_code = 3'(EVENT_OLS);
    end else if (byte1 == D9_2 && byte2 == D31_5 && byte3 == D9_2) begin
      sequence_code = 3'(EVENT_LR);
    end else if (byte1 == D21_1 && byte2 == D31_5 && byte3 == D9_2) begin
      sequence_code = 3'(EVENT_LRR);
    end else begin
      sequence_code = SEQUENCE_NONE;
    end
  end

  // Account for an entry that the FIFO refused in this cycle
  assign entry_lost  = out_valid_q && !fifo_write_ready;
  assign retry_taken = out_valid_q && out_retry_q && fifo_write_ready;

  always_comb begin
    if (retry_taken) begin
      mode_now = MODE_DISCARD;
    end else if (entry_lost && out_frame_q && mode_q == MODE_NORMAL) begin
      mode_now = MODE_DROPPING;
    end else begin
      mode_now = mode_q;
    end
  end

  // Check the held-back word against the running CRC
  crc32_word u_crc (
    .crc_in  (crc_q),
    .data    (held_q),
    .crc_out (crc_next)
  );

  assign crc_good  = held_valid_q && (~crc_q == held_q) && (mode_now == MODE_NORMAL);
  assign cut_entry = {TAG_EOF, 21'd0, 1'b1, frame_violation_q, 1'b0, 6'd0, EOF_OTHER};

  // Turn each word into at most two entries
  always_comb begin
    primary_valid        = 1'b0;
    primary_entry        = '0;
    primary_frame        = 1'b0;
    second_valid         = 1'b0;
    second_entry         = '0;
    second_frame         = 1'b0;
    event_valid          = 1'b0;
    event_code           = '0;
    push_held            = 1'b0;
    in_frame_next        = in_frame_q;
    mode_next            = mode_now;
    frame_violation_next = frame_violation_q;
    held_valid_next      = held_valid_q;
    crc_restart          = 1'b0;
    idle_reported_next   = idle_reported_q;
    sequence_next        = sequence_q;
    repeats_next         = repeats_q;

    if (sync_lost) begin
      in_frame_next      = 1'b0;
      mode_next          = MODE_NORMAL;
      idle_reported_next = 1'b0;
      repeats_next       = '0;
    end else if (in_sync && orphan && in_frame_q) begin
      frame_violation_next = 1'b1;
    end else if (in_sync && strobe) begin
      if (!ordered) begin
        repeats_next = '0;
        if (in_frame_q) begin
          push_held            = held_valid_q;
          held_valid_next      = 1'b1;
          frame_violation_next = frame_violation_q || violation;
          if (held_valid_q && mode_now == MODE_NORMAL) begin
            primary_valid = 1'b1;
            primary_entry = {TAG_DATA, held_q};
            primary_frame = 1'b1;
          end
        end
      end else if (is_sof) begin
        repeats_next         = '0;
        idle_reported_next   = 1'b0;
        in_frame_next        = 1'b1;
        mode_next            = MODE_NORMAL;
        frame_violation_next = 1'b0;
        held_valid_next      = 1'b0;
        crc_restart          = 1'b1;
        if (in_frame_q && mode_now != MODE_DISCARD) begin
          primary_valid = 1'b1;
          primary_entry = cut_entry;
          second_valid  = 1'b1;
          second_entry  = {TAG_SOF, 30'd0, sof_code};
          second_frame  = 1'b1;
        end else begin
          primary_valid = 1'b1;
          primary_entry = {TAG_SOF, 30'd0, sof_code};
          primary_frame = 1'b1;
        end
      end else if (is_eof) begin
        repeats_next       = '0;
        idle_reported_next = 1'b0;
        if (in_frame_q) begin
          in_frame_next = 1'b0;
          mode_next     = MODE_NORMAL;
          if (mode_now != MODE_DISCARD) begin
            primary_valid = 1'b1;
            primary_entry = {TAG_EOF, 21'd0, mode_now == MODE_DROPPING, frame_violation_q, crc_good,
                             6'd0, eof_code};
          end
        end
      end else begin
        // Primitive signals and sequences, and any other ordered set
        idle_reported_next = is_idle;
        if (is_rrdy) begin
          event_valid  = 1'b1;
          event_code   = EVENT_R_RDY;
          repeats_next = '0;
        end else if (is_idle) begin
          event_valid  = !idle_reported_q;
          event_code   = EVENT_IDLE;
          repeats_next = '0;
        end else if (sequence_code != SEQUENCE_NONE) begin
          if (sequence_code == sequence_q && repeats_q != 2'd0) begin
            repeats_next = (repeats_q == 2'd3) ? 2'd3 : repeats_q + 2'd1;
            event_valid  = (repeats_q == 2'd2);
          end else begin
            repeats_next = 2'd1;
          end
          sequence_next = sequence_code;
          event_code    = 4'(sequence_code);
        end else begin
          repeats_next = '0;
        end

        if (in_frame_q) begin
          in_frame_next = 1'b0;
          mode_next     = MODE_NORMAL;
        end
        if (in_frame_q && mode_now != MODE_DISCARD) begin
          primary_valid = 1'b1;
          primary_entry = cut_entry;
          second_valid  = event_valid;
          second_entry  = {TAG_EVENT, 28'd0, event_code};
        end else begin
          primary_valid = event_valid;
          primary_entry = {TAG_EVENT, 28'd0, event_code};
        end
      end
    end
  end

  // Recognize a refused event again rather than lose it; a sequence is otherwise reported only once
  assign event_lost = entry_lost && (out_entry_q[33:32] == TAG_EVENT);

  always_comb begin
    repeats_kept       = repeats_next;
    idle_reported_kept = idle_reported_next;
    if (event_lost && out_entry_q[3:0] >= EVENT_LR && out_entry_q[3:0] <= EVENT_OLS) begin
      repeats_kept = '0;
    end
    if (event_lost && out_entry_q[3:0] == EVENT_IDLE) begin
      idle_reported_kept = 1'b0;
    end
  end

  // Hold back one word so that the CRC word never reaches the FIFO
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_frame_q        <= 1'b0;
      mode_q            <= MODE_NORMAL;
      frame_violation_q <= 1'b0;
      held_valid_q      <= 1'b0;
      held_q            <= '0;
      crc_q             <= '1;
      idle_reported_q   <= 1'b0;
      sequence_q        <= SEQUENCE_NONE;
      repeats_q         <= '0;
    end else begin
      in_frame_q        <= in_frame_next;
      mode_q            <= mode_next;
      frame_violation_q <= frame_violation_next;
      held_valid_q      <= held_valid_next;
      idle_reported_q   <= idle_reported_kept;
      sequence_q        <= sequence_next;
      repeats_q         <= repeats_kept;
      if (in_sync && strobe && !ordered && in_frame_q) begin
        held_q <= word;
      end
      if (crc_restart) begin
        crc_q <= '1;
      end else if (push_held) begin
        crc_q <= crc_next;
      end
    end
  end

  // Fill the output register: this word's entry, the one it left over, then owed entries in order
  // A sync report takes the free cycle after it, ahead of the next word, and a cut EOF goes before sync lost.
  // Sync is reported again each time the FIFO reopens after a reset of either side, because a core
  // reset clears the core's copy while this side stays in sync. Being out of sync needs no report,
  // since every reset leaves the core out of sync and a sync lost event would take the port to LF2.
  assign cut_now      = cut_owed_q || (sync_lost && in_frame_q && mode_now != MODE_DISCARD);
  assign lost_now     = lost_pending_q || sync_lost || (event_lost && out_entry_q[3:0] == EVENT_SYNC_LOST);
  assign acquired_now = acquired_pending_q || sync_acquired || (event_lost && out_entry_q[3:0] == EVENT_SYNC_ACQUIRED)
                     || (fifo_write_flushed && in_sync);

  always_comb begin
    out_valid_next    = 1'b1;
    out_entry_next    = '0;
    out_frame_next    = 1'b0;
    out_retry_next    = 1'b0;
    cut_owed_next     = cut_now;
    lost_next         = lost_now;
    acquired_next     = acquired_now;
    if (primary_valid) begin
      out_entry_next = primary_entry;
      out_frame_next = primary_frame;
    end else if (second_valid_q) begin
      out_entry_next = second_entry_q;
      out_frame_next = second_frame_q;
    end else if (cut_now) begin
      out_entry_next = cut_entry;
      cut_owed_next  = 1'b0;
    end else if (mode_now == MODE_DROPPING && in_frame_q) begin
      out_entry_next = cut_entry;
      out_retry_next = 1'b1;
    end else if (lost_now) begin
      out_entry_next = {TAG_EVENT, 28'd0, EVENT_SYNC_LOST};
      lost_next      = 1'b0;
    end else if (acquired_now) begin
      out_entry_next = {TAG_EVENT, 28'd0, EVENT_SYNC_ACQUIRED};
      acquired_next  = 1'b0;
    end else begin
      out_valid_next = 1'b0;
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      out_valid_q        <= 1'b0;
      out_entry_q        <= '0;
      out_frame_q        <= 1'b0;
      out_retry_q        <= 1'b0;
      second_valid_q     <= 1'b0;
      second_entry_q     <= '0;
      second_frame_q     <= 1'b0;
      cut_owed_q         <= 1'b0;
      lost_pending_q     <= 1'b0;
      acquired_pending_q <= 1'b0;
    end else begin
      out_valid_q        <= out_valid_next;
      out_entry_q        <= out_entry_next;
      out_frame_q        <= out_frame_next;
      out_retry_q        <= out_retry_next;
      second_valid_q     <= second_valid;
      second_entry_q     <= second_entry;
      second_frame_q     <= second_frame;
      cut_owed_q         <= cut_owed_next;
      lost_pending_q     <= lost_next;
      acquired_pending_q <= acquired_next;
    end
  end

  assign fifo_write      = out_valid_q;
  assign fifo_write_data = out_entry_q;

endmodule
