set supply_pin_layer M9
set rails {width 0.018 pitch 0.54}

# M5 reaches the SRAMs' M4 pins, M7 the tiles' M6 pins, and M8 and M9 carry the bumps' current
set straps {
    M5 {width 0.12 pitch 2.7 offset 0.3}
    M6 {width 0.288 pitch 2.7 offset 0.513}
    M7 {width 0.544 pitch 10.8 offset 2.7}
    M8 {width 2.0 pitch 10.0 offset 2.5}
}

# cut pitches where the stock via arrays break the spacing of V6 and V8
set connects {
    {M1 M2} {}
    {M2 M5} {}
    {M5 M6} {}
    {M6 M7} 0.078
    {M7 M8} {}
    {M8 M9} 0.114
}
set sram_connect {M4 M5}
set sram_straps {width 0.12 pitch 2.7 offset 1.0}
set tile_connect {M6 M7}
set tile_cut_pitch 0.078

# resistance of the upper layers, which the platform leaves out
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Bumps of each rail on a square pitch, the other rail's between them. M9 straps of a rail run at these
# offsets from each column of its bumps, three under the pads and one between the columns, and each
# pad feeds the straps under it at points along its length.
set bump_pitch 50.0
set bump_pad 16.0
set bump_straps {width 2.0 offsets {-6.0 0.0 6.0 12.5}}
set bump_feed_pitch 4.0
