module hisq_vector_unit #(
  parameter int VECTOR_MULTIPLIERS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   dot_point,

  input  logic         pass_start,
  input  logic [1:0]   pass_kind,

  input  logic         operand_valid,
  input  logic [9:0]   operand_index,
  input  logic [103:0] operand_x,
  input  logic [103:0] operand_p,
  input  logic [103:0] operand_r,
  input  logic [103:0] operand_q,
  output logic         result_valid,
  output logic [9:0]   result_index,
  output logic [103:0] result_x,
  output logic [103:0] result_r,
  output logic [103:0] result_p,

  input  logic         mass_p_valid,
  input  logic [103:0] mass_p_word,
  input  logic         q_valid,
  input  logic [103:0] q_word,

  output logic         red_sum_valid,
  input  logic         red_sum_ready,
  output logic [95:0]  red_sum_data,
  input  logic         red_scalar_valid,
  output logic         red_scalar_ready,
  input  logic [23:0]  red_scalar_data,
  output logic         sum_sent,
  output logic         scalar_received,

  output logic         vector_overflow,
  output logic         vector_underflow,
  output logic         dot_saturation
);

  localparam int LANES = VECTOR_MULTIPLIERS;
  localparam int UPDATE_GROUPS = (12 + LANES - 1) / LANES;
  localparam int SITE_GROUPS = (6 + LANES - 1) / LANES;
  localparam int FIRST_DONE_GROUP = 5 / LANES;
  localparam int SECOND_DONE_GROUP = 11 / LANES;
  localparam int SITES = 1024;

  localparam logic [1:0] KIND_OUTER = 2'd1;
  localparam logic [1:0] KIND_UPDATE = 2'd2;
  localparam logic [1:0] KIND_DIRECTION = 2'd3;

  localparam logic signed [8:0] ZERO_EXPONENT = -9'sd256;

  // pass state
  logic [1:0]          pass_kind_held;
  logic [23:0]         scalar;
  logic [9:0]          sites_summed;
  logic                sum_offered;
  logic                scalar_wanted;

  // capture
  logic                capture;
  logic                capture_update;
  logic [103:0]        fifo_head;
  logic                slot_clock;
  logic                capture_clock;
  logic [LANES-1:0][UPDATE_GROUPS-1:0][15:0] slot_multiplier;
  logic [LANES-1:0][UPDATE_GROUPS-1:0][15:0] slot_partner;
  logic [9:0]          held_index;
  logic signed [8:0]   first_vector_exponent;
  logic signed [8:0]   second_vector_exponent;
  logic [7:0]          p_exponent;
  logic [7:0]          q_exponent;
  logic                p_zero;
  logic                q_zero;

  // slot
  logic                slot_active;
  logic [2:0]          slot_cycle;
  logic [1:0]          slot_kind;
  logic                slot_last;
  logic                site_load;

  // site exponents
  logic                scalar_zero;
  logic signed [8:0]   scalar_exponent;
  logic signed [8:0]   first_product_exponent;
  logic signed [8:0]   second_product_exponent;
  logic signed [9:0]   first_difference;
  logic signed [9:0]   second_difference;
  logic signed [9:0]   first_magnitude;
  logic signed [9:0]   second_magnitude;
  logic                site_clock;
  logic [4:0]          first_shift;
  logic                first_shift_product;
  logic signed [8:0]   first_exponent;
  logic [4:0]          second_shift;
  logic                second_shift_product;
  logic signed [8:0]   second_exponent;
  logic signed [9:0]   outer_dot_shift;

  // issue
  logic [2:0]                  slot_cycle_next;
  logic [1:0]                  slot_kind_next;
  logic                        slot_active_next;
  logic [LANES-1:0][3:0]       job_next;
  logic [LANES-1:0][3:0]       job;
  logic                        slot_outer;
  logic [LANES-1:0]            slot_job;
  logic [LANES-1:0]            second_job;
  logic [LANES-1:0]            lane_free;
  logic [LANES-1:0]            square_issue;
  logic [LANES-1:0][15:0]      square_mantissa;
  logic                        square_last;
  logic signed [9:0]           square_shift;
  logic                        square_push;
  logic [LANES-1:0]            issue_vector;
  logic [LANES-1:0]            issue_dot;
  logic [LANES-1:0][15:0]      issue_multiplicand;
  logic [LANES-1:0][15:0]      issue_multiplier;
  logic [LANES-1:0]            issue_negate;

  // group control beside the lanes
  logic                partial_first_done;
  logic                partial_second_done;
  logic                partial_update;
  logic [9:0]          partial_index;
  logic                partial_square;
  logic signed [9:0]   partial_square_shift;
  logic                partial_dot_last;
  logic                partial_dot;
  logic                product_first_done;
  logic                product_second_done;
  logic                product_update;
  logic [9:0]          product_index;
  logic signed [9:0]   product_dot_shift;
  logic                product_dot_last;
  logic signed [8:0]   product_first_exponent;
  logic signed [8:0]   product_second_exponent;
  logic                issue_clock;
  logic                group_clock;

  // lane outputs
  logic [LANES-1:0]            sum_valid;
  logic [LANES-1:0][3:0]       sum_destination;
  logic [LANES-1:0][32:0]      sum;
  logic [LANES-1:0]            term_valid;
  logic [LANES-1:0][95:0]      term;
  logic [LANES-1:0]            term_overflow;

  // component sums and the normalizer
  logic                first_ready;
  logic                second_ready;
  logic                ready_update;
  logic signed [8:0]   ready_first_exponent;
  logic signed [8:0]   ready_second_exponent;
  logic [9:0]          ready_first_index;
  logic [9:0]          ready_second_index;
  logic                ready_first_clock;
  logic                ready_second_clock;
  logic                normalize_valid;
  logic [5:0][39:0]    normalize_sums;
  logic signed [8:0]   normalize_exponent;
  logic [1:0]          tag_second;
  logic [1:0]          tag_update;
  logic [1:0][9:0]     tag_index;
  logic                word_valid;
  logic [103:0]        word;
  logic                word_overflow;
  logic                word_underflow;
  logic                result_x_clock;

  // dot sum
  logic                site_add;

  // pass and scalar
  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_kind_held <= pass_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_offered <= 1'b0;
      scalar_wanted <= 1'b0;
      sites_summed <= '0;
    end else begin
      if (pass_start) begin
        sites_summed <= '0;
      end else if (site_add) begin
        sites_summed <= sites_summed + 1'b1;
      end
      if (site_add && sites_summed == 10'(SITES - 1)) begin
        sum_offered <= 1'b1;
      end else if (red_sum_valid && red_sum_ready) begin
        sum_offered <= 1'b0;
      end
      if (red_sum_valid && red_sum_ready) begin
        scalar_wanted <= 1'b1;
      end else if (red_scalar_valid && red_scalar_ready) begin
        scalar_wanted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_sent <= 1'b0;
      scalar_received <= 1'b0;
    end else begin
      sum_sent <= red_sum_valid && red_sum_ready;
      scalar_received <= red_scalar_valid && red_scalar_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (red_scalar_valid && red_scalar_ready) begin
      scalar <= red_scalar_data;
    end
  end

  // no transfer while the core is in reset
  assign red_sum_valid = sum_offered && !rst;
  assign red_scalar_ready = scalar_wanted && !rst;

  // p words of the outer pass
  hisq_vector_p_fifo u_p_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (mass_p_valid),
    .push_word (mass_p_word),
    .pop       (q_valid),
    .head_word (fifo_head)
  );

  // each lane gets the operands of its jobs in issue order
  assign capture = operand_valid || q_valid;
  assign capture_update = operand_valid && pass_kind_held == KIND_UPDATE;

  clock_gate slot_gate (
    .clk         (clk),
    .enable      (capture || slot_active),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  for (genvar m = 0; m < LANES; m++) begin : g_lane_slot
    for (genvar t = 0; t < UPDATE_GROUPS; t++) begin : g_slot
      localparam int JOB = t * LANES + m;
      localparam int COMPONENT = JOB % 6;

      logic [15:0] multiplier_word;
      logic [15:0] partner_word;

      if (JOB < 12) begin : g_used
        logic [15:0] multiplier_next;
        logic [15:0] partner_next;

        if (JOB < 6) begin : g_first
          assign multiplier_next = q_valid ? q_word[16 * COMPONENT +: 16] : operand_p[16 * COMPONENT +: 16];
          assign partner_next = q_valid ? fifo_head[16 * COMPONENT +: 16]
                                : capture_update ? operand_x[16 * COMPONENT +: 16] : operand_r[16 * COMPONENT +: 16];
        end else begin : g_second
          assign multiplier_next = operand_q[16 * COMPONENT +: 16];
          assign partner_next = operand_r[16 * COMPONENT +: 16];
        end

        if (t + 1 < UPDATE_GROUPS) begin : g_shift
          always_ff @(posedge slot_clock) begin
            multiplier_word <= capture ? multiplier_next : slot_multiplier[m][t + 1];
            partner_word <= capture ? partner_next : slot_partner[m][t + 1];
          end
        end else begin : g_end
          always_ff @(posedge slot_clock) begin
            multiplier_word <= multiplier_next;
            partner_word <= partner_next;
          end
        end
      end else begin : g_unused
        assign multiplier_word = '0;
        assign partner_word = '0;
      end

      assign slot_multiplier[m][t] = multiplier_word;
      assign slot_partner[m][t] = partner_word;
    end
  end

  // exponents at capture, zero operands at -256
  clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    held_index <= operand_index;
    if (capture_update) begin
      first_vector_exponent <= operand_x[95:0] == '0 ? ZERO_EXPONENT : 9'($signed(operand_x[103:96]));
    end else begin
      first_vector_exponent <= operand_r[95:0] == '0 ? ZERO_EXPONENT : 9'($signed(operand_r[103:96]));
    end
    second_vector_exponent <= operand_r[95:0] == '0 ? ZERO_EXPONENT : 9'($signed(operand_r[103:96]));
    p_exponent <= q_valid ? fifo_head[103:96] : operand_p[103:96];
    q_exponent <= q_valid ? q_word[103:96] : operand_q[103:96];
    p_zero <= operand_p[95:0] == '0;
    q_zero <= operand_q[95:0] == '0;
  end

  // slot of one site, LANES jobs a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      site_load <= 1'b0;
    end else begin
      site_load <= capture;
      slot_active <= slot_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture || slot_active) begin
      slot_cycle <= slot_cycle_next;
      slot_kind <= slot_kind_next;
    end
  end

  assign slot_last = slot_active && 32'(slot_cycle) == (slot_kind == KIND_UPDATE ? UPDATE_GROUPS : SITE_GROUPS) - 1;

  // shifts of a site, a cycle after capture
  assign scalar_zero = scalar[15:0] == '0;
  assign scalar_exponent = 9'($signed(scalar[23:16]));
  assign first_product_exponent = p_zero || scalar_zero ? ZERO_EXPONENT : scalar_exponent + 9'($signed(p_exponent));
  assign second_product_exponent = q_zero || scalar_zero ? ZERO_EXPONENT : scalar_exponent + 9'($signed(q_exponent));

  assign first_difference = 10'(first_vector_exponent) - 10'(first_product_exponent);
  assign second_difference = 10'(second_vector_exponent) - 10'(second_product_exponent);
  assign first_magnitude = first_difference < 0 ? -first_difference : first_difference;
  assign second_magnitude = second_difference < 0 ? -second_difference : second_difference;

  clock_gate site_gate (
    .clk         (clk),
    .enable      (site_load),
    .test_enable (scan_en),
    .gated_clock (site_clock)
  );

  always_ff @(posedge site_clock) begin
    first_shift_product <= first_difference > 0;
    first_shift <= first_magnitude > 10'sd31 ? 5'd31 : first_magnitude[4:0];
    first_exponent <= first_difference > 0 ? first_vector_exponent : first_product_exponent;
    second_shift_product <= second_difference > 0;
    second_shift <= second_magnitude > 10'sd31 ? 5'd31 : second_magnitude[4:0];
    second_exponent <= second_difference > 0 ? second_vector_exponent : second_product_exponent;
    outer_dot_shift <= 10'($signed(p_exponent)) + 10'($signed(q_exponent)) + $signed({2'b0, dot_point});
  end

  // r' words wait here for r' . r' in lanes left free by the update slots
  assign square_push = word_valid && tag_update[1] && tag_second[1];
  assign lane_free = ~slot_job;

  hisq_vector_square_queue #(
    .LANES (LANES)
  ) u_square_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push           (square_push),
    .push_word      (word),
    .dot_point      (dot_point),
    .lane_free      (lane_free),
    .issue          (square_issue),
    .issue_mantissa (square_mantissa),
    .issue_last     (square_last),
    .issue_shift    (square_shift)
  );

  // Job j of a slot runs in cycle j / LANES on lane j mod LANES. The lane
  // selects are registered a cycle ahead to keep them off the multiplier path.
  assign slot_cycle_next = capture ? '0 : slot_cycle + 1'b1;
  assign slot_kind_next = capture ? (q_valid ? KIND_OUTER : pass_kind_held) : slot_kind;
  assign slot_active_next = capture || (slot_active && !slot_last);

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      job_next[m] = 4'(32'(slot_cycle_next) * LANES + m);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_job <= '0;
    end else begin
      for (int m = 0; m < LANES; m++) begin
        slot_job[m] <= slot_active_next && job_next[m] < (slot_kind_next == KIND_UPDATE ? 4'd12 : 4'd6);
      end
    end
  end

  always_ff @(posedge clk) begin
    job <= job_next;
    slot_outer <= slot_kind_next == KIND_OUTER;
    for (int m = 0; m < LANES; m++) begin
      second_job[m] <= slot_kind_next == KIND_UPDATE && job_next[m] >= 4'd6;
    end
  end

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      issue_vector[m] = slot_job[m] && !slot_outer;
      issue_dot[m] = (slot_job[m] && slot_outer) || square_issue[m];
      issue_negate[m] = slot_job[m] && second_job[m];
      if (!slot_job[m]) begin
        issue_multiplicand[m] = square_mantissa[m];
        issue_multiplier[m] = square_mantissa[m];
      end else begin
        issue_multiplicand[m] = slot_outer ? slot_partner[m][0] : scalar[15:0];
        issue_multiplier[m] = slot_multiplier[m][0];
      end
    end
  end

  // group control, in step with the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_first_done <= 1'b0;
      partial_second_done <= 1'b0;
      partial_square <= 1'b0;
      partial_dot_last <= 1'b0;
      partial_dot <= 1'b0;
      product_first_done <= 1'b0;
      product_second_done <= 1'b0;
      product_dot_last <= 1'b0;
    end else begin
      partial_first_done <= slot_active && slot_kind != KIND_OUTER && 32'(slot_cycle) == FIRST_DONE_GROUP;
      partial_second_done <= slot_active && slot_kind == KIND_UPDATE && 32'(slot_cycle) == SECOND_DONE_GROUP;
      partial_square <= |square_issue;
      partial_dot_last <= (slot_last && slot_kind == KIND_OUTER) || square_last;
      partial_dot <= |issue_dot;
      product_first_done <= partial_first_done;
      product_second_done <= partial_second_done;
      product_dot_last <= partial_dot_last;
    end
  end

  clock_gate issue_gate (
    .clk         (clk),
    .enable      (slot_active || |square_issue),
    .test_enable (scan_en),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    partial_update <= slot_kind == KIND_UPDATE;
    partial_index <= held_index;
    partial_square_shift <= square_shift;
  end

  clock_gate group_gate (
    .clk         (clk),
    .enable      (partial_first_done || partial_second_done || partial_dot),
    .test_enable (scan_en),
    .gated_clock (group_clock)
  );

  always_ff @(posedge group_clock) begin
    product_update <= partial_update;
    product_index <= partial_index;
    product_dot_shift <= partial_square ? partial_square_shift : outer_dot_shift;
    product_first_exponent <= first_exponent;
    product_second_exponent <= second_exponent;
  end

  // lanes
  for (genvar m = 0; m < LANES; m++) begin : g_lane
    hisq_vector_lane u_lane (
      .clk                  (clk),
      .rst                  (rst),
      .scan_en              (scan_en),
      .issue_vector         (issue_vector[m]),
      .issue_dot            (issue_dot[m]),
      .issue_multiplicand   (issue_multiplicand[m]),
      .issue_multiplier     (issue_multiplier[m]),
      .issue_negate         (issue_negate[m]),
      .issue_destination    (job[m]),
      .issue_partner        (slot_partner[m][0]),
      .first_shift          (first_shift),
      .first_shift_product  (first_shift_product),
      .second_shift         (second_shift),
      .second_shift_product (second_shift_product),
      .dot_shift            (product_dot_shift),
      .sum_valid            (sum_valid[m]),
      .sum_destination      (sum_destination[m]),
      .sum                  (sum[m]),
      .term_valid           (term_valid[m]),
      .term                 (term[m]),
      .term_overflow        (term_overflow[m])
    );
  end

  // Component c of both words shares one register, which the normalizer reads
  // before the second word writes it. Where both words finish in one group,
  // the second word's components of that group get registers of their own.
  for (genvar c = 0; c < 6; c++) begin : g_component
    localparam int FIRST_LANE = c % LANES;
    localparam int SECOND_LANE = (c + 6) % LANES;
    localparam bit SEPARATE = (c + 6) / LANES == 5 / LANES;

    logic        first_write;
    logic        second_write;
    logic        shared_clock;
    logic [32:0] shared_sum;
    logic [32:0] chosen;

    assign first_write = sum_valid[FIRST_LANE] && sum_destination[FIRST_LANE] == 4'(c);
    assign second_write = sum_valid[SECOND_LANE] && sum_destination[SECOND_LANE] == 4'(c + 6);

    if (SEPARATE) begin : g_separate
      logic        separate_clock;
      logic [32:0] separate_sum;

      clock_gate shared_gate (
        .clk         (clk),
        .enable      (first_write),
        .test_enable (scan_en),
        .gated_clock (shared_clock)
      );

      clock_gate separate_gate (
        .clk         (clk),
        .enable      (second_write),
        .test_enable (scan_en),
        .gated_clock (separate_clock)
      );

      always_ff @(posedge shared_clock) begin
        shared_sum <= sum[FIRST_LANE];
      end

      always_ff @(posedge separate_clock) begin
        separate_sum <= sum[SECOND_LANE];
      end

      assign chosen = second_ready ? separate_sum : shared_sum;
    end else begin : g_shared
      clock_gate shared_gate (
        .clk         (clk),
        .enable      (first_write || second_write),
        .test_enable (scan_en),
        .gated_clock (shared_clock)
      );

      always_ff @(posedge shared_clock) begin
        shared_sum <= FIRST_LANE == SECOND_LANE || first_write ? sum[FIRST_LANE] : sum[SECOND_LANE];
      end

      assign chosen = shared_sum;
    end

    assign normalize_sums[c] = 40'($signed(chosen));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_ready <= 1'b0;
      second_ready <= 1'b0;
    end else begin
      first_ready <= product_first_done;
      second_ready <= product_second_done;
    end
  end

  clock_gate ready_first_gate (
    .clk         (clk),
    .enable      (product_first_done),
    .test_enable (scan_en),
    .gated_clock (ready_first_clock)
  );

  clock_gate ready_second_gate (
    .clk         (clk),
    .enable      (product_second_done),
    .test_enable (scan_en),
    .gated_clock (ready_second_clock)
  );

  always_ff @(posedge ready_first_clock) begin
    ready_first_exponent <= product_first_exponent;
    ready_first_index <= product_index;
    ready_update <= product_update;
  end

  always_ff @(posedge ready_second_clock) begin
    ready_second_exponent <= product_second_exponent;
    ready_second_index <= product_index;
  end

  // renormalization, shared by the words of a site
  assign normalize_valid = first_ready || second_ready;
  assign normalize_exponent = second_ready ? ready_second_exponent : ready_first_exponent;

  hisq_normalizer u_normalizer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sum_valid    (normalize_valid),
    .sums         (normalize_sums),
    .sum_exponent (normalize_exponent),
    .word_valid   (word_valid),
    .word         (word),
    .overflow     (word_overflow),
    .underflow    (word_underflow)
  );

  always_ff @(posedge clk) begin
    tag_second <= {tag_second[0], second_ready};
    tag_update <= {tag_update[0], second_ready || ready_update};
    tag_index <= {tag_index[0], second_ready ? ready_second_index : ready_first_index};
  end

  // results
  clock_gate result_x_gate (
    .clk         (clk),
    .enable      (word_valid && tag_update[1] && !tag_second[1]),
    .test_enable (scan_en),
    .gated_clock (result_x_clock)
  );

  always_ff @(posedge result_x_clock) begin
    result_x <= word;
  end

  assign result_valid = word_valid && (tag_second[1] || !tag_update[1]);
  assign result_index = tag_index[1];
  assign result_r = word;
  assign result_p = word;
  assign vector_overflow = word_valid && word_overflow;
  assign vector_underflow = word_valid && word_underflow;

  // dot sum
  hisq_vector_dot_sum #(
    .TERMS (LANES)
  ) u_dot_sum (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear         (pass_start),
    .term_valid    (term_valid),
    .term          (term),
    .term_overflow (term_overflow),
    .site_last     (product_dot_last),
    .dot_sum       (red_sum_data),
    .site_add      (site_add),
    .saturation    (dot_saturation)
  );

  // sequencer contract
  // armed once the reset pin has released: from a random start the state is random until reset acts
  legal_pass: assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0)
    pass_start |-> pass_kind == KIND_OUTER || pass_kind == KIND_UPDATE || pass_kind == KIND_DIRECTION);
  pass_after_scalar: assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) pass_start |-> !sum_offered && !scalar_wanted);
  pass_before_operands: assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) pass_start |-> !capture);
  one_source: assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) !(operand_valid && q_valid));
  slot_free: assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) capture |-> !slot_active || slot_last);

endmodule
