module hisq_normalizer (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   sum_valid,
  input  logic [5:0][39:0]       sums,
  input  logic signed [8:0]      sum_exponent,
  output logic                   word_valid,
  output logic [103:0]           word,
  output logic                   overflow,
  output logic                   underflow
);

  logic                   search_clock;
  logic                   round_clock;
  logic [38:0]            combined;
  logic [5:0]             signs;
  logic [38:0]            higher;
  logic [5:0]             lead;
  logic [22:0]            sticky_mask;
  logic [5:0][15:0]       mantissa_next;
  logic [5:0]             guard_next;
  logic [5:0]             sticky_next;
  logic signed [9:0]      exponent_next;
  logic                   search_valid;
  logic [5:0][15:0]       mantissa;
  logic [5:0]             guard;
  logic [5:0]             sticky;
  logic [7:0]             exponent;
  logic                   zero;
  logic                   above_range;
  logic                   above_range_carry;
  logic                   below_range;
  logic                   below_range_carry;
  logic [5:0]             round_up;
  logic [5:0]             round_up_carry;
  logic [5:0]             wraps;
  logic                   carry;
  logic [5:0][15:0]       rounded;
  logic [5:0][15:0]       rounded_carry;
  logic [5:0][15:0]       chosen;
  logic [7:0]             exponent_chosen;
  logic                   overflow_next;
  logic                   underflow_next;
  logic [103:0]           word_next;

  clock_gate search_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clock (search_clock)
  );

  clock_gate round_gate (
    .clk         (clk),
    .enable      (search_valid),
    .test_enable (scan_en),
    .gated_clock (round_clock)
  );

  // leading one over all six magnitudes
  always_comb begin
    combined = '0;
    for (int c = 0; c < 6; c++) begin
      combined = combined | (sums[c][38:0] ^ {39{sums[c][39]}});
      signs[c] = sums[c][39];
    end
  end

  always_comb begin
    for (int b = 0; b < 39; b++) begin
      higher[b] = |(combined >> (b + 1));
    end
  end

  // lead is one above the leading bit, 0 when there is none
  always_comb begin
    lead = '0;
    for (int b = 0; b < 39; b++) begin
      if (combined[b] && !higher[b]) begin
        lead = lead | 6'(b + 1);
      end
    end
  end

  // mantissa, guard and sticky at a right shift of lead - 15
  always_comb begin
    for (int b = 0; b < 23; b++) begin
      sticky_mask[b] = lead > 6'(b + 16);
    end
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      {mantissa_next[c], guard_next[c]} = 17'({sums[c], 16'b0} >> lead);
      sticky_next[c] = |(sums[c][22:0] & sticky_mask);
    end
  end

  assign exponent_next = 10'(sum_exponent) + 10'(lead) - 10'sd29;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= sum_valid;
    end
  end

  always_ff @(posedge search_clock) begin
    mantissa <= mantissa_next;
    guard <= guard_next;
    sticky <= sticky_next;
    exponent <= exponent_next[7:0];
    zero <= combined == '0 && signs == '0;
    above_range <= exponent_next > 10'sd127;
    above_range_carry <= exponent_next > 10'sd126;
    below_range <= exponent_next < -10'sd128;
    below_range_carry <= exponent_next < -10'sd129;
  end

  // round to nearest even, and one place further on a carry
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      round_up[c] = guard[c] & (sticky[c] | mantissa[c][0]);
      round_up_carry[c] = mantissa[c][0] & (guard[c] | sticky[c] | mantissa[c][1]);
      wraps[c] = round_up[c] & (mantissa[c] == 16'h7fff);
      rounded[c] = mantissa[c] + 16'(round_up[c]);
      rounded_carry[c] = {mantissa[c][15], mantissa[c][15:1]} + 16'(round_up_carry[c]);
    end
  end

  assign carry = |wraps;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      chosen[c] = carry ? rounded_carry[c] : rounded[c];
    end
  end

  assign exponent_chosen = carry ? exponent + 8'd1 : exponent;
  assign overflow_next = !zero && (carry ? above_range_carry : above_range);
  assign underflow_next = !zero && (carry ? below_range_carry : below_range);

  // zero word, flush and saturation
  always_comb begin
    word_next = {exponent_chosen, chosen};
    if (zero || underflow_next) begin
      word_next = {8'h80, 96'b0};
    end else if (overflow_next) begin
      word_next[103:96] = 8'h7f;
      for (int c = 0; c < 6; c++) begin
        if (chosen[c][15]) begin
          word_next[16 * c +: 16] = 16'h8000;
        end else if (chosen[c] != '0) begin
          word_next[16 * c +: 16] = 16'h7fff;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= search_valid;
    end
  end

  always_ff @(posedge round_clock) begin
    word <= word_next;
    overflow <= overflow_next;
    underflow <= underflow_next;
  end

endmodule
