set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$tile_outside -max $tile_scan_budget $scan_inputs
set_input_delay {*}$tile_outside -min 0 $scan_inputs
set_output_delay {*}$tile_outside -max $tile_scan_budget [get_ports scan_out*]
set_output_delay {*}$tile_outside -min 0 [get_ports scan_out*]
