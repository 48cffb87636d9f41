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
  // The bypass is a kit mux, so that synthesis cannot merge rst_n into the
  // released level and let the raw reset reach the domain's registers directly.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
