`timescale 1ns/1ps

module hisq_link_source (
  input  logic         clk,
  input  logic         link_ready,
  output logic         link_valid,
  output logic [767:0] link_data
);
  import hisq_tb_pkg::*;

  // words of the solve still to offer, and the position of the next one
  int remaining = 0;
  int pass = 0;
  int beat = 0;
  int iteration = 0;

  // random words for the drain
  int junk_remaining = 0;

  int gap_percent = 0;

  // hold the first word of each iteration until its inner pass has sent a halo_out word
  bit follow_halo = 0;
  longint taken = 0;
  longint junk_taken = 0;

  // cycle of the first handshake of each iteration
  longint first_handshake [0:MAX_ITERATIONS-1];
  bit current_is_junk = 0;
  int current_pass = 0;
  int current_beat = 0;
  int current_iteration = 0;

  initial begin
    link_valid = 1'b0;
    link_data = '0;
  end

  function automatic void start(int iterations);
    remaining = iterations * ITERATION_WORDS;
    pass = 0;
    beat = 0;
    iteration = 0;
    taken = 0;
    for (int i = 0; i < MAX_ITERATIONS; i++)
      first_handshake[i] = -1;
  endfunction

  function automatic void offer_junk(int words);
    junk_remaining = words;
    junk_taken = 0;
  endfunction

  // a word already offered stays until it is taken
  function automatic void stop();
    remaining = 0;
    junk_remaining = 0;
  endfunction

  function automatic bit held_for_halo();
    return follow_halo && pass == 0 && beat == 0 && halo_hop_words <= 2 * iteration * REQUESTS;
  endfunction

  function automatic bit quiet();
    return !link_valid && remaining == 0 && junk_remaining == 0;
  endfunction

  always @(posedge clk) begin
    bit busy;
    busy = link_valid;
    if (link_valid && link_ready) begin
      busy = 0;
      if (current_is_junk)
        junk_taken++;
      else begin
        if (current_pass == 0 && current_beat == 0)
          first_handshake[current_iteration] = cycle;
        link_cycle[current_pass][current_beat] = cycle;
        taken++;
      end
    end

    if (!busy) begin
      if (junk_remaining > 0 && !random_percent(gap_percent, RANDOM_LINK)) begin
        link_data <= {random_word(RANDOM_LINK), random_word(RANDOM_LINK), random_word(RANDOM_LINK),
                      random_word(RANDOM_LINK), random_word(RANDOM_LINK), random_word(RANDOM_LINK)};
        link_valid <= 1'b1;
        current_is_junk = 1;
        junk_remaining--;
      end else if (remaining > 0 && !held_for_halo() && !random_percent(gap_percent, RANDOM_LINK)) begin
        link_data <= link_word(pass, beat);
        link_valid <= 1'b1;
        current_is_junk = 0;
        current_pass = pass;
        current_beat = beat;
        current_iteration = iteration;
        remaining--;
        beat++;
        if (beat == (pass != 0 ? OUTER_WORDS : INNER_WORDS)) begin
          beat = 0;
          pass = 1 - pass;
          if (pass == 0)
            iteration++;
        end
      end else
        link_valid <= 1'b0;
    end
  end

endmodule
