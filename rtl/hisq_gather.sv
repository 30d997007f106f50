module hisq_gather (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             flush,

  input  logic [2:0]       request_valid,
  input  logic [2:0][2:0]  request_tile,
  input  logic [2:0][1:0]  request_bank,
  input  logic [2:0][7:0]  request_address,
  input  logic [2:0]       request_offnode,
  input  logic [2:0]       request_mass,
  input  logic [2:0][2:0]  request_face,
  input  logic [2:0]       request_count,
  output logic             request_take,

  input  logic             enable,
  input  logic [7:0]       place_free,
  input  logic [7:0]       hop_start,
  input  logic             advance,
  input  logic [1:0]       halo_available,
  input  logic             halo_read,
  input  logic [1:0]       halo_bank,

  output logic [7:0]       read_key,
  output logic [7:0][7:0]  read_address,
  output logic [7:0]       served_tile,
  output logic [1:0]       halo_taken,

  output logic [3:0]       lane_valid,
  output logic [3:0][2:0]  lane_tile,
  output logic [3:0][9:0]  lane_source,
  output logic [3:0]       lane_mass,
  output logic [3:0][2:0]  lane_face
);

  localparam int WINDOW = 8;
  localparam int ROWS = 3;
  localparam int QUEUE = 4 * ROWS;

  // entry: face, mass, offnode, address, bank, tile
  localparam int ENTRY = 18;

  // in the window the tile is kept one-hot, which shortens the place lookups of the decision
  localparam int PLACE = ENTRY + 5;

  logic [WINDOW-1:0][PLACE-1:0] window;
  logic [WINDOW-1:0]            window_valid;
  logic [ROWS-1:0][3:0][ENTRY-1:0] queue;
  logic [3:0]                   queue_head;
  logic [3:0]                   queue_tail;
  logic [3:0]                   queue_count;
  logic [3:0][ENTRY-1:0]        queue_out;
  logic [3:0][ENTRY-1:0]        column_out;
  logic [2:0]                   queue_ready;
  logic [3:0]                   incoming;
  logic [QUEUE-1:0]             queue_write;
  logic [QUEUE-1:0][ENTRY-1:0]  queue_write_data;

  logic [WINDOW-1:0][2:0]       tile;
  logic [WINDOW-1:0][2:0]       key;
  logic [WINDOW-1:0]            offnode;
  logic [WINDOW-1:0][7:0]       address;
  logic [WINDOW-1:0]            busy;
  logic [WINDOW-1:0][1:0]       halo_before;
  logic [WINDOW-1:0]            early_stop;
  logic [WINDOW-1:0]            place_ok;
  logic [WINDOW-1:0]            passable;
  logic [WINDOW-1:0]            servable;
  logic [WINDOW-1:0]            served;
  logic [3:0]                   window_count;
  logic [3:0]                   window_count_next;
  logic [WINDOW-1:0][2:0]       served_before;
  logic [4:0]                   served_count;
  logic [4:0][3:0]              refill_by_count;
  logic [4:0][3:0]              fill_by_count;
  logic [4:0][3:0]              head_by_count;
  logic [4:0][WINDOW-1:0][3:0]  queue_place;
  logic [3:0][PLACE-1:0]        queue_placed;
  logic [WINDOW-1:0][7:0]       tile_hot;
  logic [3:0]                   refill;
  logic [3:0]                   queue_head_next;
  logic [WINDOW-1:0][PLACE-1:0] window_next;
  logic [WINDOW-1:0]            window_valid_next;
  logic [3:0]                   lane_valid_next;
  logic [3:0][2:0]              lane_tile_next;
  logic [3:0][9:0]              lane_source_next;
  logic [3:0]                   lane_mass_next;
  logic [3:0][2:0]              lane_face_next;

  function automatic logic [3:0] wrap_add(input logic [3:0] position, input logic [3:0] amount);
    logic [4:0] sum;
    sum = {1'b0, position} + {1'b0, amount};
    return (sum >= 5'(QUEUE)) ? 4'(sum - 5'(QUEUE)) : sum[3:0];
  endfunction

  // window fields and the conditions that are known at the start of the cycle
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      tile_hot[i] = window[i][7:0];
      tile[i] = {|(tile_hot[i] & 8'hf0), |(tile_hot[i] & 8'hcc), |(tile_hot[i] & 8'haa)};
      key[i] = {window[i][19], window[i][9:8]};
      address[i] = window[i][17:10];
      offnode[i] = window[i][18];
    end
    for (int i = 0; i < WINDOW; i++) begin
      logic       same_tile;
      logic       same_key;
      logic [1:0] halos;
      same_tile = 1'b0;
      same_key = 1'b0;
      halos = 2'd0;
      for (int j = 0; j < i; j++) begin
        if ((tile_hot[j] & tile_hot[i]) != 8'd0) begin
          same_tile = 1'b1;
        end
        if (!offnode[j] && key[j] == key[i]) begin
          same_key = 1'b1;
        end
        if (offnode[j] && halos != 2'd2) begin
          halos = halos + 2'd1;
        end
      end
      halo_before[i] = halos;
      busy[i] = !offnode[i] && (same_key || (halo_read && key[i] == {1'b0, halo_bank}));
      early_stop[i] = !window_valid[i] || same_tile || (offnode[i] && halos >= halo_available);
    end
  end

  // places freed by this cycle's hop starts count for the gather in the same cycle
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      place_ok[i] = |(tile_hot[i] & (place_free | (hop_start & {8{advance}})));
      passable[i] = !early_stop[i] && place_ok[i];
      servable[i] = passable[i] && !busy[i];
    end
  end

  // the scan goes on past a request held only by its bank, and stops at any other failure or at four served
  always_comb begin
    logic run;
    run = enable;
    for (int i = 0; i < WINDOW; i++) begin
      logic [3:0] earlier;
      earlier = 4'd0;
      for (int j = 0; j < i; j++) begin
        earlier = earlier + {3'd0, servable[j]};
      end
      served[i] = run && servable[i] && earlier < 4'd4;
      run = run && passable[i];
    end
  end

  // reads, words for tiles and halo words taken; a key is read only by its first request in the window,
  // because a later one with the same key finds it busy, so the address is known before the decision
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [WINDOW-1:0] match;
      read_address[k] = '0;
      read_key[k] = 1'b0;
      for (int i = 0; i < WINDOW; i++) begin
        match[i] = window_valid[i] && !offnode[i] && key[i] == 3'(k);
      end
      for (int i = 0; i < WINDOW; i++) begin
        logic earlier;
        earlier = 1'b0;
        for (int j = 0; j < i; j++) begin
          earlier = earlier || match[j];
        end
        if (match[i] && !earlier) begin
          read_address[k] = read_address[k] | address[i];
        end
        if (match[i] && served[i]) begin
          read_key[k] = 1'b1;
        end
      end
    end
    served_tile = '0;
    halo_taken = 2'd0;
    for (int i = 0; i < WINDOW; i++) begin
      if (served[i]) begin
        served_tile = served_tile | tile_hot[i];
      end
      if (served[i] && offnode[i]) begin
        halo_taken = halo_taken + 2'd1;
      end
    end
  end

  // lanes in window order
  always_comb begin
    lane_valid_next = '0;
    lane_tile_next = '0;
    lane_source_next = '0;
    lane_mass_next = '0;
    lane_face_next = '0;
    for (int i = 0; i < WINDOW; i++) begin
      logic [2:0] lane;
      lane = 3'd0;
      for (int j = 0; j < i; j++) begin
        lane = lane + {2'd0, served[j]};
      end
      if (served[i] && lane < 3'd4) begin
        lane_valid_next[lane[1:0]] = 1'b1;
        lane_tile_next[lane[1:0]] = lane_tile_next[lane[1:0]] | tile[i];
        lane_mass_next[lane[1:0]] = lane_mass_next[lane[1:0]] | window[i][19];
        lane_face_next[lane[1:0]] = lane_face_next[lane[1:0]] | window[i][22:20];
        if (offnode[i]) begin
          lane_source_next[lane[1:0]][8 + int'(halo_before[i][0])] = 1'b1;
        end else begin
          lane_source_next[lane[1:0]][{1'b0, key[i]}] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    lane_tile <= lane_tile_next;
    lane_source <= lane_source_next;
    lane_mass <= lane_mass_next;
    lane_face <= lane_face_next;
  end

  // request queue in four columns, so that the four entries at the head are one read from each column,
  // turned into order by the head's column
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [3:0] position;
      position = wrap_add(queue_head, 4'((column - int'(queue_head[1:0]) + 4) % 4));
      column_out[column] = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (position[3:2] == 2'(row)) begin
          column_out[column] = queue[row][column];
        end
      end
    end
    for (int port = 0; port < 4; port++) begin
      logic [1:0] column;
      column = queue_head[1:0] + 2'(port);
      queue_out[port] = column_out[column];
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      queue_placed[column] = {queue_out[column][17:3], 8'd1 << queue_out[column][2:0]};
    end
  end

  assign queue_ready = (queue_count >= 4'd4) ? 3'd4 : queue_count[2:0];
  assign incoming = {1'b0, request_count};

  assign request_take = queue_count + incoming <= 4'(QUEUE);

  // a batch is written at the tail, its valid requests closed up
  always_comb begin
    logic [3:0] position;
    position = queue_tail;
    queue_write = '0;
    queue_write_data = '0;
    for (int s = 0; s < 3; s++) begin
      if (request_take && request_valid[s]) begin
        queue_write[position] = 1'b1;
        queue_write_data[position] = {request_face[s], request_mass[s], request_offnode[s],
                                      request_address[s], request_bank[s], request_tile[s]};
        position = wrap_add(position, 4'd1);
      end
    end
  end

  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    logic             queue_clock;
    logic [ENTRY-1:0] stored;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_write[e]),
      .test_enable (scan_en),
      .gated_clock (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      stored <= queue_write_data[e];
    end

    assign queue[e / 4][e % 4] = stored;
  end

  // window refill: the unserved entries close up and the queue fills the places behind them; all that
  // depends on the served count alone is prepared for each count and chosen at the end
  always_comb begin
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < WINDOW; i++) begin
      total = total + {3'd0, served[i]};
      served_before[i] = 3'd0;
      for (int j = 0; j < i; j++) begin
        served_before[i] = served_before[i] + {2'd0, served[j]};
      end
    end
    for (int count = 0; count <= 4; count++) begin
      served_count[count] = total == 4'(count);
    end
  end

  always_comb begin
    for (int count = 0; count <= 4; count++) begin
      logic [3:0] kept;
      logic [3:0] room;
      logic [3:0] taken;
      kept = (window_count >= 4'(count)) ? window_count - 4'(count) : 4'd0;
      room = 4'(WINDOW) - kept;
      taken = (room > {1'b0, queue_ready}) ? {1'b0, queue_ready} : room;
      refill_by_count[count] = taken;
      fill_by_count[count] = kept + taken;
      head_by_count[count] = wrap_add(queue_head, taken);
      for (int p = 0; p < WINDOW; p++) begin
        logic [3:0] from_queue;
        from_queue = 4'(p) - kept;
        for (int column = 0; column < 4; column++) begin
          queue_place[count][p][column] = 4'(p) >= kept && from_queue < taken && from_queue[1:0] == 2'(column);
        end
      end
    end
  end

  always_comb begin
    refill = '0;
    window_count_next = '0;
    queue_head_next = '0;
    for (int count = 0; count <= 4; count++) begin
      if (served_count[count]) begin
        refill = refill | refill_by_count[count];
        window_count_next = window_count_next | fill_by_count[count];
        queue_head_next = queue_head_next | head_by_count[count];
      end
    end
    for (int p = 0; p < WINDOW; p++) begin
      logic [PLACE-1:0] entry;
      entry = '0;
      for (int d = 0; d <= 4; d++) begin
        if (p + d < WINDOW) begin
          if (window_valid[p + d] && !served[p + d] && served_before[p + d] == 3'(d)) begin
            entry = entry | window[p + d];
          end
        end
      end
      for (int column = 0; column < 4; column++) begin
        logic chosen;
        chosen = 1'b0;
        for (int count = 0; count <= 4; count++) begin
          chosen = chosen || (served_count[count] && queue_place[count][p][column]);
        end
        if (chosen) begin
          entry = entry | queue_placed[column];
        end
      end
      window_next[p] = entry;
      window_valid_next[p] = 4'(p) < window_count_next;
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      window_valid <= '0;
      window_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      logic [3:0] pushed;
      pushed = request_take ? incoming : 4'd0;
      window_valid <= window_valid_next;
      window_count <= window_count_next;
      queue_head <= queue_head_next;
      queue_tail <= wrap_add(queue_tail, pushed);
      queue_count <= queue_count + pushed - refill;
    end
  end

endmodule
