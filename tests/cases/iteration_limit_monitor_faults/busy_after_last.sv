`timescale 1ns/1ps

// BUSY held high for one cycle after the workload's last iteration, as a design that went on past its
// count would show it. The limit monitor must report that iteration.
module hisq_limit_monitor_fault;
  localparam int ITERATION_END_CYCLES = 2061;

  int scalars = 0;
  longint edges = -1;
  longint forced_at = -1;

  always @(posedge hisq_cluster_tb.clk) begin
    edges++;
    if (hisq_cluster_tb.red_scalar_valid === 1'b1 && hisq_cluster_tb.red_scalar_ready === 1'b1) begin
      scalars++;
      if (scalars == 4)
        forced_at = edges + ITERATION_END_CYCLES;
    end
    if (edges == forced_at)
      force hisq_cluster_tb.dut.u_register_port.u_core_side.core_busy = 1'b1;
    if (edges == forced_at + 1)
      release hisq_cluster_tb.dut.u_register_port.u_core_side.core_busy;
  end
endmodule

bind hisq_cluster_tb hisq_outer_latency_monitor u_outer_latency_monitor ();
bind hisq_cluster_tb hisq_mutant_monitors u_mutant_monitors ();
bind hisq_cluster_tb hisq_limit_monitor u_limit_monitor ();
bind hisq_cluster_tb hisq_limit_monitor_fault u_limit_monitor_fault ();
