# the 1 GHz speed grade: core clock at 1.000 ns; the port budgets below stay in ns as specified
set core_period 1000
set config_period 5000
set cluster_scan_enable 0

# budgets of the specification's port table
set link_budget 600
set halo_input_budget 470
set halo_output_budget 530
set reduction_budget 640
set register_budget 2000
set core_scan_budget [expr {0.4 * $core_period}]
set config_scan_budget [expr {0.4 * $config_period}]
