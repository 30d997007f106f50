set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R

# Setup repair before the clock tree aims this far past zero, in ps. At 1 GHz the cluster loses 50 to 90 ps
# from placement to global routing (run record "Speed grade at 1 GHz, closure"), so placement aims further
# than the release's 20 ps.
set setup_margin 60

# Timing-driven placement weights the nets of more endpoints near the worst (20% in place of 10%): the
# misses left at global routing are long wires between registers that placement set far apart, and times
# the ports against the tree's latency.
set place_global_options {-timing_driven_nets_percentage 20 -virtual_cts}
