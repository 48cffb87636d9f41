// Transmit framer

module tx_framer
  import fcsa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tx_phase,

  input  logic [23:0] s_id,
  input  logic [23:0] d_id,
  input  logic [2:0]  link_state,
  input  logic        credit_available,
  input  logic        rrdy_owed,
  input  logic        rrdy_request,
  output logic        frame_started,
  output logic        rrdy_sent,

  input  logic        command_valid,
  input  logic        command_ready,
  input  logic [2:0]  command_slot,
  input  logic [15:0] command_oxid,
  input  logic [31:0] command_word,
  output logic        command_start,
  output logic        command_pop,

  input  logic        data_valid,
  input  logic        data_ready,
  input  logic [2:0]  data_slot,
  input  logic [15:0] data_oxid,
  input  logic [15:0] data_rxid,
  input  logic [12:0] data_offset,
  input  logic [2:0]  data_sequence_count,
  input  logic [8:0]  data_frame_words,
  input  logic        data_last,
  input  logic [1:0]  data_fill,
  input  logic [31:0] data_word,
  output logic        data_start,
  output logic        data_pop,

  output logic [7:0]  char_data,
  output logic        char_control,
  output logic        char_eof_select,

  output logic        tx_cmd_sent,
  output logic [2:0]  tx_cmd_sent_slot,
  output logic        tx_data_done,
  output logic [2:0]  tx_data_done_slot,
  output logic        tx_busy_valid,
  output logic [2:0]  tx_busy_slot
);

  localparam logic [31:0] WORD_IDLE  = 32'hBC95_B5B5;
  localparam logic [31:0] WORD_R_RDY = 32'hBC95_4A4A;
  localparam logic [31:0] WORD_SOFI3 = 32'hBCB5_5656;
  localparam logic [31:0] WORD_SOFN3 = 32'hBCB5_3636;
  localparam logic [31:0] WORD_EOFN  = 32'hBC95_D5D5;
  localparam logic [31:0] WORD_EOFT  = 32'hBC95_7575;
  localparam logic [31:0] WORD_NOS   = 32'hBC55_BF45;
  localparam logic [31:0] WORD_OLS   = 32'hBC35_8A55;
  localparam logic [31:0] WORD_LR    = 32'hBC49_BF49;
  localparam logic [31:0] WORD_LRR   = 32'hBC35_BF49;
  localparam logic [7:0]  D21_5      = 8'hB5;
  localparam logic [2:0]  GAP_WORDS  = 3'd6;
  localparam logic [8:0]  COMMAND_WORDS = 9'd8;

  typedef enum logic [3:0] {
    STEP_GAP,
    STEP_SOF,
    STEP_HEADER0,
    STEP_HEADER1,
    STEP_HEADER2,
    STEP_HEADER3,
    STEP_HEADER4,
    STEP_HEADER5,
    STEP_PAYLOAD,
    STEP_CRC,
    STEP_EOF
  } step_t;

  // Character position
  logic        half_q;
  logic        running_q;
  logic [1:0]  char_index;
  logic        boundary;

  // Word sequencer
  step_t       step_q;
  step_t       step_next;
  logic [31:0] word_q;
  logic [31:0] word_next;
  logic        ordered_q;
  logic        ordered_next;
  logic        eof_q;
  logic        eof_next;
  logic [2:0]  gap_q;
  logic [8:0]  payload_left_q;
  logic        start;
  logic        start_command;
  logic        send_rrdy;
  logic        primitive_signal;
  logic [31:0] payload;
  logic [31:0] fill_mask;
  logic [31:0] ordered_set;

  // Frame header, taken at SOF
  logic        header_clk;
  logic        command_q;
  logic        last_q;
  logic [1:0]  fill_q;
  logic [2:0]  slot_q;
  logic [7:0]  sequence_id_q;
  logic [2:0]  sequence_count_q;
  logic [15:0] oxid_q;
  logic [15:0] rxid_q;
  logic [12:0] offset_q;
  logic [23:0] s_id_q;
  logic [23:0] d_id_q;
  logic [7:0]  sequence_counter_q;
  logic [7:0]  burst_sequence_id_q;
  logic [7:0]  sequence_id;
  logic        new_sequence;

  // CRC
  logic        crc_update_q;
  logic [31:0] crc_q;
  logic [31:0] crc_next;

  // Count characters so that each word starts in tx_data[9:0]
  assign char_index = {half_q, !tx_phase};
  assign boundary   = half_q && !tx_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_q    <= 1'b0;
      running_q <= 1'b0;
    end else begin
      if (!tx_phase) begin
        half_q <= !half_q;
      end
      if (boundary) begin
        running_q <= 1'b1;
      end
    end
  end

  // Decide whether a frame starts at this boundary; a waiting command goes first
  assign start_command = command_valid;
  assign start = (link_state == LINK_ACTIVE) && (gap_q == GAP_WORDS) && credit_available
              && (command_valid ? command_ready : (data_valid && data_ready));
  assign send_rrdy = (link_state == LINK_ACTIVE) && (rrdy_owed || rrdy_request);

  always_comb begin
    case (link_state)
      LINK_ACTIVE: ordered_set = send_rrdy ? WORD_R_RDY : WORD_IDLE;
      LINK_LR1:    ordered_set = WORD_LR;
      LINK_LR2:    ordered_set = WORD_LRR;
      LINK_LR3:    ordered_set = WORD_IDLE;
      LINK_OL1:    ordered_set = WORD_OLS;
      default:     ordered_set = WORD_NOS;
    endcase
  end

  assign primitive_signal = (link_state == LINK_ACTIVE);

  // Zero the fill bytes of a burst's last word
  always_comb begin
    case (fill_q)
      2'd1:    fill_mask = 32'hFFFF_FF00;
      2'd2:    fill_mask = 32'hFFFF_0000;
      2'd3:    fill_mask = 32'hFF00_0000;
      default: fill_mask = 32'hFFFF_FFFF;
    endcase
  end

  always_comb begin
    if (command_q) begin
      payload = command_word;
    end else if (payload_left_q == 9'd1) begin
      payload = data_word & fill_mask;
    end else begin
      payload = data_word;
    end
  end

  // Pick the next word
  always_comb begin
    step_next    = step_q;
    word_next    = ordered_set;
    ordered_next = 1'b1;
    eof_next     = 1'b0;
    case (step_q)
      STEP_SOF: begin
        step_next    = STEP_HEADER0;
        word_next    = {command_q ? RCTL_FCP_CMND : RCTL_FCP_DATA, d_id_q};
        ordered_next = 1'b0;
      end
      STEP_HEADER0: begin
        step_next    = STEP_HEADER1;
        word_next    = {8'h00, s_id_q};
        ordered_next = 1'b0;
      end
      STEP_HEADER1: begin
        step_next    = STEP_HEADER2;
        word_next    = {TYPE_FCP, command_q ? FCTL_FCP_CMND
                                            : ((last_q ? FCTL_FCP_DATA_LAST : FCTL_FCP_DATA) | {22'd0, fill_q})};
        ordered_next = 1'b0;
      end
      STEP_HEADER2: begin
        step_next    = STEP_HEADER3;
        word_next    = {sequence_id_q, 8'h00, 13'd0, sequence_count_q};
        ordered_next = 1'b0;
      end
      STEP_HEADER3: begin
        step_next    = STEP_HEADER4;
        word_next    = {oxid_q, rxid_q};
        ordered_next = 1'b0;
      end
      STEP_HEADER4: begin
        step_next    = STEP_HEADER5;
        word_next    = {19'd0, offset_q};
        ordered_next = 1'b0;
      end
      STEP_HEADER5, STEP_PAYLOAD: begin
        if (payload_left_q != 9'd0) begin
          step_next = STEP_PAYLOAD;
          word_next = payload;
        end else begin
          step_next = STEP_CRC;
          word_next = ~crc_q;
        end
        ordered_next = 1'b0;
      end
      STEP_CRC: begin
        step_next = STEP_EOF;
        word_next = (command_q || last_q) ? WORD_EOFT : WORD_EOFN;
        eof_next  = 1'b1;
      end
      default: begin
        if (start) begin
          step_next = STEP_SOF;
          word_next = (start_command || data_sequence_count == 3'd0) ? WORD_SOFI3 : WORD_SOFN3;
        end else begin
          step_next = STEP_GAP;
        end
      end
    endcase
  end

  assign frame_started = boundary && (step_q == STEP_GAP || step_q == STEP_EOF) && start;
  assign command_start = frame_started && start_command;
  assign data_start    = frame_started && !start_command;
  assign rrdy_sent     = boundary && (step_q == STEP_GAP || step_q == STEP_EOF) && !start && send_rrdy;
  assign command_pop   = boundary && (step_q == STEP_HEADER5 || step_q == STEP_PAYLOAD)
                      && (payload_left_q != 9'd0) && command_q;
  assign data_pop      = boundary && (step_q == STEP_HEADER5 || step_q == STEP_PAYLOAD)
                      && (payload_left_q != 9'd0) && !command_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q         <= STEP_GAP;
      word_q         <= WORD_LR;
      ordered_q      <= 1'b1;
      eof_q          <= 1'b0;
      gap_q          <= '0;
      payload_left_q <= '0;
      crc_update_q   <= 1'b0;
    end else begin
      crc_update_q <= 1'b0;
      if (boundary) begin
        step_q       <= step_next;
        word_q       <= word_next;
        ordered_q    <= ordered_next;
        eof_q        <= eof_next;
        crc_update_q <= (step_next != STEP_GAP && step_next != STEP_SOF
                      && step_next != STEP_CRC && step_next != STEP_EOF);

        // Count the primitive signals since the last frame or sequence
        if (step_next == STEP_GAP && primitive_signal) begin
          gap_q <= (gap_q == GAP_WORDS) ? GAP_WORDS : gap_q + 3'd1;
        end else begin
          gap_q <= '0;
        end

        if (frame_started) begin
          payload_left_q <= start_command ? COMMAND_WORDS : data_frame_words;
        end else if (command_pop || data_pop) begin
          payload_left_q <= payload_left_q - 9'd1;
        end
      end
    end
  end

  // Give each sequence the next SEQ_ID; later frames of a burst keep the burst's
  assign new_sequence = start_command || data_sequence_count == 3'd0;
  assign sequence_id  = new_sequence ? sequence_counter_q : burst_sequence_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_counter_q  <= '0;
      burst_sequence_id_q <= '0;
    end else if (frame_started && new_sequence) begin
      sequence_counter_q <= sequence_counter_q + 8'd1;
      if (!start_command) begin
        burst_sequence_id_q <= sequence_counter_q;
      end
    end
  end

  // Take the header fields at SOF, register values included
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (frame_started),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q        <= 1'b0;
      last_q           <= 1'b0;
      fill_q           <= '0;
      slot_q           <= '0;
      sequence_id_q    <= '0;
      sequence_count_q <= '0;
      oxid_q           <= '0;
      rxid_q           <= '0;
      offset_q         <= '0;
      s_id_q           <= '0;
      d_id_q           <= '0;
    end else begin
      command_q        <= start_command;
      last_q           <= start_command || data_last;
      fill_q           <= start_command ? 2'd0 : data_fill;
      slot_q           <= start_command ? command_slot : data_slot;
      sequence_id_q    <= sequence_id;
      sequence_count_q <= start_command ? 3'd0 : data_sequence_count;
      oxid_q           <= start_command ? command_oxid : data_oxid;
      rxid_q           <= start_command ? 16'hFFFF : data_rxid;
      offset_q         <= start_command ? 13'd0 : data_offset;
      s_id_q           <= s_id;
      d_id_q           <= d_id;
    end
  end

  // Run the CRC over each header and payload word after it is loaded
  crc32_word u_crc (
    .crc_in  (crc_q),
    .data    (word_q),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= '1;
    end else if (frame_started) begin
      crc_q <= '1;
    end else if (crc_update_q) begin
      crc_q <= crc_next;
    end
  end

  // Hand one character per cycle to the encoder, balanced filler until the first word
  always_comb begin
    case (char_index)
      2'd0:    char_data = word_q[31:24];
      2'd1:    char_data = word_q[23:16];
      2'd2:    char_data = word_q[15:8];
      default: char_data = word_q[7:0];
    endcase
    if (!running_q) begin
      char_data = D21_5;
    end
  end

  assign char_control    = running_q && ordered_q && (char_index == 2'd0);
  assign char_eof_select = running_q && eof_q && (char_index == 2'd1);

  // Report frames that have left the framer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_cmd_sent  <= 1'b0;
      tx_data_done <= 1'b0;
    end else begin
      tx_cmd_sent  <= boundary && step_q == STEP_CRC && command_q;
      tx_data_done <= boundary && step_q == STEP_CRC && !command_q && last_q;
    end
  end

  assign tx_cmd_sent_slot  = slot_q;
  assign tx_data_done_slot = slot_q;
  assign tx_busy_valid     = (step_q != STEP_GAP) || command_valid || data_valid;
  assign tx_busy_slot      = (step_q != STEP_GAP) ? slot_q : (data_valid ? data_slot : command_slot);

endmodule
