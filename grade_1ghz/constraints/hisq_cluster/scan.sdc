# chains 0 to 15 on clk, chain 16 on cfg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# scan_en is timed on clk alone; where it reaches the cfg_clk side the crossing bound holds it
if {![info exists scan_enable_budget]} {
    set scan_enable_budget $core_scan_budget
}
set_input_delay {*}$core_outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$config_outside -max $config_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$config_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$config_outside -max $config_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$config_outside -min 0 [get_ports {scan_out[16]}]
