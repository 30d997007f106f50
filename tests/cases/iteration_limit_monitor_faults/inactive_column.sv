`timescale 1ns/1ps

// Column 1 forced on tile 6 for one array advance before its offset, where the tile is not active. The
// inactive_tile line of the mutant monitors must report it.
module hisq_inactive_column_fault;
  longint advances = 0;
  bit forced = 0;

  always @(posedge hisq_cluster_tb.clk) begin
    if (hisq_cluster_tb.dut.u_sequencer.advance === 1'b1)
      advances++;
    if (advances == 10 && !forced) begin
      force hisq_cluster_tb.dut.u_sequencer.column[6] = 2'd1;
      forced = 1;
    end else if (forced && advances == 11)
      release hisq_cluster_tb.dut.u_sequencer.column[6];
  end
endmodule

bind hisq_cluster_tb hisq_outer_latency_monitor u_outer_latency_monitor ();
bind hisq_cluster_tb hisq_mutant_monitors u_mutant_monitors ();
bind hisq_cluster_tb hisq_limit_monitor u_limit_monitor ();
bind hisq_cluster_tb hisq_inactive_column_fault u_inactive_column_fault ();
