module hisq_tile (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         beat_valid,
  input  logic [95:0]  beat_link,
  input  logic [31:0]  beat_vector,
  input  logic [8:0]   beat_exponent,
  input  logic         beat_hop_first,
  input  logic         beat_site_first,
  input  logic         beat_site_last,
  input  logic         beat_conjugate,
  input  logic         beat_negate,
  output logic         result_valid,
  output logic [103:0] result_data,
  output logic         result_overflow,
  output logic         result_underflow
);

  logic                      input_clock;
  logic                      input_valid;
  logic [95:0]               input_link_by_real;
  logic [95:0]               input_link_by_imag;
  logic [2:0][31:0]          input_vector;
  logic signed [8:0]         input_exponent;
  logic                      input_hop_first;
  logic                      input_site_first;
  logic                      input_site_last;
  logic                      input_conjugate;
  logic                      input_negate;

  logic                      partial_clock;
  logic                      partial_valid;
  logic signed [8:0]         partial_exponent;
  logic                      partial_hop_first;
  logic                      partial_site_first;
  logic                      partial_site_last;
  logic                      partial_conjugate;
  logic                      partial_negate;

  logic                      product_clock;
  logic                      product_valid;
  logic signed [8:0]         product_exponent;
  logic                      product_hop_first;
  logic                      product_site_first;
  logic                      product_site_last;
  logic                      product_conjugate;
  logic                      product_negate;
  logic signed [31:0]        real_by_real [3];
  logic signed [31:0]        imag_by_imag [3];
  logic signed [31:0]        real_by_imag [3];
  logic signed [31:0]        imag_by_real [3];

  logic                      running_clock;
  logic signed [8:0]         running_exponent;
  logic signed [8:0]         running_next;
  logic signed [9:0]         difference;
  logic signed [9:0]         raise;
  logic [5:0]                term_count;
  logic [5:0]                accumulator_count;
  logic                      accumulator_load;

  logic                      term_clock;
  logic                      term_valid;
  logic                      term_last;

  logic                      sum_clock;
  logic                      sum_valid;
  logic signed [8:0]         sum_exponent;
  logic [5:0][39:0]          sums;

  logic                      word_valid;
  logic [103:0]              word;
  logic                      word_overflow;
  logic                      word_underflow;
  logic                      result_clock;

  // chains are stitched after placement
  assign scan_out = '0;

  // input registers
  clock_gate input_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= beat_valid;
    end
  end

  // copies of the operands cut their fanout into the multipliers
  always_ff @(posedge input_clock) begin
    input_link_by_real <= beat_link;
    input_link_by_imag <= beat_link;
    for (int row = 0; row < 3; row++) begin
      input_vector[row] <= beat_vector;
    end
    input_exponent <= beat_exponent;
    input_hop_first <= beat_hop_first;
    input_site_first <= beat_site_first;
    input_site_last <= beat_site_last;
    input_conjugate <= beat_conjugate;
    input_negate <= beat_negate;
  end

  // multiply
  for (genvar row = 0; row < 3; row++) begin : rows
    hisq_tile_multiplier real_real (
      .clk            (clk),
      .scan_en        (scan_en),
      .partial_enable (input_valid),
      .product_enable (partial_valid),
      .multiplicand   (input_link_by_real[32 * row +: 16]),
      .multiplier     (input_vector[row][15:0]),
      .product        (real_by_real[row])
    );

    hisq_tile_multiplier imag_imag (
      .clk            (clk),
      .scan_en        (scan_en),
      .partial_enable (input_valid),
      .product_enable (partial_valid),
      .multiplicand   (input_link_by_imag[32 * row + 16 +: 16]),
      .multiplier     (input_vector[row][31:16]),
      .product        (imag_by_imag[row])
    );

    hisq_tile_multiplier real_imag (
      .clk            (clk),
      .scan_en        (scan_en),
      .partial_enable (input_valid),
      .product_enable (partial_valid),
      .multiplicand   (input_link_by_imag[32 * row +: 16]),
      .multiplier     (input_vector[row][31:16]),
      .product        (real_by_imag[row])
    );

    hisq_tile_multiplier imag_real (
      .clk            (clk),
      .scan_en        (scan_en),
      .partial_enable (input_valid),
      .product_enable (partial_valid),
      .multiplicand   (input_link_by_real[32 * row + 16 +: 16]),
      .multiplier     (input_vector[row][15:0]),
      .product        (imag_by_real[row])
    );
  end

  clock_gate partial_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clock (partial_clock)
  );

  clock_gate product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= input_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge partial_clock) begin
    partial_exponent <= input_exponent;
    partial_hop_first <= input_hop_first;
    partial_site_first <= input_site_first;
    partial_site_last <= input_site_last;
    partial_conjugate <= input_conjugate;
    partial_negate <= input_negate;
  end

  always_ff @(posedge product_clock) begin
    product_exponent <= partial_exponent;
    product_hop_first <= partial_hop_first;
    product_site_first <= partial_site_first;
    product_site_last <= partial_site_last;
    product_conjugate <= partial_conjugate;
    product_negate <= partial_negate;
  end

  // running exponent and shift counts
  assign difference = 10'(running_exponent) - 10'(product_exponent);
  assign raise = 10'(product_exponent) - 10'(running_exponent);

  always_comb begin
    running_next = running_exponent;
    term_count = '0;
    accumulator_count = '0;
    accumulator_load = product_site_first;
    if (product_site_first) begin
      running_next = product_exponent;
    end else if (product_hop_first && raise > 10'sd0) begin
      running_next = product_exponent;
      accumulator_count = raise > 10'sd63 ? 6'd63 : raise[5:0];
    end else if (difference > 10'sd0) begin
      term_count = difference > 10'sd63 ? 6'd63 : difference[5:0];
    end
  end

  // a register with reset behind a gate needs the gate open during reset
  clock_gate running_gate (
    .clk         (clk),
    .enable      (product_valid | rst),
    .test_enable (scan_en),
    .gated_clock (running_clock)
  );

  always_ff @(posedge running_clock) begin
    if (rst) begin
      running_exponent <= '0;
    end else begin
      running_exponent <= running_next;
    end
  end

  // align and accumulate, one lane a component
  clock_gate term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clock (term_clock)
  );

  clock_gate sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
      sum_valid <= term_valid & term_last;
    end
  end

  always_ff @(posedge term_clock) begin
    term_last <= product_site_last;
  end

  always_ff @(posedge sum_clock) begin
    sum_exponent <= running_exponent;
  end

  for (genvar lane = 0; lane < 6; lane++) begin : lanes
    logic signed [31:0] first;
    logic signed [31:0] second;
    logic               first_negate;
    logic               second_negate;
    logic signed [33:0] first_wide;
    logic signed [33:0] second_wide;
    logic signed [33:0] combined;
    logic signed [33:0] term;
    logic [5:0]         count_low;
    logic [5:0]         count_high;
    logic               load;
    logic signed [19:0] shifted_low;
    logic signed [19:0] shifted_high;
    logic signed [39:0] base;

    // real part ur*vr -+ ui*vi, imaginary part ur*vi +- ui*vr
    if (lane % 2 == 0) begin : real_part
      assign first = real_by_real[lane / 2];
      assign second = imag_by_imag[lane / 2];
      assign second_negate = !(product_conjugate ^ product_negate);
    end else begin : imag_part
      assign first = real_by_imag[lane / 2];
      assign second = imag_by_real[lane / 2];
      assign second_negate = product_conjugate ^ product_negate;
    end
    assign first_negate = product_negate;

    // negation as inversion plus a carry into the same adder
    assign first_wide = 34'(first) ^ {34{first_negate}};
    assign second_wide = 34'(second) ^ {34{second_negate}};
    assign combined = first_wide + second_wide + 34'(first_negate) + 34'(second_negate);

    // each half of a lane has its own copy of the shift count to keep its fanout low
    always_ff @(posedge term_clock) begin
      term <= combined >>> term_count;
      count_low <= accumulator_count;
      count_high <= accumulator_count;
      load <= accumulator_load;
    end

    assign shifted_low = 20'($signed(sums[lane]) >>> count_low);
    assign shifted_high = $signed(sums[lane][39:20]) >>> count_high;
    assign base = load ? '0 : {shifted_high, shifted_low};

    always_ff @(posedge sum_clock) begin
      sums[lane] <= base + 40'(term);
    end
  end

  // normalize
  hisq_normalizer normalizer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sum_valid    (sum_valid),
    .sums         (sums),
    .sum_exponent (sum_exponent),
    .word_valid   (word_valid),
    .word         (word),
    .overflow     (word_overflow),
    .underflow    (word_underflow)
  );

  // output registers
  clock_gate result_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= word_valid;
    end
  end

  always_ff @(posedge result_clock) begin
    result_data <= word;
    result_overflow <= word_overflow;
    result_underflow <= word_underflow;
  end

endmodule
