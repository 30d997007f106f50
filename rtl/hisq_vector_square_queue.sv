module hisq_vector_square_queue #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [103:0]            push_word,
  input  logic [7:0]              dot_point,
  input  logic [LANES-1:0]        lane_free,
  output logic [LANES-1:0]        issue,
  output logic [LANES-1:0][15:0]  issue_mantissa,
  output logic                    issue_last,
  output logic signed [9:0]       issue_shift
);

  logic [103:0] head;
  logic [103:0] next;
  logic [1:0]   count;
  logic [5:0]   pending;
  logic [5:0]   issued;
  logic [5:0]   pending_after;
  logic         head_valid;
  logic         head_load;
  logic         next_load;
  logic         head_clock;
  logic         next_clock;
  logic [LANES-1:0] found;

  // the head is always the older word
  assign head_load = (issue_last && count == 2'd2) || (push && (count == 2'd0 || (count == 2'd1 && issue_last)));
  assign next_load = push && ((count == 2'd1 && !issue_last) || (count == 2'd2 && issue_last));

  clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  clock_gate next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clock (next_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= issue_last && count == 2'd2 ? next : push_word;
  end

  always_ff @(posedge next_clock) begin
    next <= push_word;
  end

  assign head_valid = count != '0;

  // Component c goes to lane (12 + c) mod LANES, the lane that an evenly paced
  // update slot leaves free for it, so one site fits in each slot.
  always_comb begin
    issue = '0;
    issued = '0;
    for (int m = 0; m < LANES; m++) begin
      issue_mantissa[m] = '0;
      found[m] = 1'b0;
      for (int c = 0; c < 6; c++) begin
        if ((12 + c) % LANES == m && pending[c] && !found[m]) begin
          found[m] = 1'b1;
          issue_mantissa[m] = head[16 * c +: 16];
          if (lane_free[m] && head_valid) begin
            issue[m] = 1'b1;
            issued[c] = 1'b1;
          end
        end
      end
    end
  end

  assign pending_after = pending & ~issued;
  assign issue_last = |issue && pending_after == '0;
  assign issue_shift = 10'(2 * $signed(head[103:96])) + $signed({2'b0, dot_point});

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      pending <= '1;
    end else begin
      if (issue_last) begin
        pending <= '1;
      end else if (|issue) begin
        pending <= pending_after;
      end
      count <= count + 2'(push) - 2'(issue_last);
    end
  end

  // armed once the reset pin has released: from a random start the state is random until reset acts
  no_overflow: assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) !(push && count == 2'd2 && !issue_last));

endmodule
