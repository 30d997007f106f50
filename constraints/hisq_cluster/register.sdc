# register port, west edge, on cfg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$config_outside -max $register_budget $register_inputs
set_input_delay {*}$config_outside -min 0 $register_inputs
set_output_delay {*}$config_outside -max $register_budget $register_outputs
set_output_delay {*}$config_outside -min 0 $register_outputs
