module hisq_register_core_side (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request_level,
  input  logic        request_command,
  input  logic [2:0]  request_op,
  input  logic [2:0]  request_field,
  input  logic [23:0] mass,
  input  logic [7:0]  dot_point,
  input  logic [15:0] iterations,
  output logic        acknowledge_level,
  output logic [23:0] response_status,
  output logic        response_refused,

  output logic        command_start,
  output logic [2:0]  command_op,
  output logic [2:0]  command_field,
  output logic [23:0] config_mass,
  output logic [7:0]  config_dot_point,
  output logic [15:0] config_iterations,

  input  logic        core_busy,
  input  logic        core_drain,
  input  logic [15:0] iterations_done,
  input  logic        event_hop_overflow,
  input  logic        event_hop_underflow,
  input  logic        event_vector_overflow,
  input  logic        event_vector_underflow,
  input  logic        event_dot_saturation,
  input  logic        event_tag_error
);

  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_STORE = 3'd2;
  localparam logic [2:0] OP_SOLVE = 3'd3;
  localparam logic [2:0] FIELD_T = 3'd4;

  logic        request_seen;
  logic        request_last;
  logic        request_rising;
  logic        decide;
  logic        pending_command;
  logic [2:0]  pending_op;
  logic [2:0]  pending_field;
  logic        field_used;
  logic        code_valid;
  logic        accept;
  logic        command_pulse;
  logic [5:0]  events;
  logic [5:0]  sticky;
  logic        copy_clock;
  logic        response_clock;

  // request level from the cfg side
  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // A level that is already high when reset ends is not a new request.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_seen;
    end
  end

  assign request_rising = request_seen && !request_last;

  // take the held request data, decide a cycle later
  always_ff @(posedge clk) begin
    if (request_rising) begin
      pending_command <= request_command;
      pending_op <= request_op;
      pending_field <= request_field;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide <= 1'b0;
    end else begin
      decide <= request_rising;
    end
  end

  assign field_used = pending_op == OP_LOAD || pending_op == OP_STORE;
  assign code_valid = pending_op <= OP_SOLVE && !(field_used && pending_field > FIELD_T);
  assign accept = decide && pending_command && code_valid && !core_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_level <= 1'b0;
    end else if (decide) begin
      acknowledge_level <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_pulse <= 1'b0;
    end else begin
      command_pulse <= accept;
    end
  end

  assign command_start = command_pulse && !rst;

  // configuration copy
  clock_gate copy_gate (
    .clk         (clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gated_clock (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (rst) begin
      command_op <= '0;
      command_field <= '0;
      config_mass <= '0;
      config_dot_point <= '0;
      config_iterations <= '0;
    end else begin
      command_op <= pending_op;
      command_field <= pending_field;
      config_mass <= mass;
      config_dot_point <= dot_point;
      config_iterations <= iterations;
    end
  end

  // sticky status, where an event beats the clear
  assign events = {event_tag_error, event_dot_saturation, event_vector_underflow,
                   event_vector_overflow, event_hop_underflow, event_hop_overflow};

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
    end else if (accept) begin
      sticky <= events;
    end else begin
      sticky <= sticky | events;
    end
  end

  // response, held while the acknowledge is high
  clock_gate response_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_status <= {iterations_done, sticky | events, core_drain, core_busy};
    response_refused <= pending_command && !accept;
  end

endmodule
