// Exchange drain

module exchange_drain #(
  parameter  int GRANULE_BYTES       = 256,
  parameter  int BANK_READ_LATENCY   = 4,
  parameter  int CMDMEM_READ_LATENCY = 3,
  localparam int PREFIX_BITS         = $clog2(4096 / GRANULE_BYTES) + 1
) (
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic                     emu_open,
  output logic                     emu_out_valid,
  output logic [7:0]               emu_out_data,
  input  logic                     emu_out_ready,
  input  logic                     emu_out_idle,

  input  logic                     head_valid,
  input  logic                     head_rejected,
  input  logic [2:0]               head_slot,
  output logic                     drain_done,

  input  logic [7:0]               slot_read,
  input  logic [7:0]               slot_finished,
  input  logic [7:0]               slot_settled,
  input  logic [7:0]               slot_mismatch,
  input  logic [8*13-1:0]          slot_fcp_dl,
  input  logic [8*13-1:0]          slot_expected,
  input  logic [8*PREFIX_BITS-1:0] slot_prefix,
  input  logic [8*16-1:0]          slot_oxid,
  input  logic [8*12-1:0]          slot_rsp_bytes,
  input  logic [8*6-1:0]           slot_flags,

  output logic                     drain_req,
  output logic [2:0]               drain_exchange,
  output logic [9:0]               drain_word,
  input  logic                     drain_ack,
  input  logic                     drain_rvalid,
  input  logic [31:0]              drain_rdata,

  output logic                     cmdmem_drain_req,
  output logic [5:0]               cmdmem_drain_address,
  input  logic                     cmdmem_drain_ack,
  input  logic                     cmdmem_drain_rvalid,
  input  logic [63:0]              cmdmem_drain_rdata
);

  // Size the word buffer for one word every four cycles at the longer read latency
  localparam int LATENCY      = (BANK_READ_LATENCY > CMDMEM_READ_LATENCY) ? BANK_READ_LATENCY : CMDMEM_READ_LATENCY;
  localparam int DEPTH        = (LATENCY + 11) / 4;
  localparam int POINTER_BITS = (DEPTH > 2) ? $clog2(DEPTH) : 1;
  localparam int LEVEL_BITS   = $clog2(DEPTH + 1);
  localparam int WORD_SHIFT   = $clog2(GRANULE_BYTES / 4);

  localparam logic [LEVEL_BITS-1:0]   BUFFER_DEPTH = LEVEL_BITS'(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY   = POINTER_BITS'(DEPTH - 1);

  typedef enum logic [1:0] {
    PART_DATA,
    PART_HEADER,
    PART_RSP
  } part_t;

  logic                    head_read;
  logic                    head_finished;
  logic                    head_settled;
  logic [5:0]              head_flags;
  logic                    record_valid;
  logic                    record_rejected;
  logic [2:0]              record_slot;
  logic                    read;
  logic                    finished;
  logic                    settled;
  logic                    mismatch;
  logic [12:0]             fcp_dl;
  logic [12:0]             expected;
  logic [PREFIX_BITS-1:0]  prefix;
  logic [15:0]             oxid;
  logic [11:0]             rsp_bytes;
  logic [5:0]              flags;
  logic                    rsp_valid;
  logic [6:0]              rsp_effective;
  logic [4:0]              rsp_words;

  logic                    active;
  logic                    fetch_rsp;
  logic [10:0]             fetch_count;
  logic                    fetch_stop;
  logic                    ready_q;
  logic                    ready_stale;
  logic [12:0]             valid_length;
  logic                    bank_req;
  logic                    cmd_req;
  logic [LEVEL_BITS-1:0]   outstanding;
  logic [LEVEL_BITS-1:0]   reserved;
  logic                    return_half;

  part_t                   out_part;
  logic [12:0]             out_index;
  logic                    emitted_all;
  logic                    emptying;
  logic [31:0]             buffer [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   level;
  logic                    out_valid;
  logic [7:0]              out_data;
  logic                    out_last;

  logic                    start;
  logic                    beyond;
  logic                    data_fetch;
  logic                    fetch_end_expected;
  logic                    fetch_end_short;
  logic                    bank_issue;
  logic                    rsp_begin;
  logic                    rsp_fetch;
  logic                    rsp_end;
  logic                    cmd_issue;
  logic                    issue;
  logic                    return_valid;
  logic [31:0]             return_data;
  logic                    buffer_write;
  logic                    hand_off;
  logic                    out_space;
  logic [1:0]              lane;
  logic                    word_fetched;
  logic                    part_stop;
  logic [12:0]             valid_bytes;
  logic [12:0]             limit;
  logic [31:0]             buffer_word;
  logic [7:0]              buffer_byte;
  logic                    data_last;
  logic                    word_last;
  logic                    status_ready;
  logic [7:0]              header_byte;
  logic                    emit;
  logic                    pop;
  logic [7:0]              emit_byte;
  logic                    delivered;

  // Select the head exchange
  assign head_read     = !head_rejected && slot_read[head_slot];
  assign head_finished = head_rejected || slot_finished[head_slot];
  assign head_settled  = head_rejected || slot_settled[head_slot];
  assign head_flags    = slot_flags[head_slot*6 +: 6];

  // Copy the head exchange's fields every cycle
  // The drain works from this copy, one cycle old, because the order queue and the slot fields
  // are too many gate levels from the output byte. A copy taken in the cycle of a pop still
  // shows the old head, so it is not valid for a start.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_valid    <= 1'b0;
      record_rejected <= 1'b0;
      record_slot     <= '0;
      read            <= 1'b0;
      finished        <= 1'b0;
      settled         <= 1'b0;
      mismatch        <= 1'b0;
      fcp_dl          <= '0;
      expected        <= '0;
      prefix          <= '0;
      oxid            <= '0;
      rsp_bytes       <= '0;
      flags           <= '0;
      rsp_valid       <= 1'b0;
    end else begin
      record_valid    <= head_valid && !drain_done;
      record_rejected <= head_rejected;
      record_slot     <= head_slot;
      read            <= head_read;
      finished        <= head_finished;
      settled         <= head_settled;
      mismatch        <= slot_mismatch[head_slot];
      fcp_dl          <= slot_fcp_dl[head_slot*13 +: 13];
      expected        <= slot_expected[head_slot*13 +: 13];
      prefix          <= slot_prefix[head_slot*PREFIX_BITS +: PREFIX_BITS];
      oxid            <= head_rejected ? 16'h0000 : slot_oxid[head_slot*16 +: 16];
      rsp_bytes       <= slot_rsp_bytes[head_slot*12 +: 12];
      flags           <= head_flags;
      rsp_valid       <= !head_rejected && head_flags[0];
    end
  end

  assign rsp_effective = !rsp_valid ? 7'd0 : ((rsp_bytes > 12'd64) ? 7'd64 : rsp_bytes[6:0]);
  assign rsp_words     = 5'((rsp_effective + 7'd3) >> 2);

  // Start a record once the previous one has left and its reads are back
  assign start = !active && record_valid && emu_open && !bank_req && !cmd_req && (outstanding == '0);

  // Fetch data words while their granules are complete
  // Once the exchange has finished and the scoreboard has settled, the first incomplete
  // granule ends the valid data, and the rest of the record is zero.
  assign beyond             = {fetch_count, 2'b00} >= expected;
  assign data_fetch         = active && !fetch_rsp && !fetch_stop && !bank_req;
  assign fetch_end_expected = data_fetch && beyond;
  assign fetch_end_short    = data_fetch && !beyond && !ready_stale && !ready_q && finished && settled;
  assign bank_issue         = data_fetch && !beyond && !ready_stale && ready_q && (reserved < BUFFER_DEPTH);

  // Fetch the stored FCP_RSP one half word at a time
  assign rsp_begin = active && !fetch_rsp && fetch_stop && (out_part == PART_HEADER) && finished && settled;
  assign rsp_fetch = active && fetch_rsp && !fetch_stop && !cmd_req;
  assign rsp_end   = rsp_fetch && (fetch_count[4:0] == rsp_words);
  assign cmd_issue = rsp_fetch && !rsp_end && (reserved < BUFFER_DEPTH);
  assign issue     = bank_issue || cmd_issue;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_rsp    <= 1'b0;
      fetch_count  <= '0;
      fetch_stop   <= 1'b0;
      ready_q      <= 1'b0;
      ready_stale  <= 1'b0;
      valid_length <= '0;
      bank_req     <= 1'b0;
      cmd_req      <= 1'b0;
      outstanding  <= '0;
      return_half  <= 1'b0;
    end else begin
      ready_q     <= fetch_count[10:WORD_SHIFT] < prefix;
      ready_stale <= start || drain_ack;

      if (start) begin
        fetch_rsp    <= 1'b0;
        fetch_count  <= '0;
        fetch_stop   <= !read;
        valid_length <= read ? fcp_dl : 13'd0;
      end else if (rsp_begin) begin
        fetch_rsp   <= 1'b1;
        fetch_count <= '0;
        fetch_stop  <= 1'b0;
        return_half <= 1'b0;
      end else begin
        if (fetch_end_expected) begin
          fetch_stop   <= 1'b1;
          valid_length <= expected;
        end

        if (fetch_end_short) begin
          fetch_stop   <= 1'b1;
          valid_length <= {fetch_count, 2'b00};
        end

        if (rsp_end) begin
          fetch_stop <= 1'b1;
        end

        if (drain_ack || cmdmem_drain_ack) begin
          fetch_count <= fetch_count + 11'd1;
        end
      end

      if (bank_issue) begin
        bank_req <= 1'b1;
      end else if (drain_ack) begin
        bank_req <= 1'b0;
      end

      if (cmd_issue) begin
        cmd_req <= 1'b1;
      end else if (cmdmem_drain_ack) begin
        cmd_req <= 1'b0;
      end

      outstanding <= outstanding + LEVEL_BITS'(drain_ack || cmdmem_drain_ack) - LEVEL_BITS'(return_valid);

      if (cmdmem_drain_rvalid) begin
        return_half <= !return_half;
      end
    end
  end

  assign drain_req            = bank_req;
  assign drain_exchange       = record_slot;
  assign drain_word           = fetch_count[9:0];
  assign cmdmem_drain_req     = cmd_req;
  assign cmdmem_drain_address = {record_slot, fetch_count[3:1]};

  // Buffer returned words in request order
  // Returns that arrive while no record is active belong to a record that was rewound.
  assign return_valid = drain_rvalid || cmdmem_drain_rvalid;
  assign return_data  = drain_rvalid ? drain_rdata : (return_half ? cmdmem_drain_rdata[31:0] : cmdmem_drain_rdata[63:32]);
  assign buffer_write = return_valid && active;

  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic        entry_clk;
    logic [31:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (buffer_write && (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= return_data;
    end

    assign buffer[i] = entry;
  end

  // Choose the next output byte
  // Data bytes end at the expected length once FCP_RSP shortens it, even after the fetch
  // has stopped at the longer one.
  assign hand_off     = out_valid && emu_open && emu_out_ready;
  assign out_space    = !out_valid || hand_off;
  assign lane         = out_index[1:0];
  assign word_fetched = out_index[12:2] < fetch_count;
  assign part_stop    = fetch_stop && ((out_part == PART_DATA) ? !fetch_rsp : fetch_rsp);
  assign valid_bytes  = (expected < valid_length) ? expected : valid_length;
  assign limit        = (out_part == PART_DATA) ? valid_bytes : {6'd0, rsp_effective};
  assign buffer_byte  = buffer_word[{~lane, 3'b000} +: 8];
  assign word_last    = (lane == 2'd3) || ((out_part == PART_DATA) && data_last);
  assign status_ready = finished && settled && (fetch_stop || fetch_rsp);

  always_comb begin
    buffer_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        buffer_word = buffer[i];
      end
    end
  end

  always_comb begin
    case (out_index[2:0])
      3'd0:    header_byte = record_rejected ? 8'h80
                             : {1'b0, flags[5:2], mismatch && read, flags[1:0]};
      3'd1:    header_byte = record_rejected ? 8'h00 : {5'd0, record_slot};
      3'd2:    header_byte = oxid[15:8];
      3'd3:    header_byte = oxid[7:0];
      3'd4:    header_byte = {3'd0, valid_bytes[12:8]};
      3'd5:    header_byte = valid_bytes[7:0];
      3'd6:    header_byte = rsp_valid ? {4'd0, rsp_bytes[11:8]} : 8'h00;
      default: header_byte = rsp_valid ? rsp_bytes[7:0] : 8'h00;
    endcase
  end

  always_comb begin
    emit      = 1'b0;
    pop       = 1'b0;
    emit_byte = 8'h00;
    if (active && out_space && !emitted_all) begin
      if (out_part == PART_HEADER) begin
        emit      = status_ready;
        emit_byte = header_byte;
      end else if (word_fetched && ((out_part == PART_DATA) || fetch_rsp)) begin
        emit      = level != '0;
        pop       = emit && word_last;
        emit_byte = (out_index >= limit) ? 8'h00 : buffer_byte;
      end else begin
        emit = part_stop;
      end
    end
  end

  // Count the record as delivered once the port is empty
  // Its last byte may still sit in the port's output FIFO or pin register after hand-off, and
  // an emulator-port reset would lose it there. The head therefore stays, with its slot, until
  // the port reports idle in a cycle after that hand-off.
  assign delivered = emptying && emu_out_idle;

  // Step through the record
  // data_last is worked out one byte ahead, because an increment and compare of out_index in
  // front of the buffer pop would not fit in the cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active        <= 1'b0;
      out_part      <= PART_DATA;
      out_index     <= '0;
      emitted_all   <= 1'b0;
      emptying      <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
      reserved      <= '0;
      out_valid     <= 1'b0;
      out_data      <= '0;
      out_last      <= 1'b0;
      data_last     <= 1'b0;
    end else if (start) begin
      active        <= 1'b1;
      out_part      <= (read && (fcp_dl != '0)) ? PART_DATA : PART_HEADER;
      out_index     <= '0;
      data_last     <= fcp_dl == 13'd1;
      emitted_all   <= 1'b0;
      emptying      <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
      reserved      <= '0;
    end else if (!emu_open || delivered) begin
      active    <= 1'b0;
      emptying  <= 1'b0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (hand_off && out_last) begin
      emptying  <= 1'b1;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end

      level    <= level + LEVEL_BITS'(buffer_write) - LEVEL_BITS'(pop);
      reserved <= reserved + LEVEL_BITS'(issue) - LEVEL_BITS'(pop);

      if (emit) begin
        out_valid <= 1'b1;
        out_data  <= emit_byte;
        out_last  <= (out_part == PART_RSP) && (out_index[5:0] == 6'd63);
        case (out_part)
          PART_DATA: begin
            if (data_last) begin
              out_part  <= PART_HEADER;
              out_index <= '0;
            end else begin
              out_index <= out_index + 13'd1;
              data_last <= (out_index + 13'd2) == fcp_dl;
            end
          end
          PART_HEADER: begin
            if (out_index[2:0] == 3'd7) begin
              out_part  <= PART_RSP;
              out_index <= '0;
            end else begin
              out_index <= out_index + 13'd1;
            end
          end
          default: begin
            out_index <= out_index + 13'd1;
            if (out_index[5:0] == 6'd63) begin
              emitted_all <= 1'b1;
            end
          end
        endcase
      end else if (hand_off) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign emu_out_valid = out_valid && emu_open;
  assign emu_out_data  = out_data;
  assign drain_done    = delivered && emu_open;

endmodule
