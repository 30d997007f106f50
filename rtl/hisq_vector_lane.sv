module hisq_vector_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               issue_vector,
  input  logic               issue_dot,
  input  logic signed [15:0] issue_multiplicand,
  input  logic signed [15:0] issue_multiplier,
  input  logic               issue_negate,
  input  logic        [3:0]  issue_destination,
  input  logic signed [15:0] issue_partner,

  input  logic        [4:0]  first_shift,
  input  logic               first_shift_product,
  input  logic        [4:0]  second_shift,
  input  logic               second_shift_product,
  input  logic signed [9:0]  dot_shift,

  output logic               sum_valid,
  output logic        [3:0]  sum_destination,
  output logic signed [32:0] sum,
  output logic               term_valid,
  output logic        [95:0] term,
  output logic               term_overflow
);

  logic               partial_vector;
  logic               partial_dot;
  logic        [3:0]  partial_destination;
  logic signed [15:0] partial_partner;
  logic               partial_second;
  logic               partial_clock;
  logic signed [31:0] product;
  logic signed [31:0] vector_term;
  logic               shift_product;
  logic               product_vector;
  logic               product_dot;
  logic        [3:0]  product_destination;
  logic        [4:0]  product_shift;
  logic signed [31:0] shifted_term;
  logic signed [31:0] kept_term;
  logic               product_clock;
  logic signed [31:0] aligned;

  hisq_vector_multiplier u_multiplier (
    .clk            (clk),
    .scan_en        (scan_en),
    .partial_enable (issue_vector || issue_dot),
    .multiplicand   (issue_multiplicand),
    .multiplier     (issue_multiplier),
    .negate         (issue_negate),
    .product        (product)
  );

  // job control beside the multiplier
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_vector <= 1'b0;
      partial_dot <= 1'b0;
      product_vector <= 1'b0;
      product_dot <= 1'b0;
    end else begin
      partial_vector <= issue_vector;
      partial_dot <= issue_dot;
      product_vector <= partial_vector;
      product_dot <= partial_dot;
    end
  end

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (issue_vector),
    .test_enable (scan_en),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_destination <= issue_destination;
    partial_partner <= issue_partner;
    partial_second <= issue_destination >= 4'd6;
  end

  // smaller exponent to the shifter, and every dot product
  assign vector_term = {{2{partial_partner[15]}}, partial_partner, 14'b0};
  assign shift_product = partial_dot || (partial_second ? second_shift_product : first_shift_product);

  clock_gate product_gate (
    .clk         (clk),
    .enable      (partial_vector || partial_dot),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_destination <= partial_destination;
    product_shift <= partial_second ? second_shift : first_shift;
    shifted_term <= shift_product ? product : vector_term;
    kept_term <= shift_product ? vector_term : product;
  end

  // alignment
  assign aligned = shifted_term >>> product_shift;
  assign sum_valid = product_vector;
  assign sum_destination = product_destination;
  assign sum = 33'(kept_term) + 33'(aligned);

  // dot product term
  hisq_vector_dot_term u_dot_term (
    .product  (shifted_term),
    .shift    (dot_shift),
    .term     (term),
    .overflow (term_overflow)
  );

  assign term_valid = product_dot;

endmodule
