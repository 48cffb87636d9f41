// Transmit holding and output registers

module tx_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tx_phase,
  input  logic        tx_clk_div,
  input  logic [9:0]  code,
  output logic [19:0] tx_data_pad
);

  logic        early_clk;
  logic        holding_clk;
  logic [9:0]  early_q;
  logic [19:0] holding_q;
  logic [19:0] data_q;

  // Keep the earlier character of each pair
  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (!tx_phase),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_q <= '0;
    end else begin
      early_q <= code;
    end
  end

  // Load the pair on the ref_clk edge where tx_clk_div falls, midway between its rising edges
  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (tx_phase),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_q <= '0;
    end else begin
      holding_q <= {code, early_q};
    end
  end

  // The output registers launch on tx_clk_div; the core reset holds the pins at 0
  always_ff @(posedge tx_clk_div or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= holding_q;
    end
  end

  assign tx_data_pad = data_q;

endmodule
