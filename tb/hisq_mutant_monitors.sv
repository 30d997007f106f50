`timescale 1ns/1ps

// Conditions inside the cluster that no input within the specification can reach, each of which a
// surviving mutant of the sign-off's draw needs before it can change a port.
module hisq_mutant_monitors;

  // a reset at the tile's pins
  longint tile_resets = 0;
  int shortest_tile_reset = 1 << 30;
  int shortest_flush = 1 << 30;
  longint reset_search_cycles = 0;

  // hop sums and vector sums at the renormalizer
  longint tile_sums = 0;
  int highest_tile_lead = 0;
  longint vector_sums = 0;
  int highest_vector_lead = 0;

  // square queue of the update pass
  longint square_pushes = 0;
  int deepest_square_queue = 0;

  // outside the hop passes
  longint idle_cycles = 0;

  bit armed = 0;

  always @(posedge hisq_cluster_tb.clk) begin
    if (hisq_cluster_tb.dut.rst === 1'b1)
      armed <= 1;
  end

  hisq_tile_monitor tile0 (
    .clk             (hisq_cluster_tb.clk),
    .armed           (armed),
    .rst             (hisq_cluster_tb.dut.u_tile0.rst),
    .beat_valid      (hisq_cluster_tb.dut.u_tile0.beat_valid),
    .beat_site_first (hisq_cluster_tb.dut.u_tile0.beat_site_first),
    .sum_valid       (hisq_cluster_tb.dut.u_tile0.normalizer.sum_valid),
    .lead            (hisq_cluster_tb.dut.u_tile0.normalizer.lead),
    .search_valid    (hisq_cluster_tb.dut.u_tile0.normalizer.search_valid)
  );

  hisq_tile_monitor tile1 (
    .clk             (hisq_cluster_tb.clk),
    .armed           (armed),
    .rst             (hisq_cluster_tb.dut.u_tile1.rst),
    .beat_valid      (hisq_cluster_tb.dut.u_tile1.beat_valid),
    .beat_site_first (hisq_cluster_tb.dut.u_tile1.beat_site_first),
    .sum_valid       (hisq_cluster_tb.dut.u_tile1.normalizer.sum_valid),
    .lead            (hisq_cluster_tb.dut.u_tile1.normalizer.lead),
    .search_valid    (hisq_cluster_tb.dut.u_tile1.normalizer.search_valid)
  );

  hisq_tile_monitor tile2 (
    .clk             (hisq_cluster_tb.clk),
    .armed           (armed),
    .rst             (hisq_cluster_tb.dut.u_tile2.rst),
    .beat_valid      (hisq_cluster_tb.dut.u_tile2.beat_valid),
    .beat_site_first (hisq_cluster_tb.dut.u_tile2.beat_site_first),
    .sum_valid       (hisq_cluster_tb.dut.u_tile2.normalizer.sum_valid),
    .lead            (hisq_cluster_tb.dut.u_tile2.normalizer.lead),
    .search_valid    (hisq_cluster_tb.dut.u_tile2.normalizer.search_valid)
  );

  hisq_tile_monitor tile3 (
    .clk             (hisq_cluster_tb.clk),
    .armed           (armed),
    .rst             (hisq_cluster_tb.dut.u_tile3.rst),
    .beat_valid      (hisq_cluster_tb.dut.u_tile3.beat_valid),
    .beat_site_first (hisq_cluster_tb.dut.u_tile3.beat_site_first),
    .sum_valid       (hisq_cluster_tb.dut.u_tile3.normalizer.sum_valid),
    .lead            (hisq_cluster_tb.dut.u_tile3.normalizer.lead),
    .search_valid    (hisq_cluster_tb.dut.u_tile3.normalizer.search_valid)
  );

  hisq_tile_monitor tile4 (
    .clk             (hisq_cluster_tb.clk),
    .armed           (armed),
    .rst             (hisq_cluster_tb.dut.u_tile4.rst),
    .beat_valid      (hisq_cluster_tb.dut.u_tile4.beat_valid),
    .beat_site_first (hisq_cluster_tb.dut.u_tile4.beat_site_first),
    .sum_valid       (hisq_cluster_tb.dut.u_tile4.normalizer.sum_valid),
    .lead            (hisq_cluster_tb.dut.u_tile4.normalizer.lead),
    .search_valid    (hisq_cluster_tb.dut.u_tile4.normalizer.search_valid)
  );

  hisq_tile_monitor tile5 (
    .clk             (hisq_cluster_tb.clk),
    .armed           (armed),
    .rst             (hisq_cluster_tb.dut.u_tile5.rst),
    .beat_valid      (hisq_cluster_tb.dut.u_tile5.beat_valid),
    .beat_site_first (hisq_cluster_tb.dut.u_tile5.beat_site_first),
    .sum_valid       (hisq_cluster_tb.dut.u_tile5.normalizer.sum_valid),
    .lead            (hisq_cluster_tb.dut.u_tile5.normalizer.lead),
    .search_valid    (hisq_cluster_tb.dut.u_tile5.normalizer.search_valid)
  );

  hisq_tile_monitor tile6 (
    .clk             (hisq_cluster_tb.clk),
    .armed           (armed),
    .rst             (hisq_cluster_tb.dut.u_tile6.rst),
    .beat_valid      (hisq_cluster_tb.dut.u_tile6.beat_valid),
    .beat_site_first (hisq_cluster_tb.dut.u_tile6.beat_site_first),
    .sum_valid       (hisq_cluster_tb.dut.u_tile6.normalizer.sum_valid),
    .lead            (hisq_cluster_tb.dut.u_tile6.normalizer.lead),
    .search_valid    (hisq_cluster_tb.dut.u_tile6.normalizer.search_valid)
  );

  hisq_tile_monitor tile7 (
    .clk             (hisq_cluster_tb.clk),
    .armed           (armed),
    .rst             (hisq_cluster_tb.dut.u_tile7.rst),
    .beat_valid      (hisq_cluster_tb.dut.u_tile7.beat_valid),
    .beat_site_first (hisq_cluster_tb.dut.u_tile7.beat_site_first),
    .sum_valid       (hisq_cluster_tb.dut.u_tile7.normalizer.sum_valid),
    .lead            (hisq_cluster_tb.dut.u_tile7.normalizer.lead),
    .search_valid    (hisq_cluster_tb.dut.u_tile7.normalizer.search_valid)
  );

  // lead is one above the leading bit. The tile's bound of 2^37 holds here too, since a vector sum of
  // two terms stays under 2^31.
  always @(posedge hisq_cluster_tb.clk) begin
    if (armed && hisq_cluster_tb.dut.u_vector_unit.u_normalizer.sum_valid === 1'b1) begin
      vector_sums++;
      if (int'(hisq_cluster_tb.dut.u_vector_unit.u_normalizer.lead) > highest_vector_lead)
        highest_vector_lead = int'(hisq_cluster_tb.dut.u_vector_unit.u_normalizer.lead);
      if (hisq_cluster_tb.dut.u_vector_unit.u_normalizer.lead > 6'd37)
        $error("mutant monitor: vector sum with its leading bit at %0d",
               hisq_cluster_tb.dut.u_vector_unit.u_normalizer.lead - 1);
    end
  end

  // The update pass reads one site a slot and the queue issues a word's six squares within the slot,
  // so the queue never holds a second word.
  always @(posedge hisq_cluster_tb.clk) begin
    if (armed && hisq_cluster_tb.dut.u_vector_unit.u_square_queue.rst === 1'b0) begin
      if (hisq_cluster_tb.dut.u_vector_unit.u_square_queue.push === 1'b1)
        square_pushes++;
      if (int'(hisq_cluster_tb.dut.u_vector_unit.u_square_queue.count) > deepest_square_queue)
        deepest_square_queue = int'(hisq_cluster_tb.dut.u_vector_unit.u_square_queue.count);
      if (hisq_cluster_tb.dut.u_vector_unit.u_square_queue.count >= 2'd2)
        $error("mutant monitor: square queue holds %0d words",
               hisq_cluster_tb.dut.u_vector_unit.u_square_queue.count);
    end
  end

  // Outside a hop pass the array is at the end of its pass and no neighbor request is pending, so
  // the gather and the array's beat enable have nothing to act on.
  always @(posedge hisq_cluster_tb.clk) begin
    if (armed && hisq_cluster_tb.dut.rst === 1'b0 && hisq_cluster_tb.dut.u_sequencer.hop_pass === 1'b0) begin
      idle_cycles++;
      if (hisq_cluster_tb.dut.u_sequencer.beats_done !== 1'b1)
        $error("mutant monitor: array beat %0d of %0d outside a hop pass", hisq_cluster_tb.dut.u_sequencer.beat,
               hisq_cluster_tb.dut.u_sequencer.pass_beats);
      if (hisq_cluster_tb.dut.u_sequencer.gather_request_valid !== 3'd0)
        $error("mutant monitor: neighbor requests offered outside a hop pass");
      if (hisq_cluster_tb.dut.u_feeder.u_gather.window_valid !== '0
          || hisq_cluster_tb.dut.u_feeder.u_gather.queue_count !== 4'd0)
        $error("mutant monitor: neighbor requests pending in the gather outside a hop pass");
    end
  end

  function automatic void add_tile(longint resets, int shortest, int flush, longint search, longint sums, int lead);
    tile_resets += resets;
    if (shortest < shortest_tile_reset)
      shortest_tile_reset = shortest;
    if (flush < shortest_flush)
      shortest_flush = flush;
    reset_search_cycles += search;
    tile_sums += sums;
    if (lead > highest_tile_lead)
      highest_tile_lead = lead;
  endfunction

  final begin
    add_tile(tile0.resets, tile0.shortest_reset, tile0.shortest_flush, tile0.search_in_reset, tile0.sums, tile0.highest_lead);
    add_tile(tile1.resets, tile1.shortest_reset, tile1.shortest_flush, tile1.search_in_reset, tile1.sums, tile1.highest_lead);
    add_tile(tile2.resets, tile2.shortest_reset, tile2.shortest_flush, tile2.search_in_reset, tile2.sums, tile2.highest_lead);
    add_tile(tile3.resets, tile3.shortest_reset, tile3.shortest_flush, tile3.search_in_reset, tile3.sums, tile3.highest_lead);
    add_tile(tile4.resets, tile4.shortest_reset, tile4.shortest_flush, tile4.search_in_reset, tile4.sums, tile4.highest_lead);
    add_tile(tile5.resets, tile5.shortest_reset, tile5.shortest_flush, tile5.search_in_reset, tile5.sums, tile5.highest_lead);
    add_tile(tile6.resets, tile6.shortest_reset, tile6.shortest_flush, tile6.search_in_reset, tile6.sums, tile6.highest_lead);
    add_tile(tile7.resets, tile7.shortest_reset, tile7.shortest_flush, tile7.search_in_reset, tile7.sums, tile7.highest_lead);
    $display("monitor tile_reset: %0d tile resets, shortest %0d cycles, beat_valid low for at least %0d cycles before each end, %0d begun with a sum in the search stage",
             tile_resets, shortest_tile_reset, shortest_flush, reset_search_cycles);
    $display("monitor renormalizer: %0d tile sums, highest leading bit %0d; %0d vector sums, highest leading bit %0d",
             tile_sums, highest_tile_lead - 1, vector_sums, highest_vector_lead - 1);
    $display("monitor square_queue: %0d words queued, deepest %0d", square_pushes, deepest_square_queue);
    $display("monitor hop_pass: %0d cycles outside a hop pass", idle_cycles);
  end

endmodule
