module hisq_feeder (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 link_valid,
  input  logic [767:0]         link_data,
  output logic                 link_ready,

  input  logic                 halo_in_valid,
  input  logic [127:0]         halo_in_data,
  output logic                 halo_in_ready,
  output logic                 halo_out_valid,
  output logic [127:0]         halo_out_data,
  input  logic                 halo_out_ready,

  output logic [7:0]           beat_valid,
  output logic [7:0][95:0]     beat_link,
  output logic [7:0][31:0]     beat_vector,
  output logic [7:0][8:0]      beat_exponent,
  output logic [7:0]           beat_hop_first,
  output logic [7:0]           beat_site_first,
  output logic [7:0]           beat_site_last,
  output logic [7:0]           beat_conjugate,
  output logic [7:0]           beat_negate,

  input  logic                 command_flush,
  input  logic                 drain,
  input  logic                 link_accept,
  input  logic                 halo_accept,
  input  logic                 field_words,
  input  logic [23:0]          mass,

  input  logic                 pass_start,
  input  logic                 pass_outer,
  input  logic                 gather_enable,
  input  logic                 array_enable,
  input  logic [7:0]           hop_start,
  output logic                 advance,

  input  logic [7:0]           issue_valid,
  input  logic [7:0][1:0]      issue_column,
  input  logic [7:0]           issue_hop_first,
  input  logic [7:0]           issue_site_first,
  input  logic [7:0]           issue_site_last,
  input  logic [7:0]           issue_conjugate,
  input  logic [7:0]           issue_negate,
  input  logic [7:0]           issue_mass,

  input  logic [2:0]           request_valid,
  input  logic [2:0][2:0]      request_tile,
  input  logic [2:0][1:0]      request_bank,
  input  logic [2:0][7:0]      request_address,
  input  logic [2:0]           request_offnode,
  input  logic [2:0]           request_mass,
  input  logic [2:0][2:0]      request_face,
  input  logic [2:0]           request_count,
  output logic                 request_take,

  input  logic                 halo_start,
  input  logic                 halo_enable,
  input  logic [2:0]           halo_field,
  input  logic [5:0]           halo_request_valid,
  input  logic [5:0][1:0]      halo_request_bank,
  input  logic [5:0][7:0]      halo_request_address,
  input  logic [5:0][2:0]      halo_request_face,
  input  logic [2:0]           halo_request_count,
  output logic                 halo_request_take,
  output logic                 halo_word_sent,

  input  logic                 load_enable,
  input  logic [2:0]           load_field,
  output logic                 load_write_valid,
  output logic [2:0]           load_write_field,
  output logic [9:0]           load_write_index,
  output logic [103:0]         load_write_data,

  output logic [7:0]           gather_read,
  output logic [7:0][7:0]      gather_address,
  output logic                 halo_read_valid,
  output logic [4:0]           halo_read_fields,
  output logic [1:0]           halo_read_bank,
  output logic [7:0]           halo_read_address,
  input  logic                 halo_return_valid,
  input  logic [103:0]         halo_return_data,
  input  logic [3:0][103:0]    p_read_data,
  input  logic [3:0][103:0]    t_read_data,

  output logic                 mass_p_valid,
  output logic [103:0]         mass_p_word,
  output logic                 tag_error
);

  localparam logic [2:0] FIELD_P = 3'd2;
  localparam logic [2:0] FIELD_T = 3'd4;

  // link words
  logic               link_nonempty;
  logic [767:0]       link_head;
  logic               slot_valid;
  logic               slot_load;
  logic               issued;
  logic               link_ok;

  // tiles' places
  logic [7:0][1:0]    used;
  logic [7:0][1:0]    present;
  logic [7:0]         served_tile;
  logic [7:0]         served_late;
  logic [7:0]         served_later;
  logic [7:0]         freed;
  logic [7:0]         place_free;
  logic               words_ready;

  // halo streams
  logic [1:0]         halo_available;
  logic [1:0]         halo_taken;
  logic [1:0]         halo_pop;
  logic [103:0]       head_word;
  logic [2:0]         head_face;
  logic               head_bad;
  logic [103:0]       next_word;
  logic [2:0]         next_face;
  logic               next_bad;

  // lanes
  logic [3:0]         lane_valid;
  logic [3:0][2:0]    lane_tile;
  logic [3:0][9:0]    lane_source;
  logic [3:0]         lane_mass;
  logic [3:0][2:0]    lane_face;
  logic [3:0]         word_valid;
  logic [3:0][2:0]    word_tile;
  logic [3:0]         word_mass;
  logic [3:0][103:0]  word_data;
  logic [3:0]         word_clock;
  logic [3:0][103:0]  word_next;
  logic [3:0][103:0]  field_read;
  logic [103:0]       mass_read;
  logic [3:0]         mass_lane;
  logic               lane_tag_error;
  logic [3:0]         tile_word_valid;
  logic [3:0][2:0]    tile_word_tile;
  logic [3:0][104:0]  tile_word_data;
  logic [3:0][104:0]  tile_word_next;
  logic [3:0]         tile_word_clock;

  // loads
  logic               load_pop;
  logic               load_late;
  logic [10:0]        load_count;
  logic               load_tag_error;

  hisq_link_buffer u_link_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_ready (link_ready),
    .accept     (link_accept),
    .drain      (drain),
    .flush      (command_flush),
    .pop        (slot_load),
    .nonempty   (link_nonempty),
    .head       (link_head)
  );

  // slot registers hold the word of the next beat; a beat decided in one cycle is at the tile pins in the next
  assign slot_load = link_nonempty && (!slot_valid || issued);
  assign link_ok = (slot_valid && !issued) || link_nonempty;

  always_ff @(posedge clk) begin
    if (rst || command_flush) begin
      slot_valid <= 1'b0;
      issued <= 1'b0;
    end else begin
      slot_valid <= slot_load || (slot_valid && !issued);
      issued <= advance;
    end
  end

  // array advance
  always_comb begin
    words_ready = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (hop_start[k] && present[k] == 2'd0) begin
        words_ready = 1'b0;
      end
    end
  end

  assign advance = array_enable && link_ok && words_ready;

  // places: taken when a request is served, given back when its hop starts
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      freed[k] = advance && hop_start[k];
      place_free[k] = used[k] != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      used <= '0;
      present <= '0;
      served_late <= '0;
      served_later <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        used[k] <= used[k] + 2'(served_tile[k]) - 2'(freed[k]);
        present[k] <= present[k] + 2'(served_later[k]) - 2'(freed[k]);
      end
      served_late <= served_tile;
      served_later <= served_late;
    end
  end

  hisq_gather u_gather (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .flush           (pass_start),
    .request_valid   (request_valid),
    .request_tile    (request_tile),
    .request_bank    (request_bank),
    .request_address (request_address),
    .request_offnode (request_offnode),
    .request_mass    (request_mass),
    .request_face    (request_face),
    .request_count   (request_count),
    .request_take    (request_take),
    .enable          (gather_enable),
    .place_free      (place_free),
    .hop_start       (hop_start),
    .advance         (advance),
    .halo_available  (halo_available),
    .halo_read       (halo_read_valid && !field_words),
    .halo_bank       (halo_read_bank),
    .read_key        (gather_read),
    .read_address    (gather_address),
    .served_tile     (served_tile),
    .halo_taken      (halo_taken),
    .lane_valid      (lane_valid),
    .lane_tile       (lane_tile),
    .lane_source     (lane_source),
    .lane_mass       (lane_mass),
    .lane_face       (lane_face)
  );

  assign halo_pop = load_enable ? 2'(load_pop) : halo_taken;

  hisq_halo_in u_halo_in (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .halo_in_valid (halo_in_valid),
    .halo_in_data  (halo_in_data),
    .halo_in_ready (halo_in_ready),
    .accept        (halo_accept),
    .drain         (drain),
    .flush         (command_flush),
    .field_words   (field_words),
    .available     (halo_available),
    .pop           (halo_pop),
    .head_word     (head_word),
    .head_face     (head_face),
    .head_bad      (head_bad),
    .next_word     (next_word),
    .next_face     (next_face),
    .next_bad      (next_bad)
  );

  hisq_halo_out u_halo_out (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .halo_out_valid  (halo_out_valid),
    .halo_out_data   (halo_out_data),
    .halo_out_ready  (halo_out_ready),
    .start           (halo_start),
    .enable          (halo_enable),
    .field_words     (field_words),
    .request_valid   (halo_request_valid),
    .request_bank    (halo_request_bank),
    .request_address (halo_request_address),
    .request_face    (halo_request_face),
    .request_count   (halo_request_count),
    .request_take    (halo_request_take),
    .taken           (halo_taken),
    .read_valid      (halo_read_valid),
    .read_bank       (halo_read_bank),
    .read_address    (halo_read_address),
    .return_valid    (halo_return_valid),
    .return_data     (halo_return_data),
    .word_sent       (halo_word_sent)
  );

  // the field of halo_out reads changes only between passes and commands, so it is kept one-hot in a register
  always_ff @(posedge clk) begin
    if (rst) begin
      halo_read_fields <= '0;
    end else begin
      halo_read_fields <= 5'b00001 << (field_words ? halo_field : (pass_outer ? FIELD_T : FIELD_P));
    end
  end

  // lane registers on the logic strip, a cycle after the read; the outer pass serves at most one mass
  // hop a cycle, so its p word comes through one shared selection
  always_comb begin
    mass_read = '0;
    for (int b = 0; b < 4; b++) begin
      field_read[b] = pass_outer ? t_read_data[b] : p_read_data[b];
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_source[lane][4 + b]) begin
          mass_read = mass_read | p_read_data[b];
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      word_next[lane] = '0;
      for (int b = 0; b < 4; b++) begin
        if (lane_source[lane][b]) begin
          word_next[lane] = word_next[lane] | field_read[b];
        end
      end
      if (|lane_source[lane][7:4]) begin
        word_next[lane] = word_next[lane] | mass_read;
      end
      if (lane_source[lane][8]) begin
        word_next[lane] = word_next[lane] | head_word;
      end
      if (lane_source[lane][9]) begin
        word_next[lane] = word_next[lane] | next_word;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (lane_valid[lane]),
      .test_enable (scan_en),
      .gated_clock (word_clock[lane])
    );

    logic [103:0] data;
    logic [2:0]   tile;
    logic         mass_hop;

    always_ff @(posedge word_clock[lane]) begin
      data <= word_next[lane];
      tile <= lane_tile[lane];
      mass_hop <= lane_mass[lane];
    end

    assign word_data[lane] = data;
    assign word_tile[lane] = tile;
    assign word_mass[lane] = mass_hop;

    clock_gate u_tile_word_gate (
      .clk         (clk),
      .enable      (word_valid[lane]),
      .test_enable (scan_en),
      .gated_clock (tile_word_clock[lane])
    );

    logic [104:0] tile_data;
    logic [2:0]   tile_index;

    always_ff @(posedge tile_word_clock[lane]) begin
      tile_data <= tile_word_next[lane];
      tile_index <= word_tile[lane];
    end

    assign tile_word_data[lane] = tile_data;
    assign tile_word_tile[lane] = tile_index;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      word_valid <= '0;
      tile_word_valid <= '0;
    end else begin
      word_valid <= lane_valid;
      tile_word_valid <= word_valid;
    end
  end

  // tag check of the halo words taken, against the face of the request
  always_comb begin
    lane_tag_error = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && lane_source[lane][8] && (head_bad || head_face != lane_face[lane])) begin
        lane_tag_error = 1'b1;
      end
      if (lane_valid[lane] && lane_source[lane][9] && (next_bad || next_face != lane_face[lane])) begin
        lane_tag_error = 1'b1;
      end
    end
  end

  // operand exponent of each word: zero words and a zero mass enter at -256, the mass hop adds E
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic               zero;
      logic signed [8:0]  exponent;
      zero = word_data[lane][95:0] == 96'd0;
      exponent = {word_data[lane][103], word_data[lane][103:96]};
      if (word_mass[lane]) begin
        zero = zero || mass[15:0] == 16'd0;
        exponent = exponent + {mass[23], mass[23:16]};
      end
      tile_word_next[lane] = {zero ? -9'sd256 : exponent, word_data[lane][95:0]};
    end
  end

  // the p word of each mass hop also goes to the vector unit's p FIFO
  always_comb begin
    mass_p_valid = 1'b0;
    mass_p_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (word_valid[lane] && word_mass[lane]) begin
        mass_p_valid = 1'b1;
        mass_p_word = mass_p_word | word_data[lane];
      end
    end
  end

  // hop register, neighbor buffer and slot register of each tile
  for (genvar k = 0; k < 8; k++) begin : g_tile
    hisq_tile_feed #(
      .TILE (3'(k))
    ) u_tile_feed (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .flush            (pass_start),
      .slot_load        (slot_load),
      .slot_data        (link_head[96*k +: 96]),
      .word_valid       (tile_word_valid),
      .word_tile        (tile_word_tile),
      .word_data        (tile_word_data),
      .issue_valid      (issue_valid[k]),
      .issue_column     (issue_column[k]),
      .issue_hop_first  (issue_hop_first[k]),
      .issue_site_first (issue_site_first[k]),
      .issue_site_last  (issue_site_last[k]),
      .issue_conjugate  (issue_conjugate[k]),
      .issue_negate     (issue_negate[k]),
      .issue_mass       (issue_mass[k]),
      .mass_mantissa    (mass[15:0]),
      .beat_valid       (beat_valid[k]),
      .beat_link        (beat_link[k]),
      .beat_vector      (beat_vector[k]),
      .beat_exponent    (beat_exponent[k]),
      .beat_hop_first   (beat_hop_first[k]),
      .beat_site_first  (beat_site_first[k]),
      .beat_site_last   (beat_site_last[k]),
      .beat_conjugate   (beat_conjugate[k]),
      .beat_negate      (beat_negate[k])
    );
  end

  // field load: words leave the FIFO in order and are written one a cycle
  assign load_pop = load_enable && halo_available != 2'd0 && !load_count[10];

  always_ff @(posedge clk) begin
    if (rst || command_flush) begin
      load_late <= 1'b0;
      load_count <= '0;
    end else begin
      load_late <= load_pop;
      load_count <= load_count + 11'(load_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (load_pop) begin
      load_write_index <= load_count[9:0];
    end
  end

  assign load_write_valid = load_late;
  assign load_write_field = load_field;
  assign load_write_data = head_word;
  assign load_tag_error = load_late && (head_bad || head_face != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= lane_tag_error || load_tag_error;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      mass_lane[lane] = lane_valid[lane] && |lane_source[lane][7:4];
    end
  end

  // armed once the reset pin has released: from a random start the state is random until reset acts
  one_mass_hop : assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) (mass_lane & (mass_lane - 4'd1)) == 4'd0);

  for (genvar k = 0; k < 8; k++) begin : g_places
    two_places : assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) used[k] <= 2'd2 && present[k] <= used[k]);
  end

endmodule
