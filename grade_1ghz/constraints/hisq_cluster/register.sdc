# register port, west edge, on cfg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[11] reg_addr[10] reg_addr[9] reg_addr[8] reg_addr[7] reg_addr[6]
    reg_addr[5] reg_addr[4] reg_addr[3] reg_addr[2] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$config_outside -max $register_budget $register_inputs
set_input_delay {*}$config_outside -min 0 $register_inputs
set_output_delay {*}$config_outside -max $register_budget $register_outputs
set_output_delay {*}$config_outside -min 0 $register_outputs

# Address bits 1 and 0 are ignored and reach nothing. Against the tree's reference pin each would
# become an endpoint without a check, so their delay counts from the clock's edge.
set ignored_address [get_ports {reg_addr[1] reg_addr[0]}]
set_input_delay -clock cfg_clk -max $register_budget $ignored_address
set_input_delay -clock cfg_clk -min 0 $ignored_address
