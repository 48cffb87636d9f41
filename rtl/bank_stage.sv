// Bank register stage

module bank_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  output logic [31:0] read_data
);

  logic        request_clk;
  logic        capture_clk;
  logic        enable_q;
  logic        write_q;
  logic        read_done_q;
  logic [9:0]  address_q;
  logic [31:0] data_q;
  logic [31:0] sram_read_data;

  // Gate request fields
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Register request beside the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q    <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      enable_q    <= request_valid;
      read_done_q <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= request_write;
    end
  end

  always_ff @(posedge request_clk) begin
    address_q <= request_address;
    data_q    <= request_data;
  end

  sram_1024x32 u_sram (
    .clk          (clk),
    .enable       (enable_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   (data_q),
    .read_data    (sram_read_data)
  );

  // Gate capture to the cycle after a read
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Capture A_DOUT with nothing in between, since the read uses most of the cycle
  always_ff @(posedge capture_clk) begin
    read_data <= sram_read_data;
  end

endmodule
