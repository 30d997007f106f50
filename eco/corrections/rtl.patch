--- a/rtl/hisq_register_cfg_side.sv
+++ b/rtl/hisq_register_cfg_side.sv
@@ -164,11 +164,12 @@
           end
         end
         ACKNOWLEDGE: begin
-          // An acknowledge hidden by a core reset does not count, so the held access runs again.
-          if (core_reset) begin
-            state <= IDLE;
-          end else begin
+          // A local access has already acted, so a core reset only holds its acknowledge until the reset
+          // ends. A crossing access is repeated after the reset, and the core decides it afresh.
+          if (!core_reset) begin
             state <= REST;
+          end else if (cross_access) begin
+            state <= IDLE;
           end
         end
         default: begin
@@ -268,10 +269,11 @@
     end
   end
 
+  // a refusal that meets a core reset is not counted, since the repeated command is decided again
   always_ff @(posedge cfg_clk) begin
     if (cfg_reset) begin
       refused_sticky <= 1'b0;
-    end else if (refused_pending && refused_captured) begin
+    end else if (refused_pending && refused_captured && !core_reset) begin
       refused_sticky <= 1'b1;
     end else if (write_clear && wdata_in[14]) begin
       refused_sticky <= 1'b0;
--- a/rtl/hisq_sequencer.sv
+++ b/rtl/hisq_sequencer.sv
@@ -91,6 +91,7 @@
 
   localparam int UPDATE_SLOT = (18 + VECTOR_MULTIPLIERS - 1) / VECTOR_MULTIPLIERS;
   localparam int DIRECTION_SLOT = ((6 + VECTOR_MULTIPLIERS - 1) / VECTOR_MULTIPLIERS < 2) ? 2 : (6 + VECTOR_MULTIPLIERS - 1) / VECTOR_MULTIPLIERS;
+  localparam int SLOT_BITS = $clog2((UPDATE_SLOT > DIRECTION_SLOT) ? UPDATE_SLOT : DIRECTION_SLOT);
 
   typedef enum logic [3:0] {
     IDLE,
@@ -144,7 +145,7 @@
   logic [10:0]       store_index;
   logic              store_request;
 
-  logic [2:0]        slot_phase;
+  logic [SLOT_BITS-1:0] slot_phase;
   logic [10:0]       vector_index;
   logic              vector_reading;
   logic              operand_late;
@@ -524,10 +525,10 @@
       slot_phase <= '0;
       vector_index <= '0;
     end else if (state == UPDATE || state == DIRECTION) begin
-      if (slot_phase == ((state == UPDATE) ? 3'(UPDATE_SLOT - 1) : 3'(DIRECTION_SLOT - 1))) begin
+      if (slot_phase == ((state == UPDATE) ? SLOT_BITS'(UPDATE_SLOT - 1) : SLOT_BITS'(DIRECTION_SLOT - 1))) begin
         slot_phase <= '0;
       end else begin
-        slot_phase <= slot_phase + 3'd1;
+        slot_phase <= slot_phase + SLOT_BITS'(1);
       end
       if (vector_reading) begin
         vector_index <= vector_index + 11'd1;
@@ -535,7 +536,7 @@
     end
   end
 
-  assign vector_reading = (state == UPDATE || state == DIRECTION) && slot_phase == 3'd0 && !vector_index[10];
+  assign vector_reading = (state == UPDATE || state == DIRECTION) && slot_phase == '0 && !vector_index[10];
   assign vector_read_valid = vector_reading;
   assign vector_read_fields = (state == UPDATE) ? 4'b1111 : 4'b0110;
   assign vector_read_index = vector_index[9:0];
