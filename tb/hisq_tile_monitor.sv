`timescale 1ns/1ps

// Resets and sums of one tile. The tile's pipeline is eight stages of valid flags, so a reset ends
// with the pipeline empty when beat_valid was low for its last eight cycles.
module hisq_tile_monitor (
  input logic       clk,
  input logic       armed,
  input logic       rst,
  input logic       beat_valid,
  input logic       beat_site_first,
  input logic       sum_valid,
  input logic [5:0] lead,
  input logic       search_valid
);

  localparam int PIPELINE = 8;

  longint resets = 0;
  int shortest_reset = 1 << 30;
  int shortest_flush = 1 << 30;
  longint search_in_reset = 0;
  longint sums = 0;
  int highest_lead = 0;

  int reset_length = 0;
  int idle_length = 0;
  bit was_reset = 0;
  bit search_at_reset = 0;
  bit first_beat = 0;

  always @(posedge clk) begin
    if (armed) begin
      if (rst === 1'b1) begin
        reset_length++;
        if (reset_length == 1 && search_valid === 1'b1)
          search_at_reset = 1;
      end
      if (rst !== 1'b1 && was_reset) begin
        resets++;
        if (reset_length < shortest_reset)
          shortest_reset = reset_length;
        if (idle_length < shortest_flush)
          shortest_flush = idle_length;
        if (search_at_reset) begin
          search_in_reset++;
          if (reset_length < 2)
            $error("mutant monitor: tile reset of one cycle with a sum in the search stage");
        end
        if (idle_length < PIPELINE)
          $error("mutant monitor: tile reset ended %0d cycles after its last beat", idle_length);
        reset_length = 0;
        search_at_reset = 0;
        first_beat = 1;
      end
      if (first_beat && beat_valid === 1'b1 && rst !== 1'b1) begin
        first_beat = 0;
        if (beat_site_first !== 1'b1)
          $error("mutant monitor: first beat after a tile reset does not start a site");
      end
      // A hop sum of at most 51 terms under 2^31 stays under 2^37, so lead is at most 37 and the
      // renormalizer's sticky mask never takes its bits 21 and 22.
      if (sum_valid === 1'b1 && rst !== 1'b1) begin
        sums++;
        if (int'(lead) > highest_lead)
          highest_lead = int'(lead);
        if (lead > 6'd37)
          $error("mutant monitor: hop sum with its leading bit at %0d", lead - 1);
      end
      was_reset = rst === 1'b1;
    end
    idle_length = beat_valid === 1'b1 ? 0 : idle_length + 1;
  end

endmodule
