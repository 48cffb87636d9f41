// Command memory

module command_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        place_req,
  input  logic [5:0]  place_address,
  input  logic [31:0] place_data,
  input  logic        place_half,
  output logic        place_ack,

  input  logic        transmit_req,
  input  logic [5:0]  transmit_address,
  output logic        transmit_ack,
  output logic        transmit_rvalid,
  output logic [63:0] transmit_rdata,

  input  logic        drain_req,
  input  logic [5:0]  drain_address,
  output logic        drain_ack,
  output logic        drain_rvalid,
  output logic [63:0] drain_rdata,

  input  logic        stage_req,
  input  logic [5:0]  stage_address,
  input  logic [63:0] stage_data,
  input  logic [1:0]  stage_mask,
  output logic        stage_ack
);

  localparam logic [1:0] SLOT_PLACE    = 2'd0;
  localparam logic [1:0] SLOT_TRANSMIT = 2'd1;
  localparam logic [1:0] SLOT_DRAIN    = 2'd2;
  localparam logic [1:0] SLOT_STAGE    = 2'd3;

  logic        active_q;
  logic [1:0]  slot_q;
  logic        slot_req;
  logic        slot_write;
  logic [5:0]  slot_address;
  logic [63:0] slot_data;
  logic [1:0]  slot_mask;
  logic        data_write;

  logic        request_clk;
  logic        data_clk;
  logic        enable_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [63:0] data_q;
  logic [1:0]  mask_q;
  logic [1:0]  drain_track_q;
  logic        read_done_q;

  logic [63:0] sram_read_data;
  logic        capture_clk;
  logic [63:0] capture_q;
  logic        transmit_rvalid_q;
  logic        drain_rvalid_q;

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
        slot_req     = active_q & place_req;
        slot_write   = 1'b1;
        slot_address = place_address;
        slot_mask    = place_half ? 2'b10 : 2'b01;
      end
      SLOT_TRANSMIT: begin
        slot_req     = active_q & transmit_req;
        slot_write   = 1'b0;
        slot_address = transmit_address;
        slot_mask    = 2'b00;
      end
      SLOT_DRAIN: begin
        slot_req     = active_q & drain_req;
        slot_write   = 1'b0;
        slot_address = drain_address;
        slot_mask    = 2'b00;
      end
      default: begin
        slot_req     = active_q & stage_req;
        slot_write   = 1'b1;
        slot_address = stage_address;
        slot_mask    = stage_mask;
      end
    endcase
  end

  // Copy a placement half into both halves, the mask picks one
  assign slot_data  = slot_q[1] ? stage_data : {place_data, place_data};
  assign data_write = slot_req & slot_write;

  // Register the request beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= slot_req;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (slot_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= slot_write;
    end
  end

  always_ff @(posedge request_clk) begin
    address_q <= slot_address;
    mask_q    <= slot_mask;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= slot_data;
  end

  sram_64x64 u_sram (
    .clk          (clk),
    .enable       (enable_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   (data_q),
    .write_mask   (mask_q),
    .read_data    (sram_read_data)
  );

  // Track reads to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_track_q     <= '0;
      read_done_q       <= 1'b0;
      transmit_rvalid_q <= 1'b0;
      drain_rvalid_q    <= 1'b0;
    end else begin
      drain_track_q     <= {drain_track_q[0], slot_q == SLOT_DRAIN};
      read_done_q       <= enable_q & ~write_q;
      transmit_rvalid_q <= read_done_q & ~drain_track_q[1];
      drain_rvalid_q    <= read_done_q & drain_track_q[1];
    end
  end

  // Capture A_DOUT with nothing in between
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= sram_read_data;
  end

  assign transmit_rvalid = transmit_rvalid_q;
  assign transmit_rdata  = capture_q;
  assign drain_rvalid    = drain_rvalid_q;
  assign drain_rdata     = capture_q;

endmodule
