`timescale 1ns/1ps

module hisq_outer_latency_monitor #(
  parameter int LATENCY_LIMIT = 18
);

  logic [7:0] tile_beats;
  assign tile_beats = {hisq_cluster_tb.dut.u_tile7.beat_valid, hisq_cluster_tb.dut.u_tile6.beat_valid,
                       hisq_cluster_tb.dut.u_tile5.beat_valid, hisq_cluster_tb.dut.u_tile4.beat_valid,
                       hisq_cluster_tb.dut.u_tile3.beat_valid, hisq_cluster_tb.dut.u_tile2.beat_valid,
                       hisq_cluster_tb.dut.u_tile1.beat_valid, hisq_cluster_tb.dut.u_tile0.beat_valid};

  longint edges = 0;
  longint last_beat = -1;
  bit beats_since_offer = 0;
  bit offer_open = 0;
  int offers = 0;
  int worst = -1;

  // p . q is the first offer on red_sum after tile beats; r' . r' follows the update pass, which has none
  always @(posedge hisq_cluster_tb.clk) begin
    int latency;
    edges++;
    if (!hisq_cluster_tb.rst_n) begin
      beats_since_offer = 0;
      offer_open = 0;
    end else begin
      if (tile_beats !== 8'h00) begin
        last_beat = edges;
        beats_since_offer = 1;
      end
      if (hisq_cluster_tb.red_sum_valid === 1'b1 && !offer_open) begin
        offer_open = 1;
        if (beats_since_offer) begin
          latency = int'(edges - last_beat);
          offers++;
          if (latency > worst)
            worst = latency;
          if (latency > LATENCY_LIMIT)
            $error("outer pass: p.q offered on red_sum %0d cycles after the last tile beat, limit %0d", latency,
                   LATENCY_LIMIT);
          beats_since_offer = 0;
        end
      end
      if (hisq_cluster_tb.red_sum_valid === 1'b1 && hisq_cluster_tb.red_sum_ready === 1'b1)
        offer_open = 0;
    end
  end

  final begin
    $display("monitor outer_latency: %0d p.q offers measured, worst %0d cycles from the last tile beat", offers,
             worst);
    if (offers > 0)
      $display("FIGURE outer_to_reduction_cycles %0d", worst);
  end

endmodule
