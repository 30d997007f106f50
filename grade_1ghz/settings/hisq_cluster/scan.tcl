set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan_enable_port scan_en
set scan_band_height 10.0

# chains 0 to 15 on clk end in tile chain i mod 2 of tile i / 2; chain 16 holds cfg_clk
set core_clock clk
set config_clock cfg_clk
set core_chains 16
set chain_tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set tile_chains_per_tile 2
set config_chain 16

# registers of sync_cell instances, which the RTL names *_sync: the unit and the stage
set synchronizer_pattern {^(.*_sync)[.]stage\[([0-9]+)\]}
