// Scan output mux

module scan_out_mux (
  input  logic function_data,
  input  logic scan_data,
  input  logic select,
  output logic data_out
);

  sg13g2_mux2_1 u_cell (
    .A0 (function_data),
    .A1 (scan_data),
    .S  (select),
    .X  (data_out)
  );

endmodule
