module hisq_tile_feed #(
  parameter logic [2:0] TILE = 3'd0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 flush,

  input  logic                 slot_load,
  input  logic [95:0]          slot_data,

  input  logic [3:0]           word_valid,
  input  logic [3:0][2:0]      word_tile,
  input  logic [3:0][104:0]    word_data,

  input  logic                 issue_valid,
  input  logic [1:0]           issue_column,
  input  logic                 issue_hop_first,
  input  logic                 issue_site_first,
  input  logic                 issue_site_last,
  input  logic                 issue_conjugate,
  input  logic                 issue_negate,
  input  logic                 issue_mass,
  input  logic [15:0]          mass_mantissa,

  output logic                 beat_valid,
  output logic [95:0]          beat_link,
  output logic [31:0]          beat_vector,
  output logic [8:0]           beat_exponent,
  output logic                 beat_hop_first,
  output logic                 beat_site_first,
  output logic                 beat_site_last,
  output logic                 beat_conjugate,
  output logic                 beat_negate
);

  logic          slot_clock;
  logic [95:0]   slot;
  logic [3:0]    match;
  logic          write;
  logic [104:0]  write_data;
  logic [2:0][104:0] entry;
  logic [2:0]    entry_clock;
  logic [1:0]    write_place;
  logic [1:0]    current;
  logic [104:0]  hop_word;
  logic [95:0]   mass_column;

  // slot register beside the tile
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot <= slot_data;
  end

  // hop register and neighbor buffer: three places used in turn
  always_comb begin
    write_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      match[lane] = word_valid[lane] && word_tile[lane] == TILE;
      if (match[lane]) begin
        write_data = write_data | word_data[lane];
      end
    end
  end

  assign write = |match;

  for (genvar e = 0; e < 3; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_place == 2'(e)),
      .test_enable (scan_en),
      .gated_clock (entry_clock[e])
    );

    logic [104:0] place;

    always_ff @(posedge entry_clock[e]) begin
      place <= write_data;
    end

    assign entry[e] = place;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_place <= '0;
      current <= '0;
    end else begin
      if (write) begin
        write_place <= (write_place == 2'd2) ? 2'd0 : write_place + 2'd1;
      end
      if (issue_valid && issue_column == 2'd2) begin
        current <= (current == 2'd2) ? 2'd0 : current + 2'd1;
      end
    end
  end

  // beat at the tile pins
  always_comb begin
    case (current)
      2'd1: hop_word = entry[1];
      2'd2: hop_word = entry[2];
      default: hop_word = entry[0];
    endcase
    case (issue_column)
      2'd1: beat_vector = hop_word[63:32];
      2'd2: beat_vector = hop_word[95:64];
      default: beat_vector = hop_word[31:0];
    endcase
  end

  assign mass_column = {80'd0, mass_mantissa} << (32 * issue_column);

  assign beat_valid = issue_valid;
  assign beat_link = issue_mass ? mass_column : slot;
  assign beat_exponent = hop_word[104:96];
  assign beat_hop_first = issue_hop_first;
  assign beat_site_first = issue_site_first;
  assign beat_site_last = issue_site_last;
  assign beat_conjugate = issue_conjugate;
  assign beat_negate = issue_negate;

endmodule
