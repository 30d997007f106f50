module hisq_vector_dot_term (
  input  logic signed [31:0] product,
  input  logic signed [9:0]  shift,
  output logic        [95:0] term,
  output logic               overflow
);

  logic signed [62:0] shifted;
  logic signed [4:0]  word_shift;
  logic               sign;
  logic               product_zero;
  logic               fits_high;
  logic        [95:0] placed;

  // low five bits of the shift first, then whole words
  assign shifted = 63'(product) <<< shift[4:0];
  assign word_shift = shift[9:5];
  assign sign = product[31];
  assign product_zero = product == '0;
  assign fits_high = shifted[62:31] == '0 || shifted[62:31] == '1;

  always_comb begin
    placed = {96{sign}};
    overflow = 1'b0;
    case (word_shift)
      -5'sd1: placed = 96'($signed(shifted[62:32]));
      5'sd0: placed = 96'(shifted);
      5'sd1: placed = {shifted[62], shifted, 32'b0};
      5'sd2: begin
        placed = {shifted[31:0], 64'b0};
        overflow = !fits_high;
      end
      default: begin
        if (word_shift > 5'sd2) begin
          placed = '0;
          overflow = !product_zero;
        end
      end
    endcase
  end

  // saturate to the 96-bit limit of the product's sign
  always_comb begin
    term = placed;
    if (overflow) begin
      term = {sign, {95{!sign}}};
    end
  end

endmodule
