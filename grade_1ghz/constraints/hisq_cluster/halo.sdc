# halo in and out, north edge
set halo_inputs [get_ports {halo_in_valid halo_in_data[*] halo_out_ready}]
set halo_outputs [get_ports {halo_in_ready halo_out_valid halo_out_data[*]}]
set_input_delay {*}$core_outside -max $halo_input_budget $halo_inputs
set_input_delay {*}$core_outside -min 0 $halo_inputs
set_output_delay {*}$core_outside -max $halo_output_budget $halo_outputs
set_output_delay {*}$core_outside -min 0 $halo_outputs
