# the 1 GHz speed grade: core clock at 1.000 ns
set tile_period 1000

# Budgets of the cluster's boundary registers beside the tile. Of the 1.000 ns period the cluster takes
# 0.60 ns each way for the channel and its repeaters (0.70 of 1.176 ns in release 1.1), which leaves
# 0.365 ns after uncertainty for the port buffer and wire to the tile's edge registers.
set tile_input_budget 600
set tile_output_budget 600
set tile_scan_budget [expr {0.4 * $tile_period}]

# scan_en low: flops take D and clock gates follow their enables
if {$tile_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
