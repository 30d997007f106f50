module hisq_register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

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

  logic        request_level;
  logic        request_command;
  logic [2:0]  request_op;
  logic [2:0]  request_field;
  logic [23:0] mass;
  logic [7:0]  dot_point;
  logic [15:0] iterations;
  logic        acknowledge_level;
  logic [23:0] response_status;
  logic        response_refused;

  hisq_register_cfg_side u_cfg_side (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_ack           (reg_ack),
    .request_level     (request_level),
    .request_command   (request_command),
    .request_op        (request_op),
    .request_field     (request_field),
    .mass              (mass),
    .dot_point         (dot_point),
    .iterations        (iterations),
    .acknowledge_level (acknowledge_level),
    .response_status   (response_status),
    .response_refused  (response_refused)
  );

  hisq_register_core_side u_core_side (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .request_level          (request_level),
    .request_command        (request_command),
    .request_op             (request_op),
    .request_field          (request_field),
    .mass                   (mass),
    .dot_point              (dot_point),
    .iterations             (iterations),
    .acknowledge_level      (acknowledge_level),
    .response_status        (response_status),
    .response_refused       (response_refused),
    .command_start          (command_start),
    .command_op             (command_op),
    .command_field          (command_field),
    .config_mass            (config_mass),
    .config_dot_point       (config_dot_point),
    .config_iterations      (config_iterations),
    .core_busy              (core_busy),
    .core_drain             (core_drain),
    .iterations_done        (iterations_done),
    .event_hop_overflow     (event_hop_overflow),
    .event_hop_underflow    (event_hop_underflow),
    .event_vector_overflow  (event_vector_overflow),
    .event_vector_underflow (event_vector_underflow),
    .event_dot_saturation   (event_dot_saturation),
    .event_tag_error        (event_tag_error)
  );

endmodule
