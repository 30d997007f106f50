# the tile's abstract and timing views come from its own build
set tile_views build/tile/views
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}
set macro_lefs [list $platform/lef/fakeram_256x128.lef $tile_views/hisq_tile.lef]

# the SRAM has a typical view only, which serves every corner under a wider derate
set macro_liberty [dict create \
    SS [list $platform/lib/NLDM/fakeram_256x128.lib $tile_views/hisq_tile_ss.lib] \
    TT [list $platform/lib/NLDM/fakeram_256x128.lib $tile_views/hisq_tile_tt.lib] \
    FF [list $platform/lib/NLDM/fakeram_256x128.lib $tile_views/hisq_tile_ff.lib]]
