module hisq_link_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         link_valid,
  input  logic [767:0] link_data,
  output logic         link_ready,

  input  logic         accept,
  input  logic         drain,
  input  logic         flush,

  input  logic         pop,
  output logic         nonempty,
  output logic [767:0] head
);

  logic [1:0]         count;
  logic               push;
  logic [1:0]         remaining;
  logic               first_load;
  logic               first_shift;
  logic               second_load;
  logic [7:0]         first_clock;
  logic [7:0]         second_clock;

  assign push = link_valid && link_ready && accept;
  assign remaining = count - 2'(pop);
  assign first_shift = pop && count == 2'd2;
  assign first_load = first_shift || (push && remaining == 2'd0);
  assign second_load = push && remaining == 2'd1;
  assign nonempty = count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      count <= '0;
    end else begin
      count <= remaining + 2'(push);
    end
  end

  // readiness assumes a word arrives whenever it is offered room, which keeps the pins off this path
  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= drain || (accept && !flush && remaining + 2'(link_ready) <= 2'd1);
    end
  end

  // one gate per tile column, so each column's bits stay under it
  for (genvar k = 0; k < 8; k++) begin : g_slot
    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (scan_en),
      .gated_clock (first_clock[k])
    );

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clock (second_clock[k])
    );

    logic [95:0] first_slot;
    logic [95:0] second_slot;

    always_ff @(posedge first_clock[k]) begin
      first_slot <= first_shift ? second_slot : link_data[96*k +: 96];
    end

    always_ff @(posedge second_clock[k]) begin
      second_slot <= link_data[96*k +: 96];
    end

    assign head[96*k +: 96] = first_slot;
  end

endmodule
