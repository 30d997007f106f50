# pins whose function the patch changes (HISQ cluster interface, Iteration limit); new gates and registers follow
u_sequencer.last_iteration$_DFF_P_ D
u_register_port.u_core_side.response_refused$_DFF_P_ D
u_register_port.u_core_side.config_iterations[*]$_SDFF_PP0_ CLK
u_register_port.u_cfg_side.request_op[*]$_DFFE_PP_ D
