set core_period 10000
set config_period 10000
set cluster_scan_enable 1

# tester timing on every port
set link_budget [expr {0.4 * $core_period}]
set halo_input_budget [expr {0.4 * $core_period}]
set halo_output_budget [expr {0.4 * $core_period}]
set reduction_budget [expr {0.4 * $core_period}]
set register_budget [expr {0.4 * $config_period}]
set core_scan_budget [expr {0.4 * $core_period}]
set config_scan_budget [expr {0.4 * $config_period}]
