module hisq_request_enumerator #(
  parameter int BEATS = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic                      outer,
  input  logic                      take,
  output logic [3*BEATS-1:0]        request_valid,
  output logic [3*BEATS-1:0][2:0]   request_tile,
  output logic [3*BEATS-1:0][1:0]   request_bank,
  output logic [3*BEATS-1:0][7:0]   request_address,
  output logic [3*BEATS-1:0]        request_offnode,
  output logic [3*BEATS-1:0]        request_mass,
  output logic [3*BEATS-1:0][2:0]   request_face,
  output logic [2:0]                request_count,
  output logic [2:0]                request_offnode_count
);

  localparam int SLOTS = 3 * BEATS;

  logic                   pass_outer;
  logic [12:0]            beat;
  logic [1:0]             residue;
  logic [2:0]             residue_sum;
  logic [1:0]             next_residue;
  logic [7:0][4:0]        hop;
  logic [7:0][6:0]        site;
  logic [7:0]             live;
  logic [7:0]             finished;
  logic                   done;
  logic                   step;
  logic                   batch_clock;
  logic [7:0]             emit;
  logic [SLOTS-1:0][14:0] slot_request;
  logic [SLOTS-1:0][2:0]  slot_tile;
  logic [SLOTS-1:0]       batch_valid;
  logic [2:0]             batch_count;
  logic [2:0]             batch_offnode_count;
  logic [SLOTS-1:0][2:0]  batch_tile;
  logic [SLOTS-1:0][1:0]  batch_bank;
  logic [SLOTS-1:0][7:0]  batch_address;
  logic [SLOTS-1:0]       batch_offnode;
  logic [SLOTS-1:0]       batch_mass;
  logic [SLOTS-1:0][2:0]  batch_face;

  function automatic logic [5:0] tile_offset(input logic outer_pass, input logic [2:0] tile);
    logic [5:0] offset;
    case (tile)
      3'd0:    offset = 6'd0;
      3'd1:    offset = 6'd7;
      3'd2:    offset = 6'd14;
      3'd3:    offset = outer_pass ? 6'd19 : 6'd18;
      3'd4:    offset = 6'd25;
      3'd5:    offset = 6'd32;
      3'd6:    offset = outer_pass ? 6'd38 : 6'd36;
      default: offset = outer_pass ? 6'd45 : 6'd43;
    endcase
    return offset;
  endfunction

  // tiles whose hops start on beats of one residue, in tile order
  function automatic logic [3:0] group_tile(input logic outer_pass, input logic [1:0] group, input int slot);
    logic [3:0] entry;
    entry = 4'd0;
    case ({outer_pass, group})
      3'b000:  entry = (slot == 0) ? 4'b1000 : (slot == 1) ? 4'b1011 : 4'b1110;
      3'b001:  entry = (slot == 0) ? 4'b1001 : (slot == 1) ? 4'b1100 : 4'b1111;
      3'b010:  entry = (slot == 0) ? 4'b1010 : (slot == 1) ? 4'b1101 : 4'b0000;
      3'b100:  entry = (slot == 0) ? 4'b1000 : (slot == 1) ? 4'b1111 : 4'b0000;
      3'b101:  entry = (slot == 0) ? 4'b1001 : (slot == 1) ? 4'b1011 : 4'b1100;
      3'b110:  entry = (slot == 0) ? 4'b1010 : (slot == 1) ? 4'b1101 : 4'b1110;
      default: entry = 4'b0000;
    endcase
    return entry;
  endfunction

  // coordinate after a hop of 1 or 3 along an axis of extent 8 or 4
  function automatic logic [3:0] moved_coordinate(input logic [2:0] value, input logic backward,
                                                  input logic far, input logic short_axis);
    logic [4:0] moved;
    logic       outside;
    logic [2:0] wrapped;
    moved = {2'b00, value} + (backward ? (far ? 5'b11101 : 5'b11111) : (far ? 5'd3 : 5'd1));
    outside = moved[4] || moved[3] || (short_axis && moved[2]);
    wrapped = short_axis ? {1'b0, moved[1:0]} : moved[2:0];
    return {outside, wrapped};
  endfunction

  // a batch waits in the output register until the consumer takes it
  assign step = !done && (request_valid == '0 || take);
  assign residue_sum = {1'b0, residue} + 3'(BEATS % 3);
  assign next_residue = (residue_sum >= 3'd3) ? 2'(residue_sum - 3'd3) : residue_sum[1:0];
  assign done = &finished;

  // request of a tile at hop h of site n: face, mass, offnode, address, bank
  function automatic logic [14:0] request_of(input logic [2:0] tile, input logic [4:0] h, input logic [6:0] n,
                                             input logic outer_pass);
    logic [2:0] x;
    logic [2:0] y;
    logic [2:0] z;
    logic [1:0] t;
    logic [3:0] moved;
    logic       off;
    logic       mass;
    logic [1:0] bank;
    y = {n[1:0], tile[2]};
    z = n[4:2];
    t = n[6:5];
    x = {tile[1:0], y[0] ^ z[0] ^ t[0] ^ !outer_pass};
    mass = outer_pass && h == 5'd16;
    off = 1'b0;
    moved = '0;
    if (!mass) begin
      case (h[2:1])
        2'd0: begin
          moved = moved_coordinate(x, h[0], h[3], 1'b0);
          x = moved[2:0];
        end
        2'd1: begin
          moved = moved_coordinate(y, h[0], h[3], 1'b0);
          y = moved[2:0];
        end
        2'd2: begin
          moved = moved_coordinate(z, h[0], h[3], 1'b0);
          z = moved[2:0];
        end
        default: begin
          moved = moved_coordinate({1'b0, t}, h[0], h[3], 1'b1);
          t = moved[1:0];
        end
      endcase
      off = moved[3];
    end
    bank = x[2:1] + y[1:0] + z[1:0] + t;
    return {mass ? 3'd0 : h[2:0], mass, off, t, z, y, bank};
  endfunction

  // with two beats a step every tile's request is worked out, so that a slot only selects among them;
  // with one beat each slot works out its own
  if (BEATS > 1) begin : g_by_tile
    logic [7:0][14:0] tile_request;

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        tile_request[k] = request_of(3'(k), hop[k], site[k], pass_outer);
      end
      for (int index = 0; index < SLOTS; index++) begin
        slot_request[index] = tile_request[slot_tile[index]];
      end
    end
  end else begin : g_by_slot
    always_comb begin
      for (int index = 0; index < SLOTS; index++) begin
        slot_request[index] = request_of(slot_tile[index], hop[slot_tile[index]], site[slot_tile[index]], pass_outer);
      end
    end
  end

  // tiles with a hop start among the beats of this step
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [5:0] offset;
      logic [1:0] group;
      offset = tile_offset(pass_outer, 3'(k));
      group = 2'(offset % 6'd3);
      emit[k] = 1'b0;
      for (int b = 0; b < BEATS; b++) begin
        logic [1:0] beat_group;
        beat_group = (residue == 2'd2 && b == 1) ? 2'd0 : residue + 2'(b);
        if (beat_group == group && (live[k] || beat + 13'(b) == 13'(offset))) begin
          emit[k] = !done && !finished[k];
        end
      end
    end
  end

  // requests of this step in request order
  always_comb begin
    for (int b = 0; b < BEATS; b++) begin
      for (int s = 0; s < 3; s++) begin
        logic [1:0]  group;
        logic [3:0]  entry;
        int          index;
        index = 3 * b + s;
        group = (residue == 2'd2 && b == 1) ? 2'd0 : residue + 2'(b);
        entry = group_tile(pass_outer, group, s);
        slot_tile[index] = entry[2:0];
        batch_valid[index] = entry[3] && emit[entry[2:0]];
      end
    end
    for (int index = 0; index < SLOTS; index++) begin
      batch_tile[index] = slot_tile[index];
      batch_bank[index] = slot_request[index][1:0];
      batch_address[index] = slot_request[index][9:2];
      batch_offnode[index] = slot_request[index][10];
      batch_mass[index] = slot_request[index][11];
      batch_face[index] = slot_request[index][14:12];
    end
  end

  // the counts of a batch are registered with it, so that its consumer decides early
  always_comb begin
    batch_count = 3'd0;
    batch_offnode_count = 3'd0;
    for (int index = 0; index < SLOTS; index++) begin
      batch_count = batch_count + 3'(batch_valid[index]);
      batch_offnode_count = batch_offnode_count + 3'(batch_valid[index] && batch_offnode[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      request_valid <= '0;
      request_count <= '0;
      request_offnode_count <= '0;
    end else if (step) begin
      request_valid <= batch_valid;
      request_count <= batch_count;
      request_offnode_count <= batch_offnode_count;
    end else if (take) begin
      request_valid <= '0;
      request_count <= '0;
      request_offnode_count <= '0;
    end
  end

  clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clock (batch_clock)
  );

  always_ff @(posedge batch_clock) begin
    request_tile <= batch_tile;
    request_bank <= batch_bank;
    request_address <= batch_address;
    request_offnode <= batch_offnode;
    request_mass <= batch_mass;
    request_face <= batch_face;
  end

  // per-tile position in the site order
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_outer <= 1'b0;
      beat <= '0;
      residue <= '0;
      hop <= '0;
      site <= '0;
      live <= '0;
      finished <= '1;
    end else if (start) begin
      pass_outer <= outer;
      beat <= '0;
      residue <= '0;
      hop <= '0;
      site <= '0;
      live <= '0;
      finished <= '0;
    end else if (step) begin
      beat <= beat + 13'(BEATS);
      residue <= next_residue;
      for (int k = 0; k < 8; k++) begin
        if (emit[k]) begin
          live[k] <= 1'b1;
          if (hop[k] == (pass_outer ? 5'd16 : 5'd15)) begin
            hop[k] <= '0;
            site[k] <= site[k] + 7'd1;
            if (site[k] == 7'd127) begin
              finished[k] <= 1'b1;
              live[k] <= 1'b0;
            end
          end else begin
            hop[k] <= hop[k] + 5'd1;
          end
        end
      end
    end
  end

endmodule
