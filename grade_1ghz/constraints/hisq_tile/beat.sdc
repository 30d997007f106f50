# link column, neighbor component and controls
set beat_inputs [get_ports {rst beat_*}]
set_input_delay {*}$tile_outside -max $tile_input_budget $beat_inputs
set_input_delay {*}$tile_outside -min 0 $beat_inputs
