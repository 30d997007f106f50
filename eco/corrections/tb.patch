diff -ruN a/tb/hisq_cluster_tb.sv b/tb/hisq_cluster_tb.sv
--- a/tb/hisq_cluster_tb.sv	2026-12-25 17:00:55.314585508 +0000
+++ b/tb/hisq_cluster_tb.sv	2026-12-25 17:00:55.321396603 +0000
@@ -1,6 +1,8 @@
 `timescale 1ns/1ps
 
-module hisq_cluster_tb;
+module hisq_cluster_tb #(
+  parameter int VECTOR_MULTIPLIERS = 3
+);
   import hisq_tb_pkg::*;
 
   localparam real CONFIG_PERIOD = 5.0;
@@ -11,6 +13,15 @@
   localparam int CORE_RESET_SETTLE = 5;
   localparam int DRAIN_SETTLE = 8;
 
+  // core cycles of an iteration, less its two reduction round trips
+  localparam int ITERATION_GOAL = 21500;
+
+  // cfg_clk cycles of an access into which a core reset is placed: cfg-side registers answer in two, STATUS and
+  // COMMAND in about eight; and the cycles after the reset in which no acknowledge may follow
+  localparam int CONFIG_ACCESS_SLOTS = 4;
+  localparam int CORE_ACCESS_SLOTS = 10;
+  localparam int ACCESS_QUIET_EDGES = 16;
+
   // halo_out_ready held low until the bench releases it
   localparam longint HELD = 64'h7fff_ffff_ffff_ffff;
 
@@ -48,7 +59,15 @@
   logic [16:0]  scan_in = '0;
   logic [16:0]  scan_out;
 
+  // Netlists have no parameters and the sign-off bench keeps the design's own, so N reaches the design
+  // only in a build that defines SET_VECTOR_MULTIPLIERS.
+`ifdef SET_VECTOR_MULTIPLIERS
+  hisq_cluster #(
+    .VECTOR_MULTIPLIERS (VECTOR_MULTIPLIERS)
+  ) dut (
+`else
   hisq_cluster dut (
+`endif
     .clk              (clk),
     .cfg_clk          (cfg_clk),
     .rst_n            (rst_n),
@@ -367,6 +386,11 @@
 
   task automatic core_reset(int cycles, phase_t after = PHASE_RELEASE);
     #(period * (0.1 + 0.8 * (random_next() % 1000) / 1000.0));
+    hold_core_reset(cycles, after);
+  endtask
+
+  // asserted at once
+  task automatic hold_core_reset(int cycles, phase_t after);
     rst_n = 1'b0;
     core_reset_fall = $realtime;
     phase = PHASE_RESET;
@@ -473,11 +497,15 @@
       $display("solve: longest halo round trip %0d cycles", halo.longest_trip);
   endtask
 
-  // iteration k runs from its first link handshake to that of iteration k + 1
+  // Iteration k runs from its first link handshake to that of iteration k + 1. Its update pass runs from the
+  // handshake of alpha to that of r' . r' on red_sum, and its direction pass from the handshake of beta to the
+  // first halo_out handshake of iteration k + 1.
   function automatic void report_iterations();
     longint span;
     longint trips;
     longint figure;
+    longint update;
+    longint direction;
     figure = -1;
     for (int k = 0; k + 1 < case_iterations; k++) begin
       span = link.first_handshake[k + 1] - link.first_handshake[k];
@@ -486,10 +514,23 @@
         if (reduce.sum_cycle[n] >= link.first_handshake[k] && reduce.sum_cycle[n] < link.first_handshake[k + 1])
           trips += reduce.round_trip(n);
       figure = span - trips;
-      $display("iteration %0d: %0d cycles, %0d in round trips", k, span, trips);
+      update = reduce.sum_cycle[2 * k + 1] - reduce.scalar_cycle[2 * k];
+      direction = halo.first_out_cycle[k + 1] - reduce.scalar_cycle[2 * k + 1];
+      $display("iteration %0d: %0d cycles, %0d in round trips, update pass %0d, direction pass %0d", k, span, trips,
+               update, direction);
+      if (k == 0) begin
+        $display("FIGURE update_pass_cycles %0d", update);
+        $display("FIGURE direction_pass_cycles %0d", direction);
+      end
     end
-    if (figure >= 0)
+    if (figure >= 0) begin
       $display("FIGURE iteration_cycles %0d", figure);
+
+      // the goal holds from N = 3, where the sign-off judges the figure
+      if (VECTOR_MULTIPLIERS > 3 && figure > ITERATION_GOAL)
+        report_error($sformatf("link_ready: iteration at N = %0d: expected at most %0d cycles seen %0d",
+                               VECTOR_MULTIPLIERS, ITERATION_GOAL, figure));
+    end
   endfunction
 
   task automatic check_solve_status(logic [31:0] flags);
@@ -894,6 +935,109 @@
     store_all();
   endtask
 
+  // An access with rst_n falling at 'fraction' of cycle 'slot' of it, counted from the cfg_clk edge at which
+  // reg_req rises, must be acknowledged once, before the reset takes hold or after it has ended.
+  task automatic access_with_core_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                        input int slot, input real fraction, input phase_t after,
+                                        output logic [31:0] read_data, output realtime acknowledged);
+    int ticket;
+    longint acknowledges;
+    bit completed;
+    realtime request;
+    string name;
+    name = $sformatf("%s of 0x%03h with rst_n falling in cycle %0d", write ? "write" : "read", address, slot);
+    @(posedge cfg_clk);
+    #1.0;
+    acknowledges = host.acknowledges;
+    ticket = host.submit(write, address, data, 0);
+    @(posedge cfg_clk);
+    request = $realtime;
+    fork
+      begin
+        #((slot + fraction) * CONFIG_PERIOD);
+        hold_core_reset(CORE_RESET_CYCLES, after);
+      end
+      host.collect(ticket, read_data, completed);
+    join
+    acknowledged = host.result_time[ticket];
+    config_cycles(ACCESS_QUIET_EDGES);
+    if (host.start_time != request)
+      report_error($sformatf("bench: %s requested at %0.3f ns, not at %0.3f ns", name, host.start_time, request));
+    if (!completed)
+      report_error($sformatf("reg_ack: %s not acknowledged", name));
+    if (host.acknowledges - acknowledges != 1)
+      report_error($sformatf("reg_ack: %s: expected 1 acknowledge seen %0d", name, host.acknowledges - acknowledges));
+    $display("core reset in cycle %0d of a %s at 0x%03h: acknowledged %0s", slot, write ? "write" : "read", address,
+             acknowledged < core_reset_fall ? "before it" : acknowledged > core_reset_rise ? "after it" : "during it");
+  endtask
+
+  // back to an idle core with CORE_RESET at 0
+  task automatic restart_after_access();
+    logic [31:0] status;
+    register_read(REG_STATUS, status);
+    if (status[BIT_DRAIN]) begin
+      phase = PHASE_DRAIN;
+      resume();
+    end else
+      phase = PHASE_IDLE;
+    register_write(REG_STATUS_CLEAR, 32'h0000_8000);
+    expect_status(32'h0, '1, "before the next access");
+  endtask
+
+  // Each access kind that can meet a core reset, with rst_n falling early and late in each cycle of the
+  // access: cfg-side writes act once, so a STATUS_CLEAR leaves CORE_RESET set, and a STATUS read or a
+  // RESUME held over the reset is completed after it.
+  task automatic core_reset_access_test();
+    real fractions [0:1];
+    logic [31:0] data;
+    logic [31:0] value;
+    realtime acknowledged;
+    string when;
+    fractions = '{0.25, 0.75};
+    for (int half = 0; half < 2; half++) begin
+      for (int slot = 0; slot < CONFIG_ACCESS_SLOTS; slot++) begin
+        when = $sformatf("with rst_n falling in cycle %0d", slot);
+        access_with_core_reset(1, REG_STATUS_CLEAR, 32'h0000_8000, slot, fractions[half], PHASE_RELEASE, data,
+                               acknowledged);
+        expect_status(32'h0000_8002, '1, {"after a STATUS_CLEAR of CORE_RESET ", when});
+        restart_after_access();
+
+        value = random_next() & 32'h00ff_ffff;
+        access_with_core_reset(1, REG_MASS, value, slot, fractions[half], PHASE_RELEASE, data, acknowledged);
+        expect_register(REG_MASS, value, '1, {"after a write ", when});
+        expect_status(32'h0000_8002, '1, {"after a MASS write ", when});
+        restart_after_access();
+
+        value = random_next() & 32'h0000_ffff;
+        access_with_core_reset(1, REG_ITERATIONS, value, slot, fractions[half], PHASE_RELEASE, data, acknowledged);
+        expect_register(REG_ITERATIONS, value, '1, {"after a write ", when});
+        expect_status(32'h0000_8002, '1, {"after an ITERATIONS write ", when});
+        restart_after_access();
+      end
+
+      for (int slot = 0; slot < CORE_ACCESS_SLOTS; slot++) begin
+        when = $sformatf("with rst_n falling in cycle %0d", slot);
+        access_with_core_reset(0, REG_STATUS, 0, slot, fractions[half], PHASE_RELEASE, data, acknowledged);
+        if (acknowledged > core_reset_rise)
+          compare_register(REG_STATUS, data, 32'h0000_8002, '1, {"acknowledged after a core reset ", when});
+        else if (acknowledged < core_reset_fall)
+          compare_register(REG_STATUS, data, 32'h0, '1, {"acknowledged before a core reset ", when});
+        else
+          compare_register(REG_STATUS, data, 32'h0, 32'hffff_7ffd, {"acknowledged as a core reset fell ", when});
+        expect_status(32'h0000_8002, '1, {"after a STATUS read ", when});
+        restart_after_access();
+
+        access_with_core_reset(1, REG_COMMAND, command_word(OP_RESUME, 0), slot, fractions[half], PHASE_COMMAND,
+                               data, acknowledged);
+        if (acknowledged > core_reset_rise)
+          expect_status(32'h0000_8000, '1, {"after a RESUME held over a core reset ", when});
+        else
+          expect_status(32'h0000_8002, '1, {"after a RESUME acknowledged before a core reset ", when});
+        restart_after_access();
+      end
+    end
+  endtask
+
   // configuration reset alone while a solve runs, then both resets in a load
   task automatic config_reset_test(string name);
     logic [31:0] data;
@@ -1494,6 +1638,14 @@
       seed = 1;
     seed_random(seed);
     $display("test %s, seed %0d, clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed, period, CONFIG_PERIOD);
+    $display("vector multipliers %0d", VECTOR_MULTIPLIERS);
+    if (VECTOR_MULTIPLIERS < 2 || VECTOR_MULTIPLIERS > 6)
+      fatal($sformatf("bench: VECTOR_MULTIPLIERS %0d outside 2 to 6", VECTOR_MULTIPLIERS));
+`ifndef SET_VECTOR_MULTIPLIERS
+    if (VECTOR_MULTIPLIERS != 3)
+      fatal($sformatf("bench: VECTOR_MULTIPLIERS %0d without SET_VECTOR_MULTIPLIERS, so the design keeps 3",
+                      VECTOR_MULTIPLIERS));
+`endif
 
     fork
       begin
@@ -1531,6 +1683,11 @@
         resume();
         tag_error_test("wide_exponents");
       end
+      "core_reset_access": begin
+        watchdog_cycles = 60000;
+        resume();
+        core_reset_access_test();
+      end
       "halo_ahead": begin
         watchdog_cycles = 200000;
         resume();
diff -ruN a/tb/hisq_halo_agent.sv b/tb/hisq_halo_agent.sv
--- a/tb/hisq_halo_agent.sv	2026-12-25 17:00:55.315450398 +0000
+++ b/tb/hisq_halo_agent.sv	2026-12-25 17:00:55.321586448 +0000
@@ -55,6 +55,7 @@
   longint face_last [0:7];
   longint longest_trip = 0;
   longint ring_sent [0:RING-1];
+  longint first_out_cycle [0:MAX_ITERATIONS-1];
 
   // neighbors that run ahead offer every word of a one-iteration solve at once, since all are known
   bit run_ahead = 0;
@@ -108,6 +109,8 @@
     corrupt_request = corrupt;
     longest_trip = 0;
     longest_lead = 0;
+    for (int i = 0; i < MAX_ITERATIONS; i++)
+      first_out_cycle[i] = -1;
     halo_hop_words <= 0;
     for (int face = 0; face < 8; face++)
       face_last[face] = 0;
@@ -221,6 +224,8 @@
       return;
     end
     halo_out_cycle[kind][index] = cycle;
+    if (kind == 0 && index == 0)
+      first_out_cycle[iteration] = cycle;
     ring_word[int'(out_count % RING)] = word;
     ring_sent[int'(out_count % RING)] = cycle;
     ring_arrival[int'(out_count % RING)] = cycle + delay;
diff -ruN a/tb/hisq_register_host.sv b/tb/hisq_register_host.sv
--- a/tb/hisq_register_host.sv	2026-12-25 17:00:55.316269882 +0000
+++ b/tb/hisq_register_host.sv	2026-12-25 17:00:55.322345710 +0000
@@ -46,6 +46,7 @@
   int core_reset_edges = 0;
   bit armed = 0;
   longint last_ack_edge = -10;
+  longint acknowledges = 0;
 
   initial begin
     reg_req = 1'b0;
@@ -107,6 +108,8 @@
     end
     if (reg_ack)
       last_ack_edge = edges;
+    if (reg_ack === 1'b1)
+      acknowledges++;
     config_reset_edges = cfg_rst_n ? 0 : config_reset_edges + 1;
     core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
     if (config_reset_edges >= 3)
