module hisq_halo_in #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         halo_in_valid,
  input  logic [127:0] halo_in_data,
  output logic         halo_in_ready,

  input  logic         accept,
  input  logic         drain,
  input  logic         flush,
  input  logic         field_words,

  output logic [1:0]   available,
  input  logic [1:0]   pop,

  output logic [103:0] head_word,
  output logic [2:0]   head_face,
  output logic         head_bad,
  output logic [103:0] next_word,
  output logic [2:0]   next_face,
  output logic         next_bad
);

  function automatic int pointer_bits(input int entries);
    int bits;
    bits = 0;
    while ((1 << bits) < entries) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int HALF = DEPTH / 2;
  localparam int POINTER = pointer_bits(DEPTH);

  // stored entry: tag check, face, site word
  localparam int ENTRY = 108;

  logic                    input_valid;
  logic [127:0]            input_data;
  logic                    input_clock;
  logic [12:0]             expected_index;
  logic                    input_bad;

  logic [POINTER-1:0]      tail;
  logic [POINTER-1:0]      head;
  logic [POINTER-1:0]      read_pointer;
  logic [POINTER:0]        count;
  logic [3:0]              room_without;
  logic [3:0]              room_with;
  logic [3:0][POINTER:0]   count_next;
  logic [3:0][POINTER-1:0] head_next;
  logic                    taken;

  logic [HALF-1:0][ENTRY-1:0] even_entries;
  logic [HALF-1:0][ENTRY-1:0] odd_entries;
  logic [HALF-1:0]         even_clock;
  logic [HALF-1:0]         odd_clock;
  logic [ENTRY-1:0]        even_read;
  logic [ENTRY-1:0]        odd_read;
  logic [ENTRY-1:0]        head_entry;
  logic [ENTRY-1:0]        next_entry;

  // port register
  assign taken = halo_in_valid && halo_in_ready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= taken && accept;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (taken && accept),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= halo_in_data;
  end

  // readiness counts the word taken at the pins in this cycle, so that a word answering a sent request
  // always finds room; the words taken by the gather arrive late in the cycle, so every count is
  // prepared for each of them and the pin only selects between two results
  always_comb begin
    for (int taken_words = 0; taken_words < 4; taken_words++) begin
      logic [POINTER:0] occupancy;
      occupancy = count + {{POINTER{1'b0}}, input_valid} - (POINTER + 1)'(taken_words);
      room_without[taken_words] = occupancy < (POINTER + 1)'(DEPTH);
      room_with[taken_words] = occupancy < (POINTER + 1)'(DEPTH - 1);
      count_next[taken_words] = occupancy;
      head_next[taken_words] = head + POINTER'(taken_words);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      halo_in_ready <= 1'b0;
    end else begin
      halo_in_ready <= drain || (accept && !flush && ((taken && accept) ? room_with[pop] : room_without[pop]));
    end
  end

  // tag check against the order of arrival: field words carry the word index, hop words the request number
  assign input_bad = input_data[127] != field_words || input_data[123:104] != {7'd0, expected_index};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      expected_index <= '0;
    end else if (input_valid) begin
      if (!field_words && expected_index == 13'd5119) begin
        expected_index <= '0;
      end else begin
        expected_index <= expected_index + 13'd1;
      end
    end
  end

  // words alternate between two halves, so the head and the word behind it are read from different halves
  for (genvar e = 0; e < HALF; e++) begin : g_entry
    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (input_valid && tail == POINTER'(2 * e)),
      .test_enable (scan_en),
      .gated_clock (even_clock[e])
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (input_valid && tail == POINTER'(2 * e + 1)),
      .test_enable (scan_en),
      .gated_clock (odd_clock[e])
    );

    logic [ENTRY-1:0] even_entry;
    logic [ENTRY-1:0] odd_entry;

    always_ff @(posedge even_clock[e]) begin
      even_entry <= {input_bad, input_data[126:124], input_data[103:0]};
    end

    always_ff @(posedge odd_clock[e]) begin
      odd_entry <= {input_bad, input_data[126:124], input_data[103:0]};
    end

    assign even_entries[e] = even_entry;
    assign odd_entries[e] = odd_entry;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tail <= '0;
      head <= '0;
      count <= '0;
    end else begin
      tail <= tail + POINTER'(input_valid);
      head <= head_next[pop];
      count <= count_next[pop];
    end
  end

  // the port register counts as arrived: its word is in the FIFO by the time it is read
  always_comb begin
    logic [POINTER:0] present;
    present = count + {{POINTER{1'b0}}, input_valid};
    if (present >= (POINTER + 1)'(2)) begin
      available = 2'd2;
    end else begin
      available = present[1:0];
    end
  end

  // words taken in one cycle are read in the next, before their entries can be written again
  always_ff @(posedge clk) begin
    read_pointer <= head;
  end

  always_comb begin
    logic [POINTER-2:0] even_row;
    logic [POINTER-2:0] odd_row;
    odd_row = read_pointer[POINTER-1:1];
    even_row = read_pointer[0] ? read_pointer[POINTER-1:1] + 1'b1 : read_pointer[POINTER-1:1];
    even_read = even_entries[even_row];
    odd_read = odd_entries[odd_row];
    head_entry = read_pointer[0] ? odd_read : even_read;
    next_entry = read_pointer[0] ? even_read : odd_read;
  end

  assign head_word = head_entry[103:0];
  assign head_face = head_entry[106:104];
  assign head_bad = head_entry[107];
  assign next_word = next_entry[103:0];
  assign next_face = next_entry[106:104];
  assign next_bad = next_entry[107];

  // armed once the reset pin has released: from a random start the state is random until reset acts
  within_depth : assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) count + {{POINTER{1'b0}}, input_valid} <= (POINTER + 1)'(DEPTH));
  taken_arrived : assert property (@(posedge clk) disable iff (hisq_cluster.rst_n !== 1'b1 || rst !== 1'b0) pop <= available);

endmodule
