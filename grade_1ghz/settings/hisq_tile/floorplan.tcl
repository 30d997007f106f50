set core_utilization 0.58
set core_aspect 2.0
set site_name asap7sc7p5t
set row_margin 2
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M6
set corridor_layer M6
set corridor_share [expr {1.0 / 3.0}]

# south edge, west to east; clk stands alone in the middle
set pin_layer M5
set pin_length 0.3
set pin_group_gap 2.0
set west_pin_groups {
    link {beat_link[*]}
    neighbor {beat_vector[*] beat_exponent[*] beat_valid beat_hop_first beat_site_first beat_site_last beat_conjugate beat_negate rst}
}
set east_pin_groups {
    result {result_data[*] result_valid result_overflow result_underflow}
    scan {scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
}
set clock_pin clk
