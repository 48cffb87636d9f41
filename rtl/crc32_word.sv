// CRC-32 over one word

module crc32_word (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL_REFLECTED = 32'hEDB8_8320;

  // Shift in byte 0 (bits 31:24) first, each byte least significant bit first
  always_comb begin
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = crc[0] ^ data[24 - 8 * byte_index + bit_index];
        crc      = (crc >> 1) ^ (feedback ? POLYNOMIAL_REFLECTED : 32'h0);
      end
    end
    crc_out = crc;
  end

endmodule
