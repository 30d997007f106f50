module hisq_vector_dot_sum #(
  parameter int TERMS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic [TERMS-1:0]       term_valid,
  input  logic [TERMS-1:0][95:0] term,
  input  logic [TERMS-1:0]       term_overflow,
  input  logic                   site_last,
  output logic [95:0]            dot_sum,
  output logic                   site_add,
  output logic                   saturation
);

  localparam int WIDTH = 100;

  logic [TERMS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]            save_sum;
  logic [WIDTH-1:0]            save_carry;
  logic [WIDTH-1:0]            partial_sum;
  logic [WIDTH-1:0]            partial_carry;
  logic                        group_valid;
  logic                        group_last;
  logic                        group_overflow;
  logic                        group_clock;
  logic [WIDTH-1:0]            group_sum;
  logic [WIDTH-1:0]            group_carry;
  logic [WIDTH-1:0]            running;
  logic [WIDTH-1:0]            merge_sum;
  logic [WIDTH-1:0]            merge_carry;
  logic [WIDTH-1:0]            total;
  logic                        total_high;
  logic                        total_low;
  logic                        running_clock;

  // terms of one cycle reduced to two rows
  always_comb begin
    for (int i = 0; i < TERMS; i++) begin
      rows[i] = term_valid[i] ? WIDTH'($signed(term[i])) : '0;
    end
  end

  always_comb begin
    save_sum = '0;
    save_carry = '0;
    for (int i = 0; i < TERMS; i++) begin
      partial_sum = save_sum ^ save_carry ^ rows[i];
      partial_carry = ((save_sum & save_carry) | (save_sum & rows[i]) | (save_carry & rows[i])) << 1;
      save_sum = partial_sum;
      save_carry = partial_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= |term_valid;
    end
  end

  clock_gate group_gate (
    .clk         (clk),
    .enable      (|term_valid),
    .test_enable (scan_en),
    .gated_clock (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_sum <= save_sum;
    group_carry <= save_carry;
    group_last <= site_last;
    group_overflow <= |(term_overflow & term_valid);
  end

  // The running sum takes a site's terms exactly and saturates once, on the
  // site's last group, so the result does not depend on how a site was split.
  assign merge_sum = running ^ group_sum ^ group_carry;
  assign merge_carry = ((running & group_sum) | (running & group_carry) | (group_sum & group_carry)) << 1;
  assign total = merge_sum + merge_carry;

  assign total_high = !total[WIDTH-1] && total[WIDTH-2:95] != '0;
  assign total_low = total[WIDTH-1] && total[WIDTH-2:95] != '1;
  assign site_add = group_valid && group_last;

  clock_gate running_gate (
    .clk         (clk),
    .enable      (group_valid || clear),
    .test_enable (scan_en),
    .gated_clock (running_clock)
  );

  always_ff @(posedge running_clock) begin
    if (clear) begin
      running <= '0;
    end else if (group_last && total_high) begin
      running <= WIDTH'({1'b0, {95{1'b1}}});
    end else if (group_last && total_low) begin
      running <= {{(WIDTH - 95){1'b1}}, 95'b0};
    end else begin
      running <= total;
    end
  end

  assign dot_sum = running[95:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      saturation <= 1'b0;
    end else begin
      saturation <= !clear && group_valid && (group_overflow || (group_last && (total_high || total_low)));
    end
  end

endmodule
