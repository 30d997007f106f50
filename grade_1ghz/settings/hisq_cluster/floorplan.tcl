set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set die_aspect 1.4
set edge_margin 1.08

# SRAM band along the north core edge, pairs from west to east, pins facing the pair's channel
set sram_master fakeram_256x128
set sram_name_pattern {u_sram_([xrpqt])([0-3])}
set sram_pairs {{x0 x1} {x2 x3} {r0 r1} {p0 p1} {t0 t1} {t2 t3} {p2 p3} {r2 r3} {q0 q1} {q2 q3}}
set sram_channel 7.8

# SRAMs of neighbouring pairs keep apart, since their M4 obstructions reach their edges
set sram_pair_gap 0.2

# logic strip under the band, tile grid under the strip, link strip along the south edge
set strip_height 30.0
set tile_master hisq_tile
set tile_channel 10.0
set south_strip_height 4.0

# slots as {column row} from the south-west; the centre slot stays free for the feeder and sequencer
set tile_slots {
    u_tile0 {0 0} u_tile1 {1 0} u_tile2 {2 0}
    u_tile3 {0 1} u_tile4 {2 1}
    u_tile5 {0 2} u_tile6 {1 2} u_tile7 {2 2}
}
set link_port link_data
set link_slot_pin beat_link

# pins: link slots south under their tile column, clk at the middle; north over the band; west beside the strip
set south_pin_layer M5
set north_pin_layer M5
set west_pin_layer M4
set pin_length 0.3
set pin_group_gap 2.0
set clock_pin clk
set south_pin_extras {link_valid link_ready}
set north_pin_groups {
    halo_in {halo_in_valid halo_in_ready halo_in_data[*]}
    halo_out {halo_out_valid halo_out_ready halo_out_data[*]}
    reduction_sum {red_sum_valid red_sum_ready red_sum_data[*]}
    reduction_scalar {red_scalar_valid red_scalar_ready red_scalar_data[*]}
}
set west_pin_groups {
    register {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rdata[*] reg_ack}
    clocks {cfg_clk cfg_rst_n rst_n}
    scan {scan_en scan_in[*] scan_out[*]}
}
