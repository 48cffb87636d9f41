// Command intake and staging

module exchange_intake (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        emu_open,
  input  logic        emu_in_valid,
  input  logic [7:0]  emu_in_data,
  output logic        emu_in_ready,

  input  logic [7:0]  slot_free,
  input  logic        order_full,
  input  logic        take_allowed,

  output logic        reserve,
  output logic [2:0]  reserve_slot,
  output logic [2:0]  slot,
  output logic        unreserve,
  output logic        take,
  output logic        command_read,
  output logic        command_write,
  output logic [12:0] command_length,
  output logic        queue,
  output logic        reject,
  output logic        discard,

  output logic        stage_req,
  output logic [2:0]  stage_exchange,
  output logic [9:0]  stage_word,
  output logic [31:0] stage_data,
  input  logic        stage_ack,

  output logic        cmdmem_stage_req,
  output logic [5:0]  cmdmem_stage_address,
  output logic [63:0] cmdmem_stage_data,
  output logic [1:0]  cmdmem_stage_mask,
  input  logic        cmdmem_stage_ack
);

  typedef enum logic [2:0] {
    IDLE,
    COMMAND,
    CHECK,
    DATA,
    FINISH,
    DISCARD
  } intake_state_t;

  intake_state_t state;
  logic [12:0]   remaining;
  logic [1:0]    lane;
  logic [9:0]    word_index;
  logic [7:0]    byte0;
  logic [7:0]    byte1;
  logic [7:0]    byte2;
  logic [31:0]   holding;
  logic [31:0]   merged;
  logic          bank_pending;
  logic          cmdmem_pending;
  logic          holding_full;
  logic [1:0]    control_bits;
  logic          rejected;
  logic          receiving;
  logic          last_byte;
  logic          word_end;
  logic          take_byte;
  logic          hand_over;
  logic [2:0]    free_slot;
  logic          too_long;
  logic          read_kind;
  logic          write_kind;
  logic          has_data;
  logic          decide;
  logic          byte0_clk;
  logic          byte1_clk;
  logic          byte2_clk;
  logic          holding_clk;

  // Accept bytes while a word can be handed over
  assign holding_full = bank_pending || cmdmem_pending;
  assign receiving    = ((state == COMMAND) || (state == DATA)) && emu_open;
  assign last_byte    = remaining == 13'd1;
  assign word_end     = (lane == 2'd3) || last_byte;
  assign emu_in_ready = receiving && !(holding_full && word_end);
  assign take_byte    = emu_in_valid && emu_in_ready;
  assign hand_over    = take_byte && word_end;

  // Pick the lowest free slot
  always_comb begin
    free_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  // Assemble words, zero-padding a short last word
  clock_gate u_byte0_gate (
    .clk         (clk),
    .enable      (take_byte && !word_end && (lane == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (byte0_clk)
  );

  clock_gate u_byte1_gate (
    .clk         (clk),
    .enable      (take_byte && !word_end && (lane == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (byte1_clk)
  );

  clock_gate u_byte2_gate (
    .clk         (clk),
    .enable      (take_byte && !word_end && (lane == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (byte2_clk)
  );

  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (hand_over),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge byte0_clk) begin
    byte0 <= emu_in_data;
  end

  always_ff @(posedge byte1_clk) begin
    byte1 <= emu_in_data;
  end

  always_ff @(posedge byte2_clk) begin
    byte2 <= emu_in_data;
  end

  assign merged[31:24] = (lane == 2'd0) ? emu_in_data : byte0;
  assign merged[23:16] = (lane == 2'd1) ? emu_in_data : ((lane > 2'd1) ? byte1 : 8'h00);
  assign merged[15:8]  = (lane == 2'd2) ? emu_in_data : ((lane == 2'd3) ? byte2 : 8'h00);
  assign merged[7:0]   = (lane == 2'd3) ? emu_in_data : 8'h00;

  always_ff @(posedge holding_clk) begin
    holding <= merged;
  end

  // Classify the command from FCP_CNTL and FCP_DL
  // FCP_DL is bytes 28 to 31, which are still in the holding register when the check runs.
  assign too_long   = (holding[31:13] != '0) || (holding[12] && (holding[11:0] != '0));
  assign rejected   = too_long || (control_bits == 2'b11);
  assign read_kind  = (control_bits == 2'b10) && !too_long;
  assign write_kind = (control_bits == 2'b01) && !too_long;
  assign has_data   = write_kind && (holding[12:0] != '0);
  assign decide     = (state == CHECK) && emu_open && !holding_full && (rejected || take_allowed);

  // Step through the record
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state          <= IDLE;
      slot           <= '0;
      remaining      <= '0;
      lane           <= '0;
      word_index     <= '0;
      bank_pending   <= 1'b0;
      cmdmem_pending <= 1'b0;
      control_bits   <= '0;
      reject         <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reserve) begin
            state      <= COMMAND;
            slot       <= free_slot;
            remaining  <= 13'd32;
            lane       <= '0;
            word_index <= '0;
          end
        end

        COMMAND: begin
          if (!emu_open) begin
            state <= DISCARD;
          end else if (take_byte && last_byte) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (!emu_open) begin
            state <= DISCARD;
          end else if (decide) begin
            reject <= rejected;
            if (has_data) begin
              state      <= DATA;
              remaining  <= holding[12:0];
              lane       <= '0;
              word_index <= '0;
            end else begin
              state <= FINISH;
            end
          end
        end

        DATA: begin
          if (!emu_open) begin
            state <= DISCARD;
          end else if (take_byte && last_byte) begin
            state <= FINISH;
          end
        end

        FINISH, DISCARD: begin
          if (!holding_full) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (take_byte) begin
        remaining <= remaining - 13'd1;
        lane      <= lane + 2'd1;
      end

      if (hand_over) begin
        lane           <= '0;
        bank_pending   <= state == DATA;
        cmdmem_pending <= state == COMMAND;
      end

      if (stage_ack) begin
        bank_pending <= 1'b0;
        word_index   <= word_index + 10'd1;
      end

      if (cmdmem_stage_ack) begin
        cmdmem_pending <= 1'b0;
        word_index     <= word_index + 10'd1;
        if (word_index == 10'd2) begin
          control_bits <= holding[1:0];
        end
      end
    end
  end

  // Report to the slots and the order queue
  assign reserve        = (state == IDLE) && emu_open && emu_in_valid && (slot_free != '0) && !order_full;
  assign reserve_slot   = free_slot;
  assign unreserve      = decide && rejected;
  assign take           = decide && !rejected;
  assign command_read   = read_kind;
  assign command_write  = write_kind;
  assign command_length = holding[12:0];
  assign queue          = (state == FINISH) && !holding_full;
  assign discard        = (state == DISCARD) && !holding_full;

  // Drive the staging ports
  assign stage_req            = bank_pending;
  assign stage_exchange       = slot;
  assign stage_word           = word_index;
  assign stage_data           = holding;
  assign cmdmem_stage_req     = cmdmem_pending;
  assign cmdmem_stage_address = {slot, 1'b0, word_index[2:1]};
  assign cmdmem_stage_data    = {holding, holding};
  assign cmdmem_stage_mask    = word_index[0] ? 2'b01 : 2'b10;

endmodule
