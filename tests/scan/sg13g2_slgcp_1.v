// Clock gate cell model
//
// The project's own model of the kit's sg13g2_slgcp_1, written from the
// function in its Liberty view. read_liberty leaves this cell out because it
// is an integrated clock gate, so gate-level runs compile this file instead.

module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
