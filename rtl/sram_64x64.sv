// Command memory SRAM, 64 x 64

module sram_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_mask,
  output logic [63:0] read_data
);

  logic        read_enable;
  logic [63:0] bit_mask;

  assign read_enable = enable & ~write_enable;

  // Expand the half mask to bits
  assign bit_mask = {{32{write_mask[1]}}, {32{write_mask[0]}}};

  // Tie A_DLY high as the macro requires, and keep the BIST port idle
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
