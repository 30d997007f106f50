module hisq_vector_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               partial_enable,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  input  logic               negate,
  output logic signed [31:0] product
);

  logic               partial_clock;
  logic signed [23:0] low;
  logic signed [23:0] high;
  logic               negate_partial;
  logic        [31:0] invert;
  logic        [31:0] low_term;
  logic        [31:0] high_term;

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clock (partial_clock)
  );

  // multiplicand times each byte of the multiplier
  always_ff @(posedge partial_clock) begin
    low <= multiplicand * $signed({1'b0, multiplier[7:0]});
    high <= multiplicand * $signed(multiplier[15:8]);
    negate_partial <= negate;
  end

  // weighted sum, negated as ~low + ~high + 2
  assign invert = {32{negate_partial}};
  assign low_term = 32'(low) ^ invert;
  assign high_term = {high, 8'b0} ^ invert;
  assign product = low_term + high_term + {30'b0, negate_partial, 1'b0};

endmodule
