set place_density 0.66
set port_buffer BUFx2_ASAP7_75t_R
