# reduction port, north edge
set reduction_inputs [get_ports {red_sum_ready red_scalar_valid red_scalar_data[*]}]
set reduction_outputs [get_ports {red_sum_valid red_sum_data[*] red_scalar_ready}]
set_input_delay {*}$core_outside -max $reduction_budget $reduction_inputs
set_input_delay {*}$core_outside -min 0 $reduction_inputs
set_output_delay {*}$core_outside -max $reduction_budget $reduction_outputs
set_output_delay {*}$core_outside -min 0 $reduction_outputs
