// Placement pending counts

module placement_pending #(
  parameter int GRANULES   = 16,
  parameter int COUNT_BITS = 7
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           clear,
  input  logic                           increment,
  input  logic [$clog2(GRANULES)-1:0]    granule,
  output logic [GRANULES*COUNT_BITS-1:0] counts
);

  // Give each granule its own gate, so that one word clocks one count
  for (genvar index = 0; index < GRANULES; index++) begin : g_granule
    logic                  load;
    logic                  count_clk;
    logic [COUNT_BITS-1:0] count_q;

    assign load = clear | (increment & (granule == index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (clear) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign counts[index*COUNT_BITS +: COUNT_BITS] = count_q;
  end

endmodule
