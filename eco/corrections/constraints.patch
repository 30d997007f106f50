--- a/constraints/hisq_cluster/clock.sdc
+++ b/constraints/hisq_cluster/clock.sdc
@@ -16,7 +16,7 @@
 set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
 
-# scan_en selects the mode: 0 in func, 1 in shift
+# func holds scan_en at 0; shift and layout leave it free, so that it is timed to every scan flop and clock gate
 if {$cluster_scan_enable ne "free"} {
     set_case_analysis $cluster_scan_enable [get_ports scan_en]
 }
--- a/constraints/hisq_cluster/layout.sdc
+++ b/constraints/hisq_cluster/layout.sdc
@@ -2,7 +2,9 @@
 source [file join [file dirname [info script]] func.sdc]
 set cluster_scan_enable free
 
-# scan_en switches only in shift, where its budget is 4 ns of a 10 ns period. Left free here so that
-# its tree and the shift paths get built and repaired, it takes no budget of the func period, which
-# would size a tree of 15,000 loads for a timing that never occurs.
+# scan_en is timed on both clocks here, with the hold of shift mode, so that hold repair reaches the
+# cfg_clk flops too. It takes no budget of the func periods: its tree then has one core period to reach
+# every flop, against the 6 ns that shift mode leaves it, and a budget on one clock would count against
+# the crossing bound of one core period into the other clock's flops.
 set scan_enable_budget 0
+set config_scan_enable_budget 0
--- a/constraints/hisq_cluster/scan.sdc
+++ b/constraints/hisq_cluster/scan.sdc
@@ -4,12 +4,17 @@
 set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
     scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
 
-# scan_en is timed on clk alone; where it reaches the cfg_clk side the crossing bound holds it
+# scan_en on both clocks, so that setup and hold are checked in each domain
 if {![info exists scan_enable_budget]} {
     set scan_enable_budget $core_scan_budget
 }
+if {![info exists config_scan_enable_budget]} {
+    set config_scan_enable_budget $config_scan_budget
+}
 set_input_delay {*}$core_outside -max $scan_enable_budget [get_ports scan_en]
 set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
+set_input_delay {*}$config_outside -max $config_scan_enable_budget -add_delay [get_ports scan_en]
+set_input_delay {*}$config_outside -min 0 -add_delay [get_ports scan_en]
 set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
 set_input_delay {*}$core_outside -min 0 $core_scan_inputs
 set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
--- a/constraints/hisq_cluster/shift.sdc
+++ b/constraints/hisq_cluster/shift.sdc
@@ -1,6 +1,6 @@
 set core_period 10000
 set config_period 10000
-set cluster_scan_enable 1
+set cluster_scan_enable free
 
 # tester timing on every port
 set link_budget [expr {0.4 * $core_period}]
--- a/constraints/hisq_tile/layout.sdc
+++ b/constraints/hisq_tile/layout.sdc
@@ -1,2 +1,4 @@
 # func timing with scan_en left free, so that placement and repair also time the shift paths and the scan_en tree
 source [file join [file dirname [info script]] func.sdc]
+
+# scan_en keeps 40% of the func period: a tighter setup than the 4 ns of 10 ns in shift mode, and the same hold
--- a/constraints/hisq_tile/shift.sdc
+++ b/constraints/hisq_tile/shift.sdc
@@ -5,5 +5,4 @@
 set tile_output_budget [expr {0.4 * $tile_period}]
 set tile_scan_budget [expr {0.4 * $tile_period}]
 
-# scan_en high: the chains shift and every clock gate is open
-set_case_analysis 1 [get_ports scan_en]
+# scan_en stays free, so that it is timed to every scan flop and clock gate
