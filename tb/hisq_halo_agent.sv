`timescale 1ns/1ps

module hisq_halo_agent (
  input  logic         clk,
  output logic         halo_in_valid,
  input  logic         halo_in_ready,
  output logic [127:0] halo_in_data,
  input  logic         halo_out_valid,
  output logic         halo_out_ready,
  input  logic [127:0] halo_out_data
);
  import hisq_tb_pkg::*;

  typedef enum int {
    HALO_IDLE,
    HALO_LOAD,
    HALO_STORE,
    HALO_LOOP
  } mode_t;

  typedef enum int {
    WORD_NONE,
    WORD_LOAD,
    WORD_LOOP,
    WORD_JUNK
  } word_t;

  localparam longint RING = 256;

  mode_t mode = HALO_IDLE;

  // field load
  int load_field = 0;
  int load_next = 0;
  int load_taken = 0;
  int corrupt_load_word = -1;

  // field store
  int store_field = 0;
  int store_seen = 0;
  bit store_loaded = 0;

  // loopback of a solve
  int solve_iterations = 0;
  int latency = 1;
  bit varied_delay = 0;
  longint out_count = 0;
  longint presented_count = 0;
  longint in_count = 0;
  longint corrupt_request = -1;
  logic [127:0] ring_word [0:RING-1];
  longint ring_arrival [0:RING-1];
  int face_delay [0:7];
  longint face_last [0:7];
  longint longest_trip = 0;
  longint ring_sent [0:RING-1];

  // neighbors that run ahead offer every word of a one-iteration solve at once, since all are known
  bit run_ahead = 0;
  longint longest_lead = 0;

  // random words for the drain
  int junk_remaining = 0;
  longint junk_taken = 0;

  // handshake pacing
  int out_ready_percent = 100;
  longint out_hold_until = 0;
  int in_gap_percent = 0;

  word_t current = WORD_NONE;
  logic out_waiting = 0;
  logic [127:0] out_held = '0;
  int data_errors = 0;

  initial begin
    halo_in_valid = 1'b0;
    halo_in_data = '0;
    halo_out_ready = 1'b1;
  end

  function automatic void start_load(int field, int corrupt_word = -1);
    mode = HALO_LOAD;
    load_field = field;
    load_next = 0;
    load_taken = 0;
    corrupt_load_word = corrupt_word;
  endfunction

  // loaded = 1 compares with the word that was loaded, not with the case's result
  function automatic void start_store(int field, bit loaded = 0);
    mode = HALO_STORE;
    store_field = field;
    store_seen = 0;
    store_loaded = loaded;
  endfunction

  function automatic void start_loop(int iterations, int trip, bit varied, longint corrupt = -1);
    mode = HALO_LOOP;
    solve_iterations = iterations;
    latency = trip < 1 ? 1 : trip;
    varied_delay = varied;
    out_count = 0;
    presented_count = 0;
    in_count = 0;
    corrupt_request = corrupt;
    longest_trip = 0;
    longest_lead = 0;
    halo_hop_words <= 0;
    for (int face = 0; face < 8; face++)
      face_last[face] = 0;
  endfunction

  function automatic void offer_junk(int words);
    junk_remaining = words;
    junk_taken = 0;
  endfunction

  // a word already offered stays until it is taken
  function automatic void stop();
    mode = HALO_IDLE;
    junk_remaining = 0;
  endfunction

  function automatic bit quiet();
    return !halo_in_valid && junk_remaining == 0;
  endfunction

  function automatic void report_data(string text);
    data_errors++;
    report_error(text);
  endfunction

  // hop word 'number' of the solve as the neighbor clusters send it
  function automatic logic [127:0] ahead_word(longint number);
    int kind;
    int index;
    logic [127:0] word;
    kind = int'(number / REQUESTS) % 2;
    index = int'(number % REQUESTS);
    word = hop_tag(request_face[kind][index], index);
    word[103:0] = kind != 0 ? expect_t[request_word[1][index]] : load_p[request_word[0][index]];
    return word;
  endfunction

  function automatic void take_out(logic [127:0] word);
    int pass_number;
    int index;
    int kind;
    int iteration;
    int neighbor;
    int delay;
    logic [127:0] tag;
    logic [103:0] expected;
    bit known;
    if (word[127]) begin
      if (mode != HALO_STORE) begin
        report_error($sformatf("halo_out: field word (tag %06h) outside a store", word[127:104]));
        return;
      end
      if (store_seen >= WORDS) begin
        report_error("halo_out: more than 1,024 words in a store");
        return;
      end
      tag = field_tag(store_seen);
      expected = store_loaded ? loaded_word(store_field, store_seen) : expected_word(store_field, store_seen);
      if (word[127:104] !== tag[127:104])
        report_data($sformatf("halo_out: store of %s word %0d: expected tag %06h seen %06h",
                              field_name(store_field), store_seen, tag[127:104], word[127:104]));
      if (word[103:0] !== expected)
        report_data($sformatf("halo_out: store of %s word %0d: expected %026h seen %026h",
                              field_name(store_field), store_seen, expected, word[103:0]));
      store_seen++;
      return;
    end

    if (mode != HALO_LOOP) begin
      report_error($sformatf("halo_out: hop word (tag %06h) outside a solve", word[127:104]));
      return;
    end
    pass_number = int'(out_count / REQUESTS);
    index = int'(out_count % REQUESTS);
    kind = pass_number % 2;
    iteration = pass_number / 2;
    if (pass_number >= 2 * solve_iterations) begin
      report_error($sformatf("halo_out: hop word %0d beyond the %0d hop passes of the solve", out_count,
                             2 * solve_iterations));
      return;
    end
    tag = hop_tag(request_face[kind][index], index);
    if (word[127:104] !== tag[127:104])
      report_data($sformatf("halo_out: iteration %0d %s pass request %0d: expected tag %06h seen %06h",
                            iteration, kind != 0 ? "outer" : "inner", index, tag[127:104], word[127:104]));

    // the source field is known before the first inner pass and after the last outer pass
    neighbor = request_word[kind][index];
    known = 0;
    if (kind == 0 && iteration == 0) begin
      expected = load_p[neighbor];
      known = 1;
    end
    if (kind == 1 && iteration == solve_iterations - 1) begin
      expected = expect_t[neighbor];
      known = 1;
    end
    if (known && word[103:0] !== expected)
      report_data($sformatf("halo_out: iteration %0d %s pass request %0d (word %0d): expected %026h seen %026h",
                            iteration, kind != 0 ? "outer" : "inner", index, neighbor, expected, word[103:0]));

    if (index == 0)
      for (int face = 0; face < 8; face++)
        face_delay[face] = random_range(1, latency, RANDOM_HALO);
    if (varied_delay)
      delay = random_range(1, latency, RANDOM_HALO);
    else
      delay = face_delay[request_face[kind][index]];
    if (out_count - in_count >= RING) begin
      report_error("halo_out: bench loopback overflow");
      return;
    end
    halo_out_cycle[kind][index] = cycle;
    ring_word[int'(out_count % RING)] = word;
    ring_sent[int'(out_count % RING)] = cycle;
    ring_arrival[int'(out_count % RING)] = cycle + delay;
    if (ring_arrival[int'(out_count % RING)] < face_last[request_face[kind][index]])
      ring_arrival[int'(out_count % RING)] = face_last[request_face[kind][index]];
    face_last[request_face[kind][index]] = ring_arrival[int'(out_count % RING)];
    out_count++;
    halo_hop_words <= out_count;
  endfunction

  always @(posedge clk) begin
    bit busy;
    int slot;
    longint sent_before;

    // halo_out
    sent_before = out_count;
    if (phase != PHASE_RESET && phase != PHASE_RELEASE && phase != PHASE_OFF && out_waiting) begin
      if (!halo_out_valid)
        report_error("halo_out_valid: dropped before the word was taken");
      else if (halo_out_data !== out_held)
        report_error($sformatf("halo_out_data: changed from %032h to %032h before it was taken", out_held,
                               halo_out_data));
    end
    if (halo_out_valid && halo_out_ready && phase != PHASE_RESET && phase != PHASE_RELEASE && phase != PHASE_OFF)
      take_out(halo_out_data);
    out_waiting <= halo_out_valid && !halo_out_ready;
    out_held <= halo_out_data;
    halo_out_ready <= cycle + 1 >= out_hold_until && random_percent(out_ready_percent, RANDOM_HALO);

    // halo_in
    if (mode == HALO_LOOP && phase == PHASE_SOLVE && halo_in_valid && !halo_in_ready && current == WORD_LOOP &&
        in_count < sent_before)
      report_error($sformatf({"halo_in_ready: expected 1 seen 0 for %s pass request %0d of iteration %0d, ",
                              "whose halo_out word was taken (%0d taken and not yet returned)"},
                             (in_count / REQUESTS) % 2 != 0 ? "outer" : "inner", in_count % REQUESTS,
                             in_count / (2 * REQUESTS), out_count - in_count));
    busy = halo_in_valid;
    if (halo_in_valid && halo_in_ready) begin
      busy = 0;
      case (current)
        WORD_LOAD: load_taken++;
        WORD_LOOP: begin
          halo_in_cycle[int'(in_count / REQUESTS) % 2][int'(in_count % REQUESTS)] = cycle;
          if (in_count < sent_before && cycle - ring_sent[int'(in_count % RING)] > longest_trip)
            longest_trip = cycle - ring_sent[int'(in_count % RING)];
          if (in_count + 1 - sent_before > longest_lead)
            longest_lead = in_count + 1 - sent_before;
          in_count++;
        end
        WORD_JUNK: junk_taken++;
        default: ;
      endcase
    end
    // halo_out runs at most 32 requests ahead of the words the array has used, which it has all taken
    if (mode == HALO_LOOP && out_count - in_count > 32)
      report_error($sformatf("halo_out_valid: request %0d sent while only %0d halo_in words were taken",
                             out_count - 1, in_count));

    if (!busy) begin
      slot = int'(presented_count % RING);
      halo_in_valid <= 1'b0;
      current = WORD_NONE;
      if (mode == HALO_LOAD && load_next < WORDS) begin
        if (!random_percent(in_gap_percent, RANDOM_HALO)) begin
          halo_in_data <= {field_tag(load_next)[127:104], loaded_word(load_field, load_next)};
          if (load_next == corrupt_load_word)
            halo_in_data <= {field_tag(load_next ^ 1)[127:104], loaded_word(load_field, load_next)};
          halo_in_valid <= 1'b1;
          current = WORD_LOAD;
          load_next++;
        end
      end else if (mode == HALO_LOOP && run_ahead && presented_count < 2 * solve_iterations * REQUESTS) begin
        if (!random_percent(in_gap_percent, RANDOM_HALO)) begin
          halo_in_data <= ahead_word(presented_count);
          halo_in_valid <= 1'b1;
          current = WORD_LOOP;
          presented_count++;
        end
      end else if (mode == HALO_LOOP && presented_count < out_count && ring_arrival[slot] <= cycle + 1) begin
        if (!random_percent(in_gap_percent, RANDOM_HALO)) begin
          halo_in_data <= ring_word[slot];
          if (presented_count == corrupt_request)
            halo_in_data <= {ring_word[slot][127:124], ~ring_word[slot][123:104], ring_word[slot][103:0]};
          halo_in_valid <= 1'b1;
          current = WORD_LOOP;
          presented_count++;
        end
      end else if (junk_remaining > 0) begin
        halo_in_data <= random_word(RANDOM_HALO);
        halo_in_valid <= 1'b1;
        current = WORD_JUNK;
        junk_remaining--;
      end
    end
  end

endmodule
