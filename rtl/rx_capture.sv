// Receive capture registers

module rx_capture (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [19:0] rx_data_pad,
  input  logic        rx_sigdet_pad,
  output logic [19:0] data,
  output logic        sigdet
);

  // These sit beside the pads on an ungated rx_clk
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      data   <= '0;
      sigdet <= 1'b0;
    end else begin
      data   <= rx_data_pad;
      sigdet <= rx_sigdet_pad;
    end
  end

endmodule
