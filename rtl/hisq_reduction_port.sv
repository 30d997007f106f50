module hisq_reduction_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic         red_sum_valid,
  input  logic         red_sum_ready,
  output logic [95:0]  red_sum_data,
  input  logic         red_scalar_valid,
  output logic         red_scalar_ready,
  input  logic [23:0]  red_scalar_data,

  input  logic         unit_sum_valid,
  output logic         unit_sum_ready,
  input  logic [95:0]  unit_sum_data,
  output logic         unit_scalar_valid,
  input  logic         unit_scalar_ready,
  output logic [23:0]  unit_scalar_data
);

  logic sum_taken;
  logic scalar_taken;
  logic scalar_clock;

  // the unit's sum register holds still from its offer to its handshake, so it drives the pins itself;
  // the valid and ready levels are registered here, away from the unit's reset gating
  assign sum_taken = red_sum_valid && red_sum_ready;
  assign red_sum_data = unit_sum_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      red_sum_valid <= 1'b0;
      unit_sum_ready <= 1'b0;
    end else begin
      red_sum_valid <= (unit_sum_valid && !red_sum_valid && !unit_sum_ready) || (red_sum_valid && !red_sum_ready);
      unit_sum_ready <= sum_taken;
    end
  end

  // scalar port register, ready only while the unit waits and holds no scalar
  assign scalar_taken = red_scalar_valid && red_scalar_ready;

  clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (scalar_taken),
    .test_enable (scan_en),
    .gated_clock (scalar_clock)
  );

  always_ff @(posedge scalar_clock) begin
    unit_scalar_data <= red_scalar_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      red_scalar_ready <= 1'b0;
      unit_scalar_valid <= 1'b0;
    end else begin
      red_scalar_ready <= unit_scalar_ready && !unit_scalar_valid && !scalar_taken;
      unit_scalar_valid <= scalar_taken || (unit_scalar_valid && !unit_scalar_ready);
    end
  end

endmodule
