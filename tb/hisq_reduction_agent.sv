`timescale 1ns/1ps

module hisq_reduction_agent (
  input  logic        clk,
  input  logic        red_sum_valid,
  output logic        red_sum_ready,
  input  logic [95:0] red_sum_data,
  output logic        red_scalar_valid,
  input  logic        red_scalar_ready,
  output logic [23:0] red_scalar_data
);
  import hisq_tb_pkg::*;

  // sums of the solve: 2k is p.q of iteration k, 2k + 1 is r'.r'
  int expected_sums = 0;
  int sums = 0;
  int scalars = 0;
  longint sum_cycle [0:2*MAX_ITERATIONS-1];
  longint scalar_cycle [0:2*MAX_ITERATIONS-1];

  // pacing
  int ready_percent = 100;
  int answer_delay_low = 4;
  int answer_delay_high = 4;
  bit answer_early = 0;
  longint answer_at = 0;
  bit offered = 0;

  // red_scalar_ready may be high only between a red_sum handshake and the scalar it asks for
  bit scalar_allowed = 0;
  bit sum_waiting = 0;
  logic [95:0] sum_held = '0;

  initial begin
    red_sum_ready = 1'b0;
    red_scalar_valid = 1'b0;
    red_scalar_data = '0;
  end

  function automatic void start(int iterations);
    expected_sums = 2 * iterations;
    sums = 0;
    scalars = 0;
    offered = 0;
    scalar_allowed = 0;
  endfunction

  // after a core reset the scalar in flight is withdrawn, since no cluster will take it
  function automatic void stop();
    expected_sums = 0;
    offered = 0;
  endfunction

  function automatic longint round_trip(int number);
    return scalar_cycle[number] - sum_cycle[number];
  endfunction

  always @(posedge clk) begin
    bit checked;
    checked = phase != PHASE_OFF && phase != PHASE_RESET && phase != PHASE_RELEASE;

    // red_sum
    if (checked && sum_waiting) begin
      if (!red_sum_valid)
        report_error("red_sum_valid: dropped before the sum was taken");
      else if (red_sum_data !== sum_held)
        report_error($sformatf("red_sum_data: changed from %024h to %024h before it was taken", sum_held,
                               red_sum_data));
    end
    if (checked && red_sum_valid && red_sum_ready) begin
      if (sums >= expected_sums)
        report_error($sformatf("red_sum: sum %0d offered, the solve has %0d", sums + 1, expected_sums));
      else begin
        if (red_sum_data !== reduction[2 * sums])
          report_error($sformatf("red_sum_data: iteration %0d %s: expected %024h seen %024h", sums / 2,
                                 sums % 2 != 0 ? "r'.r'" : "p.q", reduction[2 * sums], red_sum_data));
        sum_cycle[sums] = cycle;
        answer_at = cycle + random_range(answer_delay_low, answer_delay_high, RANDOM_REDUCTION);
        sums++;
      end
    end
    sum_waiting <= red_sum_valid && !red_sum_ready;
    sum_held <= red_sum_data;
    red_sum_ready <= random_percent(ready_percent, RANDOM_REDUCTION);

    // red_scalar
    if (checked && red_scalar_ready && !scalar_allowed)
      report_error("red_scalar_ready: high with no red_sum taken before it");
    if (checked && red_scalar_valid && red_scalar_ready) begin
      scalar_cycle[scalars] = cycle;
      scalars++;
      scalar_allowed = 0;
      offered = 0;
    end
    if (checked && red_sum_valid && red_sum_ready && sums <= expected_sums)
      scalar_allowed = 1;

    // an early scalar tests that the cluster takes none before its sum
    if (!offered && scalars < expected_sums) begin
      if (scalars < sums && cycle + 1 >= answer_at)
        offered = 1;
      else if (answer_early && scalars == sums && red_sum_valid && !red_sum_ready)
        offered = 1;
      if (offered)
        red_scalar_data <= reduction[2 * scalars + 1][23:0];
    end
    red_scalar_valid <= offered;
  end

endmodule
