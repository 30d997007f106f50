module hisq_register_cfg_side (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic        request_level,
  output logic        request_command,
  output logic [2:0]  request_op,
  output logic [2:0]  request_field,
  output logic [23:0] mass,
  output logic [7:0]  dot_point,
  output logic [15:0] iterations,
  input  logic        acknowledge_level,
  input  logic [23:0] response_status,
  input  logic        response_refused
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS_CLEAR = 10'h003;
  localparam logic [9:0] ADDRESS_MASS = 10'h004;
  localparam logic [9:0] ADDRESS_DOT_POINT = 10'h005;
  localparam logic [9:0] ADDRESS_ITERATIONS = 10'h006;
  localparam logic [9:0] ADDRESS_SCRATCH = 10'h007;

  localparam logic [31:0] IDENTIFIER = 32'h48495351;

  typedef enum logic [1:0] {
    IDLE,
    CROSS,
    ACKNOWLEDGE,
    REST
  } state_t;

  logic        cfg_reset_n_sync;
  logic        cfg_reset;
  logic        config_reset;
  logic        core_reset_n_seen;
  logic        core_reset;
  logic        acknowledge_seen;

  logic        request_in;
  logic        write_in;
  logic [9:0]  address_in;
  logic [31:0] wdata_in;

  state_t      state;
  logic        ready;
  logic        local_access;
  logic        cross_access;
  logic        start_local;
  logic        start_cross;
  logic        capture;
  logic        write_mass;
  logic        write_dot_point;
  logic        write_iterations;
  logic        write_scratch;
  logic        write_clear;
  logic [31:0] scratch;
  logic [31:0] local_data;
  logic        core_reset_sticky;
  logic        refused_sticky;
  logic        refused_captured;
  logic        refused_pending;
  logic [31:0] rdata_next;
  logic        rdata_load;

  logic        unused_byte_address;
  logic        mass_clock;
  logic        dot_point_clock;
  logic        iterations_clock;
  logic        scratch_clock;
  logic        rdata_clock;

  // reset synchronizers
  sync_cell u_cfg_reset_sync (
    .clk      (cfg_clk),
    .data_in  (cfg_rst_n),
    .data_out (cfg_reset_n_sync)
  );

  sync_cell u_core_reset_sync (
    .clk      (cfg_clk),
    .data_in  (rst_n),
    .data_out (core_reset_n_seen)
  );

  assign cfg_reset = !cfg_reset_n_sync;
  assign core_reset = !core_reset_n_seen;

  // The registers read by the core are reset one cycle after the request level
  // drops, so that a copy the core takes under a request never sees them change.
  always_ff @(posedge cfg_clk) begin
    config_reset <= cfg_reset;
  end

  // acknowledge from the core
  sync_cell u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  // host request registers
  always_ff @(posedge cfg_clk) begin
    request_in <= reg_req;
    write_in <= reg_write;
    address_in <= reg_addr[11:2];
    wdata_in <= reg_wdata;
  end

  // byte address within a register is ignored
  assign unused_byte_address = ^reg_addr[1:0];

  // access decode
  assign cross_access = write_in ? address_in == ADDRESS_COMMAND : address_in == ADDRESS_STATUS;
  assign local_access = !cross_access;
  assign ready = !cfg_reset && !config_reset && !core_reset;
  assign start_local = state == IDLE && request_in && ready && local_access;
  assign start_cross = state == IDLE && request_in && ready && cross_access && !acknowledge_seen;
  assign capture = state == CROSS && !cfg_reset && !core_reset && acknowledge_seen;

  assign write_mass = start_local && write_in && address_in == ADDRESS_MASS;
  assign write_dot_point = start_local && write_in && address_in == ADDRESS_DOT_POINT;
  assign write_iterations = start_local && write_in && address_in == ADDRESS_ITERATIONS;
  assign write_scratch = start_local && write_in && address_in == ADDRESS_SCRATCH;
  assign write_clear = start_local && write_in && address_in == ADDRESS_STATUS_CLEAR;

  // access state
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= IDLE;
      request_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_local) begin
            state <= ACKNOWLEDGE;
          end else if (start_cross) begin
            state <= CROSS;
            request_level <= 1'b1;
          end
        end
        CROSS: begin
          if (core_reset) begin
            state <= IDLE;
            request_level <= 1'b0;
          end else if (acknowledge_seen) begin
            state <= ACKNOWLEDGE;
            request_level <= 1'b0;
          end
        end
        ACKNOWLEDGE: begin
          // An acknowledge hidden by a core reset does not count, so the held access runs again.
          if (core_reset) begin
            state <= IDLE;
          end else begin
            state <= REST;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held request data
  always_ff @(posedge cfg_clk) begin
    if (start_cross) begin
      request_command <= write_in;
      request_op <= wdata_in[2:0];
      request_field <= wdata_in[6:4];
    end
  end

  // configuration registers
  clock_gate mass_gate (
    .clk         (cfg_clk),
    .enable      (write_mass || config_reset),
    .test_enable (scan_en),
    .gated_clock (mass_clock)
  );

  clock_gate dot_point_gate (
    .clk         (cfg_clk),
    .enable      (write_dot_point || config_reset),
    .test_enable (scan_en),
    .gated_clock (dot_point_clock)
  );

  clock_gate iterations_gate (
    .clk         (cfg_clk),
    .enable      (write_iterations || config_reset),
    .test_enable (scan_en),
    .gated_clock (iterations_clock)
  );

  clock_gate scratch_gate (
    .clk         (cfg_clk),
    .enable      (write_scratch || config_reset),
    .test_enable (scan_en),
    .gated_clock (scratch_clock)
  );

  always_ff @(posedge mass_clock) begin
    mass <= config_reset ? '0 : wdata_in[23:0];
  end

  always_ff @(posedge dot_point_clock) begin
    dot_point <= config_reset ? '0 : wdata_in[7:0];
  end

  always_ff @(posedge iterations_clock) begin
    iterations <= config_reset ? 16'd1 : wdata_in[15:0];
  end

  always_ff @(posedge scratch_clock) begin
    scratch <= config_reset ? '0 : wdata_in;
  end

  // cfg-side status bits
  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      refused_captured <= response_refused;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      refused_pending <= 1'b0;
    end else begin
      refused_pending <= capture && request_command;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      core_reset_sticky <= 1'b0;
    end else if (core_reset) begin
      core_reset_sticky <= 1'b1;
    end else if (write_clear && wdata_in[15]) begin
      core_reset_sticky <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      refused_sticky <= 1'b0;
    end else if (refused_pending && refused_captured) begin
      refused_sticky <= 1'b1;
    end else if (write_clear && wdata_in[14]) begin
      refused_sticky <= 1'b0;
    end
  end

  // read data
  always_comb begin
    local_data = '0;
    if (!write_in) begin
      case (address_in)
        ADDRESS_ID: local_data = IDENTIFIER;
        ADDRESS_MASS: local_data = {8'b0, mass};
        ADDRESS_DOT_POINT: local_data = {24'b0, dot_point};
        ADDRESS_ITERATIONS: local_data = {16'b0, iterations};
        ADDRESS_SCRATCH: local_data = scratch;
        default: local_data = '0;
      endcase
    end
  end

  assign rdata_load = start_local || capture;

  always_comb begin
    if (state == CROSS) begin
      rdata_next = '0;
      if (!request_command) begin
        rdata_next = {response_status[23:8], core_reset_sticky, refused_sticky, response_status[7:2], 6'b0, response_status[1:0]};
      end
    end else begin
      rdata_next = local_data;
    end
  end

  clock_gate rdata_gate (
    .clk         (cfg_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clock (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    reg_rdata <= rdata_next;
  end

  // never acknowledge while either reset is seen
  assign reg_ack = state == ACKNOWLEDGE && !cfg_reset && !core_reset;

endmodule
