module hisq_sequencer #(
  parameter int VECTOR_MULTIPLIERS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 command_start,
  input  logic [2:0]           command_op,
  input  logic [2:0]           command_field,
  input  logic [15:0]          config_iterations,
  output logic                 core_busy,
  output logic                 core_drain,
  output logic [15:0]          iterations_done,

  output logic                 command_flush,
  output logic                 drain,
  output logic                 link_accept,
  output logic                 halo_accept,
  output logic                 field_words,

  output logic                 pass_start,
  output logic                 pass_outer,
  output logic                 gather_enable,
  output logic                 array_enable,
  output logic [7:0]           hop_start,
  input  logic                 advance,

  output logic [7:0]           issue_valid,
  output logic [7:0][1:0]      issue_column,
  output logic [7:0]           issue_hop_first,
  output logic [7:0]           issue_site_first,
  output logic [7:0]           issue_site_last,
  output logic [7:0]           issue_conjugate,
  output logic [7:0]           issue_negate,
  output logic [7:0]           issue_mass,

  output logic [2:0]           request_valid,
  output logic [2:0][2:0]      request_tile,
  output logic [2:0][1:0]      request_bank,
  output logic [2:0][7:0]      request_address,
  output logic [2:0]           request_offnode,
  output logic [2:0]           request_mass,
  output logic [2:0][2:0]      request_face,
  output logic [2:0]           request_count,
  input  logic                 request_take,

  output logic                 halo_start,
  output logic                 halo_enable,
  output logic [2:0]           halo_field,
  output logic [5:0]           halo_request_valid,
  output logic [5:0][1:0]      halo_request_bank,
  output logic [5:0][7:0]      halo_request_address,
  output logic [5:0][2:0]      halo_request_face,
  output logic [2:0]           halo_request_count,
  input  logic                 halo_request_take,
  input  logic                 halo_word_sent,

  output logic                 load_enable,
  output logic [2:0]           load_field,
  input  logic                 load_write_valid,

  input  logic                 result_write_valid,
  input  logic [4:0]           write_pending,

  output logic                 vector_read_valid,
  output logic [3:0]           vector_read_fields,
  output logic [9:0]           vector_read_index,
  output logic                 vector_write_direction,

  output logic                 unit_pass_start,
  output logic [1:0]           unit_pass_kind,
  output logic                 unit_operand_valid,
  output logic [9:0]           unit_operand_index,
  input  logic                 unit_result_valid,
  input  logic                 unit_scalar_received
);

  localparam logic [2:0] OP_RESUME = 3'd0;
  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_STORE = 3'd2;
  localparam logic [2:0] OP_SOLVE = 3'd3;

  localparam int X = 0;
  localparam int R = 1;
  localparam int P = 2;
  localparam int Q = 3;
  localparam int T = 4;

  localparam logic [12:0] HALO_WORDS = 13'd5120;

  localparam int UPDATE_SLOT = (18 + VECTOR_MULTIPLIERS - 1) / VECTOR_MULTIPLIERS;
  localparam int DIRECTION_SLOT = ((6 + VECTOR_MULTIPLIERS - 1) / VECTOR_MULTIPLIERS < 2) ? 2 : (6 + VECTOR_MULTIPLIERS - 1) / VECTOR_MULTIPLIERS;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    STORE,
    INNER_START,
    INNER,
    INNER_WRITES,
    OUTER_START,
    OUTER,
    OUTER_WAIT,
    UPDATE,
    UPDATE_WAIT,
    DIRECTION,
    DIRECTION_WAIT
  } state_t;

  state_t            state;
  state_t            state_next;
  logic              store_active;
  logic [2:0]        field;
  logic [15:0]       iteration;
  logic              last_iteration;
  logic              scalar_seen;
  logic [10:0]       count;
  logic [12:0]       beat;
  logic [12:0]       pass_beats;
  logic [7:0]        active;
  logic [7:0]        finished;
  logic [7:0][1:0]   column;
  logic [7:0][4:0]   hop;
  logic [7:0][6:0]   site;
  logic [4:0]        last_hop;
  logic              hop_pass;
  logic              halo_active;
  logic [12:0]       halo_sent;
  logic              halo_done;
  logic              beats_done;
  logic              gather_start;

  logic [2:0]        gather_request_valid;
  logic [5:0]        halo_candidate;
  logic [5:0][2:0]   halo_candidate_tile;
  logic [5:0][1:0]   halo_candidate_bank;
  logic [5:0][7:0]   halo_candidate_address;
  logic [5:0]        halo_candidate_offnode;
  logic [5:0]        halo_candidate_mass;
  logic [5:0][2:0]   halo_candidate_face;
  logic [2:0]        halo_candidate_count;
  logic [2:0]        gather_request_count;
  logic [10:0]       store_index;
  logic              store_request;

  logic [2:0]        slot_phase;
  logic [10:0]       vector_index;
  logic              vector_reading;
  logic              operand_late;
  logic [9:0]        operand_index_late;

  function automatic logic [5:0] tile_offset(input logic outer_pass, input int tile);
    logic [5:0] offset;
    case (tile)
      0:       offset = 6'd0;
      1:       offset = 6'd7;
      2:       offset = 6'd14;
      3:       offset = outer_pass ? 6'd19 : 6'd18;
      4:       offset = 6'd25;
      5:       offset = 6'd32;
      6:       offset = outer_pass ? 6'd38 : 6'd36;
      default: offset = outer_pass ? 6'd45 : 6'd43;
    endcase
    return offset;
  endfunction

  // commands and passes
  assign beats_done = beat == pass_beats;
  assign command_flush = command_start;

  // pass order
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (command_start) begin
          case (command_op)
            OP_LOAD: state_next = LOAD;
            OP_STORE: state_next = STORE;
            OP_SOLVE: state_next = (config_iterations != 16'd0) ? INNER_START : IDLE;
            OP_RESUME: state_next = IDLE;
            default: state_next = IDLE;
          endcase
        end
      end
      LOAD: begin
        if (count == 11'd1024 && write_pending == 5'd0) begin
          state_next = IDLE;
        end
      end
      STORE: begin
        if (count == 11'd1024) begin
          state_next = IDLE;
        end
      end
      INNER_START: state_next = INNER;
      INNER: begin
        if (beats_done) begin
          state_next = INNER_WRITES;
        end
      end
      INNER_WRITES: begin
        if (count == 11'd1024 && !write_pending[T] && halo_done) begin
          state_next = OUTER_START;
        end
      end
      OUTER_START: state_next = OUTER;
      OUTER: begin
        if (beats_done) begin
          state_next = OUTER_WAIT;
        end
      end
      OUTER_WAIT: begin
        if (count == 11'd1024 && !write_pending[Q] && scalar_seen && halo_done) begin
          state_next = UPDATE;
        end
      end
      UPDATE: begin
        if (vector_index == 11'd1024) begin
          state_next = UPDATE_WAIT;
        end
      end
      UPDATE_WAIT: begin
        if (count == 11'd1024 && write_pending[R:X] == 2'b00 && scalar_seen) begin
          state_next = DIRECTION;
        end
      end
      DIRECTION: begin
        if (vector_index == 11'd1024) begin
          state_next = DIRECTION_WAIT;
        end
      end
      DIRECTION_WAIT: begin
        if (count == 11'd1024 && !write_pending[P]) begin
          state_next = last_iteration ? IDLE : INNER_START;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  // the controls that fan out widely are registered from the next state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      hop_pass <= 1'b0;
      halo_active <= 1'b0;
      gather_start <= 1'b0;
      field_words <= 1'b0;
      load_enable <= 1'b0;
      store_active <= 1'b0;
      link_accept <= 1'b0;
      vector_write_direction <= 1'b0;
    end else begin
      state <= state_next;
      hop_pass <= state_next == INNER || state_next == OUTER;
      halo_active <= state_next == INNER || state_next == OUTER || (halo_active && !halo_done && !gather_start);
      gather_start <= state_next == INNER_START || state_next == OUTER_START;
      field_words <= state_next == LOAD || state_next == STORE;
      load_enable <= state_next == LOAD;
      store_active <= state_next == STORE;
      link_accept <= state_next >= INNER_START;
      vector_write_direction <= state_next == DIRECTION || state_next == DIRECTION_WAIT;
    end
  end

  // the last iteration is known long before the direction pass ends
  always_ff @(posedge clk) begin
    last_iteration <= iteration + 16'd1 == config_iterations;
  end

  // counts of each phase
  always_ff @(posedge clk) begin
    if (rst) begin
      field <= '0;
      drain <= 1'b1;
      iteration <= '0;
      iterations_done <= '0;
      scalar_seen <= 1'b0;
      count <= '0;
    end else begin
      if (unit_scalar_received) begin
        scalar_seen <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (command_start) begin
            drain <= 1'b0;
            field <= command_field;
            count <= '0;
            if (command_op == OP_SOLVE) begin
              iterations_done <= '0;
              iteration <= '0;
            end
          end
        end
        LOAD: count <= count + 11'(load_write_valid);
        STORE: count <= count + 11'(halo_word_sent);
        INNER_START: count <= '0;
        INNER: count <= count + 11'(result_write_valid);
        INNER_WRITES: count <= count + 11'(result_write_valid);
        OUTER_START: begin
          count <= '0;
          scalar_seen <= 1'b0;
        end
        OUTER, OUTER_WAIT: begin
          count <= count + 11'(result_write_valid);
          if (state_next == UPDATE) begin
            count <= '0;
            scalar_seen <= 1'b0;
          end
        end
        UPDATE: count <= count + 11'(unit_result_valid);
        UPDATE_WAIT: begin
          count <= count + 11'(unit_result_valid);
          if (state_next == DIRECTION) begin
            count <= '0;
          end
        end
        DIRECTION: count <= count + 11'(unit_result_valid);
        DIRECTION_WAIT: begin
          count <= count + 11'(unit_result_valid);
          if (state_next != DIRECTION_WAIT) begin
            iteration <= iteration + 16'd1;
            iterations_done <= iterations_done + 16'd1;
          end
        end
        default: count <= count;
      endcase
    end
  end

  assign core_busy = state != IDLE;
  assign core_drain = drain;
  assign halo_accept = state == LOAD || state == INNER_START || state == INNER || state == INNER_WRITES
                       || state == OUTER_START || (state == OUTER && !beats_done);
  assign load_field = field;
  assign pass_start = gather_start;
  assign gather_enable = hop_pass;
  assign array_enable = hop_pass && !beats_done;

  // array beat and each tile's place in its site order
  assign last_hop = pass_outer ? 5'd16 : 5'd15;
  assign hop_start = active & {column[7] == 2'd0, column[6] == 2'd0, column[5] == 2'd0, column[4] == 2'd0,
                               column[3] == 2'd0, column[2] == 2'd0, column[1] == 2'd0, column[0] == 2'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_outer <= 1'b0;
      pass_beats <= '0;
      beat <= '0;
      active <= '0;
      finished <= '1;
    end else if (gather_start) begin
      pass_outer <= state == OUTER_START;
      pass_beats <= (state == OUTER_START) ? 13'd6573 : 13'd6187;
      beat <= '0;
      active <= 8'b0000_0001;
      finished <= '0;
    end else if (advance) begin
      beat <= beat + 13'd1;
      for (int k = 0; k < 8; k++) begin
        if (active[k] && column[k] == 2'd2 && hop[k] == last_hop && site[k] == 7'd127) begin
          active[k] <= 1'b0;
          finished[k] <= 1'b1;
        end
        if (!active[k] && !finished[k] && beat + 13'd1 == 13'(tile_offset(pass_outer, k))) begin
          active[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_start) begin
      column <= '0;
      hop <= '0;
      site <= '0;
    end else if (advance) begin
      for (int k = 0; k < 8; k++) begin
        if (active[k]) begin
          if (column[k] == 2'd2) begin
            column[k] <= 2'd0;
            if (hop[k] == last_hop) begin
              hop[k] <= '0;
              site[k] <= site[k] + 7'd1;
            end else begin
              hop[k] <= hop[k] + 5'd1;
            end
          end else begin
            column[k] <= column[k] + 2'd1;
          end
        end
      end
    end
  end

  // beat controls, at the tile pins in the cycle after the advance
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
      issue_column <= '0;
      issue_hop_first <= '0;
      issue_site_first <= '0;
      issue_site_last <= '0;
      issue_conjugate <= '0;
      issue_negate <= '0;
      issue_mass <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        logic mass_hop;
        mass_hop = pass_outer && hop[k] == 5'd16;
        issue_valid[k] <= advance && active[k];
        if (advance) begin
          issue_column[k] <= column[k];
          issue_hop_first[k] <= column[k] == 2'd0;
          issue_site_first[k] <= column[k] == 2'd0 && hop[k] == 5'd0;
          issue_site_last[k] <= column[k] == 2'd2 && hop[k] == last_hop;
          issue_mass[k] <= mass_hop;
          issue_conjugate[k] <= hop[k][0] && !mass_hop;
          issue_negate[k] <= pass_outer ? (!hop[k][0] && !mass_hop) : hop[k][0];
        end
      end
    end
  end

  // neighbor requests for the gather
  hisq_request_enumerator #(
    .BEATS (1)
  ) u_gather_requests (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (gather_start),
    .outer           (state == OUTER_START),
    .take            (request_take && hop_pass),
    .request_valid   (gather_request_valid),
    .request_tile    (request_tile),
    .request_bank    (request_bank),
    .request_address (request_address),
    .request_offnode (request_offnode),
    .request_mass    (request_mass),
    .request_face    (request_face),
    .request_count   (gather_request_count),
    .request_offnode_count ()
  );

  assign request_valid = hop_pass ? gather_request_valid : 3'd0;
  assign request_count = hop_pass ? gather_request_count : 3'd0;

  // off-node requests for halo_out, two beats a step so that halo_out can run ahead
  hisq_request_enumerator #(
    .BEATS (2)
  ) u_halo_requests (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (gather_start),
    .outer           (state == OUTER_START),
    .take            (halo_request_take && halo_active),
    .request_valid   (halo_candidate),
    .request_tile    (halo_candidate_tile),
    .request_bank    (halo_candidate_bank),
    .request_address (halo_candidate_address),
    .request_offnode (halo_candidate_offnode),
    .request_mass    (halo_candidate_mass),
    .request_face    (halo_candidate_face),
    .request_count   (),
    .request_offnode_count (halo_candidate_count)
  );


  // field store: one request a cycle in word order
  assign store_request = store_active && !store_index[10];

  always_comb begin
    halo_request_valid = '0;
    halo_request_bank = halo_candidate_bank;
    halo_request_address = halo_candidate_address;
    halo_request_face = halo_candidate_face;
    halo_request_count = halo_candidate_count;
    if (store_active) begin
      halo_request_valid[0] = store_request;
      halo_request_count = {2'd0, store_request};
      halo_request_bank[0] = store_index[1:0] + store_index[3:2] + store_index[6:5] + store_index[9:8];
      halo_request_address[0] = {store_index[9:8], store_index[7:5], store_index[4:2]};
      halo_request_face[0] = 3'd0;
    end else begin
      halo_request_valid = halo_candidate & halo_candidate_offnode;
    end
  end

  assign halo_start = gather_start || (state == IDLE && command_start && command_op == OP_STORE);
  assign halo_enable = halo_active || store_active;

  // Every off-node word of a hop pass leaves before the next pass restarts halo_out, since the
  // neighbor across the face waits for it. Under backpressure on halo_out the array can finish
  // first, when the neighbors run ahead, and the sequencer then waits for the last words.
  always_ff @(posedge clk) begin
    if (rst || gather_start) begin
      halo_sent <= '0;
    end else if (halo_active && halo_word_sent) begin
      halo_sent <= halo_sent + 13'd1;
    end
  end

  assign halo_done = halo_sent == HALO_WORDS;
  assign halo_field = field;

  always_ff @(posedge clk) begin
    if (rst || command_start) begin
      store_index <= '0;
    end else if (halo_request_take && store_request) begin
      store_index <= store_index + 11'd1;
    end
  end

  // vector passes: the operands of one site are read in the first cycle of its slot
  always_ff @(posedge clk) begin
    if (rst || state == OUTER_WAIT || state == UPDATE_WAIT) begin
      slot_phase <= '0;
      vector_index <= '0;
    end else if (state == UPDATE || state == DIRECTION) begin
      if (slot_phase == ((state == UPDATE) ? 3'(UPDATE_SLOT - 1) : 3'(DIRECTION_SLOT - 1))) begin
        slot_phase <= '0;
      end else begin
        slot_phase <= slot_phase + 3'd1;
      end
      if (vector_reading) begin
        vector_index <= vector_index + 11'd1;
      end
    end
  end

  assign vector_reading = (state == UPDATE || state == DIRECTION) && slot_phase == 3'd0 && !vector_index[10];
  assign vector_read_valid = vector_reading;
  assign vector_read_fields = (state == UPDATE) ? 4'b1111 : 4'b0110;
  assign vector_read_index = vector_index[9:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_late <= 1'b0;
      unit_operand_valid <= 1'b0;
    end else begin
      operand_late <= vector_reading;
      unit_operand_valid <= operand_late;
    end
  end

  always_ff @(posedge clk) begin
    operand_index_late <= vector_index[9:0];
    unit_operand_index <= operand_index_late;
  end

  // the vector unit clears its dot sum at the start of each pass that uses it
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_pass_start <= 1'b0;
      unit_pass_kind <= '0;
    end else begin
      unit_pass_start <= (state == OUTER_START) || (state != UPDATE && state_next == UPDATE)
                         || (state != DIRECTION && state_next == DIRECTION);
      if (state == OUTER_START) begin
        unit_pass_kind <= 2'd1;
      end else if (state_next == UPDATE) begin
        unit_pass_kind <= 2'd2;
      end else if (state_next == DIRECTION) begin
        unit_pass_kind <= 2'd3;
      end
    end
  end

endmodule
