# link stream, south edge; link_ready takes the stream's budget because the fabric is far both ways
set link_inputs [get_ports {link_valid link_data[*]}]
set_input_delay {*}$core_outside -max $link_budget $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max $link_budget [get_ports link_ready]
set_output_delay {*}$core_outside -min 0 [get_ports link_ready]
