# The release's tile floorplan (flow/floorplan.tcl) with the outline fixed: the speed grade keeps release 1.1's.
source [file join [file dirname [info script]] .. .. flow load.tcl]
source $settings/floorplan.tcl
source $settings/scan.tcl
set db [ord::get_db]

file mkdir $build/reports
report_cell_mix $build/reports/synth_cells.rpt

# core from the synthesized area, each flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
# the core of release 1.1's tile, kept at the speed grade whatever the synthesized area: 174 rows of
# 0.27 um and 1,740 sites of 0.054 um, 93.96 x 46.98 um, in a die of 96.12 x 48.06 um
set rows 174
set sites 1740
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set margin_y [expr {$row_margin * $row_height}]
set margin_x [expr {$core_aspect * $margin_y}]
puts [format "floorplan: cell area with scan twins %.1f um2 in a core of %d rows and %d sites, %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $rows $sites $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
puts [format "floorplan: die %.3f x %.3f um with margins %.3f um east and west, %.3f um north and south" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}] $margin_x $margin_y]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space [list $margin_y $margin_y $margin_x $margin_x]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# corridor band for the cluster's buses, closed to the tile's own wires
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set die_width [ord::dbu_to_microns [$die dx]]
set corridor_pitch [ord::dbu_to_microns [[[$db getTech] findLayer $corridor_layer] getPitchY]]
set corridor_low [expr {floor($die_height * (1.0 - $corridor_share) / 2.0 / $corridor_pitch) * $corridor_pitch}]
set corridor_high [expr {ceil($die_height * (1.0 + $corridor_share) / 2.0 / $corridor_pitch) * $corridor_pitch}]
odb::dbObstruction_create $block [[$db getTech] findLayer $corridor_layer] \
    0 [ord::microns_to_dbu $corridor_low] [$die xMax] [ord::microns_to_dbu $corridor_high]
puts [format "floorplan: %s corridor from %.3f to %.3f um of %.3f um" $corridor_layer $corridor_low $corridor_high $die_height]

# pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    return $names
}
proc group_names {groups} {
    set names {}
    dict for {group patterns} $groups {
        lappend names [port_names $patterns]
    }
    return $names
}
set west [group_names $west_pin_groups]
set east [group_names $east_pin_groups]
set west_count [llength [concat {*}$west]]
set east_count [llength [concat {*}$east]]
set tracks [[$block findTrackGrid [[$db getTech] findLayer $pin_layer]] getGridX]
set track_offset [ord::dbu_to_microns [lindex $tracks 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set half [expr {$die_width / 2.0}]
set most [expr {max($west_count, $east_count)}]
set pin_pitch [expr {floor(($half - 3 * $pin_group_gap) / $most / $track_pitch) * $track_pitch}]
puts [format "floorplan: %d pins west and %d east of %s at a pitch of %.3f um" $west_count $east_count $clock_pin $pin_pitch]

proc place_row {groups start} {
    global pin_layer pin_length pin_pitch pin_group_gap track_offset track_pitch
    set x $start
    foreach names $groups {
        foreach name $names {
            set track [expr {round(($x - $track_offset) / $track_pitch)}]
            place_pin -pin_name $name -layer $pin_layer -pin_size [list 0.024 $pin_length] \
                -location [list [expr {$track_offset + $track * $track_pitch}] [expr {$pin_length / 2.0}]]
            set x [expr {$x + $pin_pitch}]
        }
        set x [expr {$x + $pin_group_gap}]
    }
}
set west_span [expr {($west_count - 1) * $pin_pitch + ([llength $west] - 1) * $pin_group_gap}]
place_row $west [expr {$half - $pin_group_gap - $west_span}]
place_row [list [list $clock_pin]] $half
place_row $east [expr {$half + $pin_group_gap}]

save_stage 1_floorplan
