# pins whose function the patch changes (HISQ cluster interface, Register port and STATUS)
u_register_port.u_cfg_side.state[1]$_SDFFE_PP0P_ D
u_register_port.u_cfg_side.refused_sticky$_SDFFE_PP0P_ D
