// CRC-32 word bench

`timescale 1ns/1ps

module crc32_word_tb;

  logic [31:0] vectors [400];
  logic [31:0] crc_in;
  logic [31:0] data;
  logic [31:0] crc_out;
  int          passed;
  int          failed;

  crc32_word u_crc (
    .crc_in  (crc_in),
    .data    (data),
    .crc_out (crc_out)
  );

  initial begin
    int          index;
    int          words;
    int          records;
    logic [31:0] crc;

    passed  = 0;
    failed  = 0;
    records = 0;
    for (int i = 0; i < 400; i++) vectors[i] = '1;
    $readmemh("tests/unit/link/crc32.vec", vectors);

    // Run each record through the word step and compare with zlib
    index = 0;
    while (vectors[index] != 32'hFFFF_FFFF) begin
      words = int'(vectors[index]);
      index++;
      crc = 32'hFFFF_FFFF;
      for (int w = 0; w < words; w++) begin
        crc_in = crc;
        data   = vectors[index];
        #1;
        crc = crc_out;
        index++;
      end
      if (~crc == vectors[index]) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL: %0d words gave %08x, zlib %08x", words, ~crc, vectors[index]);
      end
      $display("record %0d: %0d words, crc %08x", records, words, ~crc);
      records++;
      index++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
