// 8b/10b decoder

module decoder_8b10b (
  input  logic [9:0] code,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       control,
  output logic       violation,
  output logic       disparity_out
);

  function automatic logic [5:0] a_first6(input logic [5:0] written);
    for (int i = 0; i < 6; i++) begin
      a_first6[i] = written[5-i];
    end
  endfunction

  function automatic logic [3:0] f_first4(input logic [3:0] written);
    for (int i = 0; i < 4; i++) begin
      f_first4[i] = written[3-i];
    end
  endfunction

  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] four_k28;
  logic [4:0] low;
  logic [2:0] high;
  logic       k28;
  logic       alternate;
  logic       control_seven;

  logic [5:0] six_negative;
  logic       six_invert;
  logic       six_flip;
  logic [3:0] four_negative;
  logic [3:0] four_positive;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       four_flip;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       middle_expected;
  logic [9:0] expected;

  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       middle;

  assign six  = code[5:0];
  assign four = code[9:6];

  // Undo the 6b sub-block, either form
  always_comb begin
    k28 = 1'b0;
    case (six)
      a_first6(6'b100111), a_first6(6'b011000): low = 5'd0;
      a_first6(6'b011101), a_first6(6'b100010): low = 5'd1;
      a_first6(6'b101101), a_first6(6'b010010): low = 5'd2;
      a_first6(6'b110001):                      low = 5'd3;
      a_first6(6'b110101), a_first6(6'b001010): low = 5'd4;
      a_first6(6'b101001):                      low = 5'd5;
      a_first6(6'b011001):                      low = 5'd6;
      a_first6(6'b111000), a_first6(6'b000111): low = 5'd7;
      a_first6(6'b111001), a_first6(6'b000110): low = 5'd8;
      a_first6(6'b100101):                      low = 5'd9;
      a_first6(6'b010101):                      low = 5'd10;
      a_first6(6'b110100):                      low = 5'd11;
      a_first6(6'b001101):                      low = 5'd12;
      a_first6(6'b101100):                      low = 5'd13;
      a_first6(6'b011100):                      low = 5'd14;
      a_first6(6'b010111), a_first6(6'b101000): low = 5'd15;
      a_first6(6'b011011), a_first6(6'b100100): low = 5'd16;
      a_first6(6'b100011):                      low = 5'd17;
      a_first6(6'b010011):                      low = 5'd18;
      a_first6(6'b110010):                      low = 5'd19;
      a_first6(6'b001011):                      low = 5'd20;
      a_first6(6'b101010):                      low = 5'd21;
      a_first6(6'b011010):                      low = 5'd22;
      a_first6(6'b111010), a_first6(6'b000101): low = 5'd23;
      a_first6(6'b110011), a_first6(6'b001100): low = 5'd24;
      a_first6(6'b100110):                      low = 5'd25;
      a_first6(6'b010110):                      low = 5'd26;
      a_first6(6'b110110), a_first6(6'b001001): low = 5'd27;
      a_first6(6'b001110):                      low = 5'd28;
      a_first6(6'b101110), a_first6(6'b010001): low = 5'd29;
      a_first6(6'b011110), a_first6(6'b100001): low = 5'd30;
      a_first6(6'b001111), a_first6(6'b110000): begin
        low = 5'd28;
        k28 = 1'b1;
      end
      default:                                  low = 5'd31;
    endcase
  end

  // Undo the 4b sub-block; K28 after 110000 carries the complement
  assign four_k28 = (six == a_first6(6'b110000)) ? ~four : four;

  always_comb begin
    alternate = 1'b0;
    case (four_k28)
      f_first4(4'b1011), f_first4(4'b0100): high = 3'd0;
      f_first4(4'b1001):                    high = 3'd1;
      f_first4(4'b0101):                    high = 3'd2;
      f_first4(4'b1100), f_first4(4'b0011): high = 3'd3;
      f_first4(4'b1101), f_first4(4'b0010): high = 3'd4;
      f_first4(4'b1010):                    high = 3'd5;
      f_first4(4'b0110):                    high = 3'd6;
      f_first4(4'b0111), f_first4(4'b1000): begin
        high      = 3'd7;
        alternate = 1'b1;
      end
      default:                              high = 3'd7;
    endcase
  end

  // K.x.7 uses A7 after the 6b block of D23, D27, D29 or D30
  assign control_seven = alternate && (low == 5'd23 || low == 5'd27 || low == 5'd29 || low == 5'd30);
  assign data          = {high, low};
  assign control       = k28 || control_seven;

  // Encode the result again and compare, which flags bad codes and disparity errors alike
  forms_8b10b u_forms (
    .data          (data),
    .control       (control),
    .six_negative  (six_negative),
    .six_invert    (six_invert),
    .six_flip      (six_flip),
    .four_negative (four_negative),
    .four_positive (four_positive),
    .four_flip     (four_flip)
  );

  assign middle_expected = disparity_in ^ six_flip;
  assign expected        = {middle_expected ? four_positive : four_negative,
                            (disparity_in && six_invert) ? ~six_negative : six_negative};
  assign violation       = (expected != code);

  // Follow the disparity of the received sub-blocks
  assign six_ones  = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

  always_comb begin
    if (six_ones > 3'd3 || six == a_first6(6'b000111)) begin
      middle = 1'b1;
    end else if (six_ones < 3'd3 || six == a_first6(6'b111000)) begin
      middle = 1'b0;
    end else begin
      middle = disparity_in;
    end

    if (four_ones > 3'd2 || four == f_first4(4'b0011)) begin
      disparity_out = 1'b1;
    end else if (four_ones < 3'd2 || four == f_first4(4'b1100)) begin
      disparity_out = 1'b0;
    end else begin
      disparity_out = middle;
    end
  end

endmodule
