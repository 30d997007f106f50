--- a/rtl/hisq_register_cfg_side.sv
+++ b/rtl/hisq_register_cfg_side.sv
@@ -34,6 +34,9 @@
 
   localparam logic [31:0] IDENTIFIER = 32'h48495351;
 
+  localparam logic [2:0] OP_LIMIT = 3'd4;
+  localparam logic [2:0] OP_REFUSED = 3'd7;
+
   typedef enum logic [1:0] {
     IDLE,
     CROSS,
@@ -64,6 +67,7 @@
   logic        write_dot_point;
   logic        write_iterations;
   logic        write_scratch;
+  logic        iterations_written;
   logic        write_clear;
   logic [31:0] scratch;
   logic [31:0] local_data;
@@ -174,11 +178,22 @@
     end
   end
 
+  // A configuration reset returns ITERATIONS to 1, and a LIMIT would take that for the host's count and
+  // end a solve at once. Until the host writes ITERATIONS again, a LIMIT crosses as an operation that the
+  // core refuses, so that REFUSED shows it.
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_reset) begin
+      iterations_written <= 1'b0;
+    end else if (write_iterations) begin
+      iterations_written <= 1'b1;
+    end
+  end
+
   // held request data
   always_ff @(posedge cfg_clk) begin
     if (start_cross) begin
       request_command <= write_in;
-      request_op <= wdata_in[2:0];
+      request_op <= (wdata_in[2:0] == OP_LIMIT && !iterations_written) ? OP_REFUSED : wdata_in[2:0];
       request_field <= wdata_in[6:4];
     end
   end
--- a/rtl/hisq_register_core_side.sv
+++ b/rtl/hisq_register_core_side.sv
@@ -35,6 +35,7 @@
   localparam logic [2:0] OP_LOAD = 3'd1;
   localparam logic [2:0] OP_STORE = 3'd2;
   localparam logic [2:0] OP_SOLVE = 3'd3;
+  localparam logic [2:0] OP_LIMIT = 3'd4;
   localparam logic [2:0] FIELD_T = 3'd4;
 
   logic        request_seen;
@@ -46,11 +47,14 @@
   logic [2:0]  pending_field;
   logic        field_used;
   logic        code_valid;
+  logic        accept_start;
+  logic        accept_limit;
   logic        accept;
   logic        command_pulse;
   logic [5:0]  events;
   logic [5:0]  sticky;
   logic        copy_clock;
+  logic        iterations_clock;
   logic        response_clock;
 
   // request level from the cfg side
@@ -90,7 +94,11 @@
 
   assign field_used = pending_op == OP_LOAD || pending_op == OP_STORE;
   assign code_valid = pending_op <= OP_SOLVE && !(field_used && pending_field > FIELD_T);
-  assign accept = decide && pending_command && code_valid && !core_busy;
+  assign accept_start = decide && pending_command && code_valid && !core_busy;
+
+  // a LIMIT is taken only during a solve, and starts no command
+  assign accept_limit = decide && pending_command && pending_op == OP_LIMIT && core_busy && command_op == OP_SOLVE;
+  assign accept = accept_start || accept_limit;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -106,7 +114,7 @@
     if (rst) begin
       command_pulse <= 1'b0;
     end else begin
-      command_pulse <= accept;
+      command_pulse <= accept_start;
     end
   end
 
@@ -115,23 +123,38 @@
   // configuration copy
   clock_gate copy_gate (
     .clk         (clk),
-    .enable      (accept || rst),
+    .enable      (accept_start || rst),
     .test_enable (scan_en),
     .gated_clock (copy_clock)
   );
 
+  // LIMIT loads the iteration count alone, so the count has a gate of its own. An enable would put a
+  // multiplexer before each of its 16 flops, and one on copy_gate before each of the other 38.
+  clock_gate iterations_gate (
+    .clk         (clk),
+    .enable      (accept || rst),
+    .test_enable (scan_en),
+    .gated_clock (iterations_clock)
+  );
+
   always_ff @(posedge copy_clock) begin
     if (rst) begin
       command_op <= '0;
       command_field <= '0;
       config_mass <= '0;
       config_dot_point <= '0;
-      config_iterations <= '0;
     end else begin
       command_op <= pending_op;
       command_field <= pending_field;
       config_mass <= mass;
       config_dot_point <= dot_point;
+    end
+  end
+
+  always_ff @(posedge iterations_clock) begin
+    if (rst) begin
+      config_iterations <= '0;
+    end else begin
       config_iterations <= iterations;
     end
   end
@@ -143,7 +166,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       sticky <= '0;
-    end else if (accept) begin
+    end else if (accept_start) begin
       sticky <= events;
     end else begin
       sticky <= sticky | events;
--- a/rtl/hisq_sequencer.sv
+++ b/rtl/hisq_sequencer.sv
@@ -265,9 +265,11 @@
     end
   end
 
-  // the last iteration is known long before the direction pass ends
+  // The last iteration is known long before the direction pass ends. A LIMIT can lower the count to the
+  // iterations done or below, and the solve then ends with the iteration in progress. The sum takes 17 bits
+  // so that it never wraps.
   always_ff @(posedge clk) begin
-    last_iteration <= iteration + 16'd1 == config_iterations;
+    last_iteration <= {1'b0, iteration} + 17'd1 >= {1'b0, config_iterations};
   end
 
   // counts of each phase
