// 8b/10b sub-block forms

module forms_8b10b (
  input  logic       [7:0] data,
  input  logic             control,
  output logic       [5:0] six_negative,
  output logic             six_invert,
  output logic             six_flip,
  output logic       [3:0] four_negative,
  output logic       [3:0] four_positive,
  output logic             four_flip
);

  // Tables are written a first, as in the standard. Bit a lands at bit 0.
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

  logic [4:0] low;
  logic [2:0] high;
  logic       k28;
  logic       control_seven;
  logic       alternate_negative;
  logic       alternate_positive;
  logic [3:0] four_data_negative;
  logic [3:0] four_data_positive;

  assign low  = data[4:0];
  assign high = data[7:5];
  assign k28  = control && (low == 5'd28);

  // Pick the 6b sub-block at negative running disparity
  always_comb begin
    case (low)
      5'd0:  six_negative = a_first6(6'b100111);
      5'd1:  six_negative = a_first6(6'b011101);
      5'd2:  six_negative = a_first6(6'b101101);
      5'd3:  six_negative = a_first6(6'b110001);
      5'd4:  six_negative = a_first6(6'b110101);
      5'd5:  six_negative = a_first6(6'b101001);
      5'd6:  six_negative = a_first6(6'b011001);
      5'd7:  six_negative = a_first6(6'b111000);
      5'd8:  six_negative = a_first6(6'b111001);
      5'd9:  six_negative = a_first6(6'b100101);
      5'd10: six_negative = a_first6(6'b010101);
      5'd11: six_negative = a_first6(6'b110100);
      5'd12: six_negative = a_first6(6'b001101);
      5'd13: six_negative = a_first6(6'b101100);
      5'd14: six_negative = a_first6(6'b011100);
      5'd15: six_negative = a_first6(6'b010111);
      5'd16: six_negative = a_first6(6'b011011);
      5'd17: six_negative = a_first6(6'b100011);
      5'd18: six_negative = a_first6(6'b010011);
      5'd19: six_negative = a_first6(6'b110010);
      5'd20: six_negative = a_first6(6'b001011);
      5'd21: six_negative = a_first6(6'b101010);
      5'd22: six_negative = a_first6(6'b011010);
      5'd23: six_negative = a_first6(6'b111010);
      5'd24: six_negative = a_first6(6'b110011);
      5'd25: six_negative = a_first6(6'b100110);
      5'd26: six_negative = a_first6(6'b010110);
      5'd27: six_negative = a_first6(6'b110110);
      5'd28: six_negative = k28 ? a_first6(6'b001111) : a_first6(6'b001110);
      5'd29: six_negative = a_first6(6'b101110);
      5'd30: six_negative = a_first6(6'b011110);
      default: six_negative = a_first6(6'b101011);
    endcase
  end

  // Mark the 6b blocks with unequal ones and zeros
  always_comb begin
    case (low)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
      5'd24, 5'd27, 5'd29, 5'd30, 5'd31: six_flip = 1'b1;
      5'd28:                             six_flip = k28;
      default:                           six_flip = 1'b0;
    endcase
  end

  // D.07 is balanced but still has two forms
  assign six_invert = six_flip || (low == 5'd7);

  // Pick the 4b sub-block for data characters
  always_comb begin
    case (high)
      3'd0: begin
        four_data_negative = f_first4(4'b1011);
        four_data_positive = f_first4(4'b0100);
      end
      3'd1: begin
        four_data_negative = f_first4(4'b1001);
        four_data_positive = f_first4(4'b1001);
      end
      3'd2: begin
        four_data_negative = f_first4(4'b0101);
        four_data_positive = f_first4(4'b0101);
      end
      3'd3: begin
        four_data_negative = f_first4(4'b1100);
        four_data_positive = f_first4(4'b0011);
      end
      3'd4: begin
        four_data_negative = f_first4(4'b1101);
        four_data_positive = f_first4(4'b0010);
      end
      3'd5: begin
        four_data_negative = f_first4(4'b1010);
        four_data_positive = f_first4(4'b1010);
      end
      3'd6: begin
        four_data_negative = f_first4(4'b0110);
        four_data_positive = f_first4(4'b0110);
      end
      default: begin
        four_data_negative = f_first4(4'b1110);
        four_data_positive = f_first4(4'b0001);
      end
    endcase
  end

  // Use A7 where P7 would make a run of five
  assign control_seven      = control && (high == 3'd7);
  assign alternate_negative = (high == 3'd7) && (low == 5'd17 || low == 5'd18 || low == 5'd20);
  assign alternate_positive = (high == 3'd7) && (low == 5'd11 || low == 5'd13 || low == 5'd14);

  // K28 takes the complement of its positive form after 110000, even when balanced
  always_comb begin
    four_positive = (control_seven || alternate_positive) ? f_first4(4'b1000) : four_data_positive;
    if (k28) begin
      four_negative = ~four_positive;
    end else begin
      four_negative = (control_seven || alternate_negative) ? f_first4(4'b0111) : four_data_negative;
    end
  end

  assign four_flip = (high == 3'd0) || (high == 3'd4) || (high == 3'd7);

endmodule
