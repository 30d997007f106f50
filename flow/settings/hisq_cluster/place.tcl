set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
