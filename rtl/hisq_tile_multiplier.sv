module hisq_tile_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               partial_enable,
  input  logic               product_enable,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  logic               partial_clock;
  logic               product_clock;
  logic signed [7:0]  multiplicand_high;
  logic        [7:0]  multiplicand_low;
  logic signed [7:0]  multiplier_high;
  logic        [7:0]  multiplier_low;
  logic signed [15:0] high_high_next;
  logic signed [15:0] high_low_next;
  logic signed [15:0] low_high_next;
  logic        [15:0] low_low_next;
  logic signed [15:0] high_high;
  logic signed [15:0] high_low;
  logic signed [15:0] low_high;
  logic        [15:0] low_low;
  logic signed [31:0] high_high_term;
  logic signed [31:0] high_low_term;
  logic signed [31:0] low_high_term;
  logic signed [31:0] low_low_term;

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clock (partial_clock)
  );

  clock_gate product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  // byte split
  assign multiplicand_high = multiplicand[15:8];
  assign multiplicand_low = multiplicand[7:0];
  assign multiplier_high = multiplier[15:8];
  assign multiplier_low = multiplier[7:0];

  // byte products, each fits 16 bits
  assign high_high_next = multiplicand_high * multiplier_high;
  assign high_low_next = multiplicand_high * $signed({1'b0, multiplier_low});
  assign low_high_next = $signed({1'b0, multiplicand_low}) * multiplier_high;
  assign low_low_next = multiplicand_low * multiplier_low;

  always_ff @(posedge partial_clock) begin
    high_high <= high_high_next;
    high_low <= high_low_next;
    low_high <= low_high_next;
    low_low <= low_low_next;
  end

  // weighted sum
  assign high_high_term = {high_high, 16'b0};
  assign high_low_term = {{8{high_low[15]}}, high_low, 8'b0};
  assign low_high_term = {{8{low_high[15]}}, low_high, 8'b0};
  assign low_low_term = {16'b0, low_low};

  always_ff @(posedge product_clock) begin
    product <= high_high_term + high_low_term + low_high_term + low_low_term;
  end

endmodule
