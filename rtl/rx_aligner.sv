// Receive comma alignment and sync

module rx_aligner (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] capture_data,
  input  logic        sigdet,
  input  logic        word_strobe,
  input  logic        word_violation,
  input  logic        word_ordered_set,
  output logic [19:0] aligned,
  output logic        in_sync,
  output logic        sync_lost,
  output logic        sync_acquired
);

  localparam logic [6:0] COMMA_NEGATIVE = 7'b1111100;
  localparam logic [6:0] COMMA_POSITIVE = 7'b0000011;
  localparam int         SYNC_SETS      = 3;
  localparam int         LOSS_WORDS     = 4;
  localparam int         LOSS_WINDOW    = 16;

  logic [19:0] previous_q;
  logic [39:0] window;
  logic [19:0] aligned_next;
  logic [20:1] comma_at;
  logic        comma_found;
  logic [4:0]  comma_offset;

  logic [4:0]  offset_q;
  logic [1:0]  good_sets_q;
  logic [LOSS_WINDOW-1:0] history_q;
  logic [2:0]  bad_words_q;
  logic [2:0]  bad_words_next;
  logic        lose;

  // Search the last 39 bits for a comma, earliest bit first
  // Offset 20 takes a comma at bit 0 of the newest word at once, so no alignment waits a cycle.
  assign window = {capture_data, previous_q};

  always_comb begin
    for (int offset = 1; offset <= 20; offset++) begin
      comma_at[offset] = (window[offset +: 7] == COMMA_NEGATIVE) || (window[offset +: 7] == COMMA_POSITIVE);
    end
  end

  always_comb begin
    comma_found  = 1'b0;
    comma_offset = 5'd20;
    for (int offset = 20; offset >= 1; offset--) begin
      if (comma_at[offset]) begin
        comma_found  = 1'b1;
        comma_offset = 5'(offset);
      end
    end
  end

  // Shift the window so that a comma character lands in bits 9:0
  always_comb begin
    aligned_next = window[20 +: 20];
    for (int offset = 1; offset < 20; offset++) begin
      if (offset_q == 5'(offset)) begin
        aligned_next = window[offset +: 20];
      end
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      previous_q <= '0;
      aligned    <= '0;
    end else begin
      previous_q <= capture_data;
      aligned    <= aligned_next;
    end
  end

  // Count words with violations over the last sixteen
  assign bad_words_next = bad_words_q + 3'(word_violation) - 3'(history_q[LOSS_WINDOW-1]);
  assign lose           = !sigdet || (word_strobe && bad_words_next >= 3'(LOSS_WORDS));

  // Acquire on three clean ordered sets at one offset, realign only out of sync
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      offset_q      <= 5'd20;
      good_sets_q   <= '0;
      history_q     <= '0;
      bad_words_q   <= '0;
      in_sync       <= 1'b0;
      sync_lost     <= 1'b0;
      sync_acquired <= 1'b0;
    end else begin
      sync_lost     <= 1'b0;
      sync_acquired <= 1'b0;
      if (in_sync) begin
        if (lose) begin
          in_sync     <= 1'b0;
          sync_lost   <= 1'b1;
          good_sets_q <= '0;
          history_q   <= '0;
          bad_words_q <= '0;
        end else if (word_strobe) begin
          history_q   <= {history_q[LOSS_WINDOW-2:0], word_violation};
          bad_words_q <= bad_words_next;
        end
      end else if (!sigdet) begin
        good_sets_q <= '0;
      end else if (comma_found && comma_offset != offset_q) begin
        offset_q    <= comma_offset;
        good_sets_q <= '0;
      end else if (word_strobe) begin
        if (word_violation) begin
          good_sets_q <= '0;
        end else if (word_ordered_set) begin
          if (good_sets_q == 2'(SYNC_SETS - 1)) begin
            in_sync       <= 1'b1;
            sync_acquired <= 1'b1;
            good_sets_q   <= '0;
          end else begin
            good_sets_q <= good_sets_q + 2'd1;
          end
        end
      end
    end
  end

endmodule
