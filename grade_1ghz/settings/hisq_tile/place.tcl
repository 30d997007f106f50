set place_density 0.66
set port_buffer BUFx2_ASAP7_75t_R

# setup repair before the clock tree aims this far past zero, in ps
set setup_margin 20
