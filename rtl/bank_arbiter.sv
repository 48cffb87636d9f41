// Bank arbiter

module bank_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        place_req,
  input  logic [2:0]  place_exchange,
  input  logic [9:0]  place_word,
  input  logic [31:0] place_data,
  output logic        place_ack,

  input  logic        transmit_req,
  input  logic [2:0]  transmit_exchange,
  input  logic [9:0]  transmit_word,
  output logic        transmit_ack,
  output logic        transmit_rvalid,
  output logic [31:0] transmit_rdata,

  input  logic        drain_req,
  input  logic [2:0]  drain_exchange,
  input  logic [9:0]  drain_word,
  output logic        drain_ack,
  output logic        drain_rvalid,
  output logic [31:0] drain_rdata,

  input  logic        stage_req,
  input  logic [2:0]  stage_exchange,
  input  logic [9:0]  stage_word,
  input  logic [31:0] stage_data,
  output logic        stage_ack
);

  localparam logic [1:0] SLOT_PLACE    = 2'd0;
  localparam logic [1:0] SLOT_TRANSMIT = 2'd1;
  localparam logic [1:0] SLOT_DRAIN    = 2'd2;
  localparam logic [1:0] SLOT_STAGE    = 2'd3;

  // Number of read tracking stages from ack to the capture register
  localparam int TRACK_STAGES = 4;

  logic        active_q;
  logic [1:0]  slot_q;
  logic        slot_req;
  logic        slot_write;
  logic [2:0]  slot_exchange;
  logic [9:0]  slot_word;
  logic [31:0] slot_data;
  logic        slot_read;
  logic        data_write;

  logic        request_clk;
  logic        data_clk;
  logic [7:0]  request_bank_q;
  logic        request_write_q;
  logic [9:0]  request_address_q;
  logic [31:0] request_data_q;

  logic [TRACK_STAGES-1:0]      track_valid_q;
  logic [TRACK_STAGES-1:0]      track_drain_q;
  logic [TRACK_STAGES-1:0][2:0] track_bank_q;

  logic [7:0][31:0] bank_read_data;
  logic             return_clk;
  logic [31:0]      return_data_q;
  logic             transmit_rvalid_q;
  logic             drain_rvalid_q;

  // Advance the slot every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      slot_q   <= SLOT_PLACE;
    end else begin
      active_q <= 1'b1;
      slot_q   <= slot_q + 2'd1;
    end
  end

  // Grant the owner of the slot, and nobody while in reset
  assign place_ack    = slot_req & (slot_q == SLOT_PLACE);
  assign transmit_ack = slot_req & (slot_q == SLOT_TRANSMIT);
  assign drain_ack    = slot_req & (slot_q == SLOT_DRAIN);
  assign stage_ack    = slot_req & (slot_q == SLOT_STAGE);

  // Select the slot owner's request
  always_comb begin
    case (slot_q)
      SLOT_PLACE: begin
        slot_req      = active_q & place_req;
        slot_write    = 1'b1;
        slot_exchange = place_exchange;
        slot_word     = place_word;
      end
      SLOT_TRANSMIT: begin
        slot_req      = active_q & transmit_req;
        slot_write    = 1'b0;
        slot_exchange = transmit_exchange;
        slot_word     = transmit_word;
      end
      SLOT_DRAIN: begin
        slot_req      = active_q & drain_req;
        slot_write    = 1'b0;
        slot_exchange = drain_exchange;
        slot_word     = drain_word;
      end
      default: begin
        slot_req      = active_q & stage_req;
        slot_write    = 1'b1;
        slot_exchange = stage_exchange;
        slot_word     = stage_word;
      end
    endcase
  end

  assign slot_read  = slot_req & ~slot_write;
  assign slot_data  = slot_q[1] ? stage_data : place_data;
  assign data_write = slot_req & slot_write;

  // Register the request at the arbiter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_bank_q  <= '0;
      request_write_q <= 1'b0;
    end else begin
      request_bank_q  <= slot_req ? (8'd1 << slot_word[2:0]) : 8'd0;
      request_write_q <= slot_write;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (slot_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address_q <= {slot_exchange, slot_word[9:3]};
  end

  // Load write data only on writes, so that reads leave the bank data pins still
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data_q <= slot_data;
  end

  // Build the eight bank stages
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    bank_stage u_stage (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .request_valid   (request_bank_q[bank]),
      .request_write   (request_write_q),
      .request_address (request_address_q),
      .request_data    (request_data_q),
      .read_data       (bank_read_data[bank])
    );
  end

  // Track reads to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid_q <= '0;
      track_drain_q <= '0;
      track_bank_q  <= '0;
    end else begin
      track_valid_q <= {track_valid_q[TRACK_STAGES-2:0], slot_read};
      track_drain_q <= {track_drain_q[TRACK_STAGES-2:0], slot_q == SLOT_DRAIN};
      track_bank_q  <= {track_bank_q[TRACK_STAGES-2:0], slot_word[2:0]};
    end
  end

  // Return read data
  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (track_valid_q[TRACK_STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data_q <= bank_read_data[track_bank_q[TRACK_STAGES-1]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transmit_rvalid_q <= 1'b0;
      drain_rvalid_q    <= 1'b0;
    end else begin
      transmit_rvalid_q <= track_valid_q[TRACK_STAGES-1] & ~track_drain_q[TRACK_STAGES-1];
      drain_rvalid_q    <= track_valid_q[TRACK_STAGES-1] & track_drain_q[TRACK_STAGES-1];
    end
  end

  assign transmit_rvalid = transmit_rvalid_q;
  assign transmit_rdata  = return_data_q;
  assign drain_rvalid    = drain_rvalid_q;
  assign drain_rdata     = return_data_q;

endmodule
