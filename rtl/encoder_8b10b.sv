// 8b/10b encoder

module encoder_8b10b (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] data,
  input  logic       control,
  input  logic       eof_select,
  output logic [9:0] code
);

  logic [5:0] six_negative;
  logic       six_invert;
  logic       six_flip;
  logic [3:0] four_negative;
  logic [3:0] four_positive;
  logic       four_flip;

  logic [5:0] six_negative_q;
  logic       six_invert_q;
  logic       six_flip_q;
  logic [3:0] four_negative_q;
  logic [3:0] four_positive_q;
  logic       flip_negative_q;
  logic       flip_positive_q;
  logic       disparity_q;

  logic       middle;
  logic [5:0] six;
  logic [3:0] four;
  logic       disparity_next;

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

  // Register the forms of the next character
  // An EOF's second character is D21.4 after a positive K28.5 and D21.5 after a negative one,
  // which is the variant that ends the EOF at negative disparity.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      six_negative_q  <= 6'b010101;
      six_invert_q    <= 1'b0;
      six_flip_q      <= 1'b0;
      four_negative_q <= 4'b0101;
      four_positive_q <= 4'b0101;
      flip_negative_q <= 1'b0;
      flip_positive_q <= 1'b0;
    end else if (eof_select) begin
      six_negative_q  <= 6'b010101;
      six_invert_q    <= 1'b0;
      six_flip_q      <= 1'b0;
      four_negative_q <= 4'b0101;
      four_positive_q <= 4'b0100;
      flip_negative_q <= 1'b0;
      flip_positive_q <= 1'b1;
    end else begin
      six_negative_q  <= six_negative;
      six_invert_q    <= six_invert;
      six_flip_q      <= six_flip;
      four_negative_q <= four_negative;
      four_positive_q <= four_positive;
      flip_negative_q <= four_flip;
      flip_positive_q <= four_flip;
    end
  end

  // Select each sub-block by the running disparity
  assign middle         = disparity_q ^ six_flip_q;
  assign six            = (disparity_q && six_invert_q) ? ~six_negative_q : six_negative_q;
  assign four           = middle ? four_positive_q : four_negative_q;
  assign disparity_next = middle ? !flip_positive_q : flip_negative_q;
  assign code           = {four, six};

  // Track running disparity, negative after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity_q <= 1'b0;
    end else begin
      disparity_q <= disparity_next;
    end
  end

endmodule
