// 8b/10b encoder and decoder bench

`timescale 1ns/1ps

module code_8b10b_tb;

  localparam int VECTORS = 2 * (256 + 12);

  logic [20:0] vectors [VECTORS];

  // Reference table by starting disparity and code
  bit          valid   [2][1024];
  logic [7:0]  ref_byte [2][1024];
  bit          ref_control [2][1024];
  bit          ref_after [2][1024];

  int passed;
  int failed;

  logic       clk;
  logic       rst_n;
  logic [7:0] encode_data;
  logic       encode_control;
  logic       encode_eof_select;
  logic [9:0] encoded;

  logic [9:0] decode_code;
  logic       decode_disparity;
  logic [7:0] decoded_data;
  logic       decoded_control;
  logic       decoded_violation;
  logic       decoded_disparity;

  encoder_8b10b u_encoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .data       (encode_data),
    .control    (encode_control),
    .eof_select (encode_eof_select),
    .code       (encoded)
  );

  decoder_8b10b u_decoder (
    .code          (decode_code),
    .disparity_in  (decode_disparity),
    .data          (decoded_data),
    .control       (decoded_control),
    .violation     (decoded_violation),
    .disparity_out (decoded_disparity)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL: %s", what);
    end
  endtask

  // Present one character and return the code that comes out a cycle later
  task automatic encode(input logic [7:0] data, input logic control, input logic eof_select,
                        output logic [9:0] code);
    encode_data       = data;
    encode_control    = control;
    encode_eof_select = eof_select;
    @(negedge clk);
    code = encoded;
  endtask

  initial begin
    int         disparity;
    logic [9:0] code;
    int         errors;
    logic [7:0] byte_value;
    logic       control;
    logic       start_disparity;
    logic [9:0] expected;
    string      vector_file;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/unit/link/code_8b10b.vec";
    $display("vectors from %s", vector_file);
    $readmemh(vector_file, vectors);
    foreach (vectors[i]) begin
      start_disparity = vectors[i][11];
      valid[start_disparity][vectors[i][10:1]]       = 1'b1;
      ref_byte[start_disparity][vectors[i][10:1]]    = vectors[i][19:12];
      ref_control[start_disparity][vectors[i][10:1]] = vectors[i][20];
      ref_after[start_disparity][vectors[i][10:1]]   = vectors[i][0];
    end

    // Decode every 10-bit value at both disparities
    $display("decoder: all 2048 codes and disparities");
    errors = failed;
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 1024; c++) begin
        decode_code      = 10'(c);
        decode_disparity = d[0];
        #1;
        if (valid[d][c]) begin
          check(!decoded_violation && decoded_data == ref_byte[d][c] && decoded_control == ref_control[d][c]
                && decoded_disparity == ref_after[d][c],
                $sformatf("decode %03x at RD%s gave %02x k%0d v%0d rd%0d", c, d ? "+" : "-",
                          decoded_data, decoded_control, decoded_violation, decoded_disparity));
        end else begin
          check(decoded_violation, $sformatf("decode %03x at RD%s missed a violation", c, d ? "+" : "-"));
        end
      end
    end
    $display("  %0d failures", failed - errors);

    // Encode every character from both disparities, then decode what came out
    rst_n             = 1'b0;
    encode_data       = 8'hB5;
    encode_control    = 1'b0;
    encode_eof_select = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    disparity = 0;
    $display("encoder: %0d characters, each followed by its decode", VECTORS);
    errors = failed;
    foreach (vectors[i]) begin
      control         = vectors[i][20];
      byte_value      = vectors[i][19:12];
      start_disparity = vectors[i][11];
      if (disparity != int'(start_disparity)) begin
        encode(8'hBC, 1'b1, 1'b0, code);
        disparity = 1 - disparity;
      end
      encode(byte_value, control, 1'b0, code);
      check(code == vectors[i][10:1],
            $sformatf("encode %s%02x at RD%s gave %03x, expected %03x", control ? "K" : "D", byte_value,
                      start_disparity ? "+" : "-", code, vectors[i][10:1]));
      decode_code      = code;
      decode_disparity = start_disparity;
      #1;
      check(!decoded_violation && decoded_data == byte_value && decoded_control == control,
            $sformatf("round trip of %02x at RD%s", byte_value, start_disparity ? "+" : "-"));
      disparity = int'(vectors[i][0]);
    end
    $display("  %0d failures", failed - errors);

    // The EOF's second character is picked by the disparity after K28.5
    $display("encoder: EOF variant after K28.5 at both disparities");
    for (int d = 0; d < 2; d++) begin
      if (disparity != d) begin
        encode(8'hBC, 1'b1, 1'b0, code);
        disparity = 1 - disparity;
      end
      encode(8'hBC, 1'b1, 1'b0, code);
      encode(8'h95, 1'b0, 1'b1, code);
      expected = '0;
      foreach (vectors[i]) begin
        if (vectors[i][20] == 1'b0 && vectors[i][19:12] == ((d == 0) ? 8'h95 : 8'hB5)
            && int'(vectors[i][11]) == 1 - d) begin
          expected = vectors[i][10:1];
        end
      end
      check(code == expected, $sformatf("EOF from RD%s gave %03x, expected %03x", d ? "+" : "-", code, expected));
      disparity = 0;
      encode(8'hB5, 1'b0, 1'b0, code);
      check(code == 10'h155, "disparity negative after the EOF's second character");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
