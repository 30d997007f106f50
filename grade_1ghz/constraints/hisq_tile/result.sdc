set result_outputs [get_ports result_*]
set_output_delay {*}$tile_outside -max $tile_output_budget $result_outputs
set_output_delay {*}$tile_outside -min 0 $result_outputs
