set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R

# setup repair before the clock tree aims this far past zero, in ps; the 60 ps of attempt 2 cost more at
# global routing than they gained (run record "Speed grade at 1 GHz, closure")
set setup_margin 20
