// Transmit jobs and payload prefetch

module tx_scheduler #(
  parameter int BANK_LATENCY   = 4,
  parameter int CMDMEM_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tx_cmd_valid,
  input  logic [2:0]  tx_cmd_slot,
  input  logic [15:0] tx_cmd_oxid,
  output logic        tx_cmd_ready,
  input  logic        tx_data_valid,
  input  logic [2:0]  tx_data_slot,
  input  logic [15:0] tx_data_oxid,
  input  logic [15:0] tx_data_rxid,
  input  logic [12:0] tx_data_offset,
  input  logic [12:0] tx_data_length,
  output logic        tx_data_ready,

  output logic        transmit_req,
  output logic [2:0]  transmit_exchange,
  output logic [9:0]  transmit_word,
  input  logic        transmit_ack,
  input  logic        transmit_rvalid,
  input  logic [31:0] transmit_rdata,
  output logic        cmdmem_transmit_req,
  output logic [5:0]  cmdmem_transmit_address,
  input  logic        cmdmem_transmit_ack,
  input  logic        cmdmem_transmit_rvalid,
  input  logic [63:0] cmdmem_transmit_rdata,

  output logic        command_valid,
  output logic        command_ready,
  output logic [2:0]  command_slot,
  output logic [15:0] command_oxid,
  output logic [31:0] command_word,
  input  logic        command_start,
  input  logic        command_pop,

  output logic        data_valid,
  output logic        data_ready,
  output logic [2:0]  data_slot,
  output logic [15:0] data_oxid,
  output logic [15:0] data_rxid,
  output logic [12:0] data_offset,
  output logic [2:0]  data_sequence_count,
  output logic [8:0]  data_frame_words,
  output logic        data_last,
  output logic [1:0]  data_fill,
  output logic [31:0] data_word,
  input  logic        data_start,
  input  logic        data_pop
);

  // Deep enough that a word requested when one leaves is back before it is needed
  localparam int DATA_DEPTH      = 1 << $clog2((BANK_LATENCY + 8) / 4);
  localparam int DATA_INDEX      = $clog2(DATA_DEPTH);
  localparam int COMMAND_ENTRIES = 1 << $clog2((CMDMEM_LATENCY + 16) / 8);
  localparam int COMMAND_INDEX   = $clog2(COMMAND_ENTRIES);
  localparam int COMMAND_PAIRS   = 4;
  localparam int COMMAND_START_ENTRIES = (COMMAND_ENTRIES < COMMAND_PAIRS) ? COMMAND_ENTRIES : COMMAND_PAIRS;
  localparam int FRAME_BYTES     = 1024;

  // Command job
  logic        command_valid_q;
  logic        command_fetch_pending_q;
  logic [2:0]  command_fetch_slot_q;
  logic [2:0]  command_slot_q;
  logic [15:0] command_oxid_q;
  logic        command_accept;
  logic        command_ready_q;

  logic [2:0]  command_pairs_left_q;
  logic [1:0]  command_pair_q;
  logic        command_req_q;
  logic [5:0]  command_address_q;
  logic [COMMAND_INDEX:0] command_reserved_q;
  logic        command_half_q;
  logic        command_entry_pop;
  logic [63:0] command_head;
  logic [COMMAND_INDEX:0] command_count;
  logic        command_fetch_idle;
  logic        command_raise;

  // Data job
  logic        data_valid_q;
  logic        data_fetch_pending_q;
  logic [2:0]  data_slot_q;
  logic [15:0] data_oxid_q;
  logic [15:0] data_rxid_q;
  logic [12:0] data_offset_q;
  logic [12:0] data_left_q;
  logic [2:0]  data_sequence_count_q;
  logic        data_accept;
  logic        data_ready_q;
  logic        data_job_clk;
  logic        data_update_clk;

  logic [10:0] data_words_left_q;
  logic [9:0]  data_word_q;
  logic        data_req_q;
  logic [9:0]  data_req_word_q;
  logic [2:0]  data_fetch_slot_q;
  logic [DATA_INDEX:0] data_reserved_q;
  logic [DATA_INDEX:0] data_count;
  logic        data_fetch_idle;
  logic        data_raise;
  logic [12:0] frame_bytes;
  logic [8:0]  frame_words_needed;
  logic [DATA_INDEX:0] data_wanted;

  // Take one command and one burst at a time; ready pulses the cycle after the take
  assign command_accept = tx_cmd_valid && !command_valid_q && !command_ready_q;
  assign data_accept    = tx_data_valid && !data_valid_q && !data_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_ready_q <= 1'b0;
      data_ready_q    <= 1'b0;
    end else begin
      command_ready_q <= command_accept;
      data_ready_q    <= data_accept;
    end
  end

  assign tx_cmd_ready  = command_ready_q;
  assign tx_data_ready = data_ready_q;

  // Hold the command until its SOF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
      command_slot_q  <= '0;
      command_oxid_q  <= '0;
    end else if (command_accept) begin
      command_valid_q <= 1'b1;
      command_slot_q  <= tx_cmd_slot;
      command_oxid_q  <= tx_cmd_oxid;
    end else if (command_start) begin
      command_valid_q <= 1'b0;
    end
  end

  // Fetch the command's four 64-bit words once the last command's are all requested
  assign command_fetch_idle = (command_pairs_left_q == 3'd0) && !command_req_q;
  assign command_raise      = (command_pairs_left_q != 3'd0) && !command_req_q
                           && (command_reserved_q != (COMMAND_INDEX+1)'(COMMAND_ENTRIES));
  assign command_entry_pop  = command_pop && command_half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_fetch_pending_q <= 1'b0;
      command_fetch_slot_q    <= '0;
      command_pairs_left_q    <= '0;
      command_pair_q          <= '0;
      command_req_q           <= 1'b0;
      command_address_q       <= '0;
      command_reserved_q      <= '0;
      command_half_q          <= 1'b0;
    end else begin
      if (command_accept) begin
        command_fetch_pending_q <= 1'b1;
      end else if (command_fetch_pending_q && command_fetch_idle) begin
        command_fetch_pending_q <= 1'b0;
      end

      if (command_fetch_pending_q && command_fetch_idle) begin
        command_fetch_slot_q <= command_slot_q;
        command_pairs_left_q <= 3'(COMMAND_PAIRS);
        command_pair_q       <= '0;
      end else if (command_raise) begin
        command_pairs_left_q <= command_pairs_left_q - 3'd1;
        command_pair_q       <= command_pair_q + 2'd1;
      end

      if (command_raise) begin
        command_req_q     <= 1'b1;
        command_address_q <= {command_fetch_slot_q, 1'b0, command_pair_q};
      end else if (cmdmem_transmit_ack) begin
        command_req_q <= 1'b0;
      end

      // Each entry serves two payload words, high half first
      if (command_pop) begin
        command_half_q <= !command_half_q;
      end
      if (command_raise && !command_entry_pop) begin
        command_reserved_q <= command_reserved_q + (COMMAND_INDEX+1)'(1);
      end else if (command_entry_pop && !command_raise) begin
        command_reserved_q <= command_reserved_q - (COMMAND_INDEX+1)'(1);
      end
    end
  end

  assign cmdmem_transmit_req     = command_req_q;
  assign cmdmem_transmit_address = command_address_q;

  tx_prefetch #(
    .WIDTH (64),
    .DEPTH (COMMAND_ENTRIES)
  ) u_command_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (cmdmem_transmit_rvalid),
    .write_data (cmdmem_transmit_rdata),
    .pop        (command_entry_pop),
    .head       (command_head),
    .count      (command_count)
  );

  assign command_word = command_half_q ? command_head[31:0] : command_head[63:32];

  // A command frame may start once the buffer is full or holds the whole payload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_ready <= 1'b0;
    end else begin
      command_ready <= command_valid_q && !command_fetch_pending_q && !command_start
                    && (command_count >= (COMMAND_INDEX+1)'(COMMAND_START_ENTRIES));
    end
  end

  assign command_valid = command_valid_q;
  assign command_slot  = command_slot_q;
  assign command_oxid  = command_oxid_q;

  // Hold the burst until its last frame starts
  clock_gate u_data_job_gate (
    .clk         (clk),
    .enable      (data_accept),
    .test_enable (scan_en),
    .gated_clk   (data_job_clk)
  );

  always_ff @(posedge data_job_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_slot_q <= '0;
      data_oxid_q <= '0;
      data_rxid_q <= '0;
    end else begin
      data_slot_q <= tx_data_slot;
      data_oxid_q <= tx_data_oxid;
      data_rxid_q <= tx_data_rxid;
    end
  end

  clock_gate u_data_update_gate (
    .clk         (clk),
    .enable      (data_accept || data_start),
    .test_enable (scan_en),
    .gated_clk   (data_update_clk)
  );

  // Step to the next frame of 1024 bytes at each SOF
  always_ff @(posedge data_update_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_offset_q         <= '0;
      data_left_q           <= '0;
      data_sequence_count_q <= '0;
    end else if (data_accept) begin
      data_offset_q         <= tx_data_offset;
      data_left_q           <= tx_data_length;
      data_sequence_count_q <= '0;
    end else begin
      data_offset_q         <= data_offset_q + 13'(FRAME_BYTES);
      data_left_q           <= data_last ? 13'd0 : data_left_q - 13'(FRAME_BYTES);
      data_sequence_count_q <= data_sequence_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else if (data_accept) begin
      data_valid_q <= 1'b1;
    end else if (data_start && data_last) begin
      data_valid_q <= 1'b0;
    end
  end

  // Size the next frame; a short last word is padded with zero fill bytes
  assign data_last          = (data_left_q <= 13'(FRAME_BYTES));
  assign frame_bytes        = data_last ? data_left_q : 13'(FRAME_BYTES);
  assign frame_words_needed = 9'((frame_bytes + 13'd3) >> 2);
  assign data_fill          = data_last ? 2'(-data_left_q[1:0]) : 2'd0;

  // Request the burst's words in order, across its frames
  assign data_fetch_idle = (data_words_left_q == 11'd0) && !data_req_q;
  assign data_raise      = (data_words_left_q != 11'd0) && !data_req_q
                        && (data_reserved_q != (DATA_INDEX+1)'(DATA_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_fetch_pending_q <= 1'b0;
      data_fetch_slot_q    <= '0;
      data_words_left_q    <= '0;
      data_word_q          <= '0;
      data_req_q           <= 1'b0;
      data_req_word_q      <= '0;
      data_reserved_q      <= '0;
    end else begin
      if (data_accept) begin
        data_fetch_pending_q <= 1'b1;
      end else if (data_fetch_pending_q && data_fetch_idle) begin
        data_fetch_pending_q <= 1'b0;
      end

      if (data_fetch_pending_q && data_fetch_idle) begin
        data_fetch_slot_q <= data_slot_q;
        data_words_left_q <= 11'((data_left_q + 13'd3) >> 2);
        data_word_q       <= data_offset_q[11:2];
      end else if (data_raise) begin
        data_words_left_q <= data_words_left_q - 11'd1;
        data_word_q       <= data_word_q + 10'd1;
      end

      if (data_raise) begin
        data_req_q      <= 1'b1;
        data_req_word_q <= data_word_q;
      end else if (transmit_ack) begin
        data_req_q <= 1'b0;
      end

      if (data_raise && !data_pop) begin
        data_reserved_q <= data_reserved_q + (DATA_INDEX+1)'(1);
      end else if (data_pop && !data_raise) begin
        data_reserved_q <= data_reserved_q - (DATA_INDEX+1)'(1);
      end
    end
  end

  assign transmit_req      = data_req_q;
  assign transmit_exchange = data_fetch_slot_q;
  assign transmit_word     = data_req_word_q;

  tx_prefetch #(
    .WIDTH (32),
    .DEPTH (DATA_DEPTH)
  ) u_data_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (transmit_rvalid),
    .write_data (transmit_rdata),
    .pop        (data_pop),
    .head       (data_word),
    .count      (data_count)
  );

  // A data frame may start once the buffer holds its words or is full
  assign data_wanted = (frame_words_needed >= 9'(DATA_DEPTH)) ? (DATA_INDEX+1)'(DATA_DEPTH)
                                                              : (DATA_INDEX+1)'(frame_words_needed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
    end else begin
      data_ready <= data_valid_q && !data_fetch_pending_q && !data_start && (data_count >= data_wanted);
    end
  end

  assign data_valid          = data_valid_q;
  assign data_slot           = data_slot_q;
  assign data_oxid           = data_oxid_q;
  assign data_rxid           = data_rxid_q;
  assign data_offset         = data_offset_q;
  assign data_sequence_count = data_sequence_count_q;
  assign data_frame_words    = frame_words_needed;

endmodule
