set tile_period 10000

# tester timing on every port
set tile_input_budget [expr {0.4 * $tile_period}]
set tile_output_budget [expr {0.4 * $tile_period}]
set tile_scan_budget [expr {0.4 * $tile_period}]

# scan_en high: the chains shift and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
