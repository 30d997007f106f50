set tile_period 1176

# budgets of the cluster's boundary registers beside the tile
set tile_input_budget 700
set tile_output_budget 700
set tile_scan_budget [expr {0.4 * $tile_period}]

# scan_en low: flops take D and clock gates follow their enables
if {$tile_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
