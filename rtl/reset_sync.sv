// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  // Assert at once, release after two edges
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Bypass in test mode so that the tester controls every reset from rst_n
  assign rst_n_out = test_mode ? rst_n : released;

endmodule
