source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] procs.tcl]
source $settings/floorplan.tcl
set db [ord::get_db]
set tech [$db getTech]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}
proc dbu {value} {
    return [ord::microns_to_dbu $value]
}
proc whole {value step} {
    return [expr {int(floor($value / $step + 1e-6))}]
}

# sizes of the site, the SRAM and the tile
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set tile [$db findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
puts [format "floorplan: site %.3f x %.3f um, %s %.3f x %.3f um, %s %.3f x %.3f um" \
    $site_width $row_height $sram_master $sram_width $sram_height $tile_master $tile_width $tile_height]

# SRAMs by field and bank, tiles by name
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp $sram_name_pattern [$inst getName] -> field bank]} {
        error "floorplan: [$inst getName] names no field and bank"
    }
    dict set srams $field$bank $inst
}
foreach name [concat {*}$sram_pairs] {
    if {![dict exists $srams $name]} {
        error "floorplan: no SRAM of bank $name"
    }
}
if {[dict size $srams] != [llength [concat {*}$sram_pairs]]} {
    error "floorplan: [dict size $srams] SRAMs for [llength [concat {*}$sram_pairs]] places"
}
set tile_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        incr tile_count
    }
}
if {$tile_count != [dict size $tile_slots]} {
    error "floorplan: $tile_count tiles for [dict size $tile_slots] slots"
}
set columns 0
set rows 0
dict for {name slot} $tile_slots {
    if {[$block findInst $name] eq "NULL" || [[[$block findInst $name] getMaster] getName] ne $tile_master} {
        error "floorplan: no tile $name"
    }
    set columns [expr {max($columns, [lindex $slot 0] + 1)}]
    set rows [expr {max($rows, [lindex $slot 1] + 1)}]
}

# width: the SRAM band against the tile grid
set sram_step [expr {ceil($sram_width / $site_width - 1e-6) * $site_width}]
set east_offset [expr {round(($sram_width + $sram_channel) / $site_width) * $site_width}]
set pair_channel [expr {$east_offset - $sram_width}]
set pair_gap [expr {ceil($sram_pair_gap / $site_width - 1e-6) * $site_width}]
set pair_width [expr {$east_offset + $sram_step + $pair_gap}]
set band_width [expr {[llength $sram_pairs] * $pair_width}]
set channel_width [expr {[whole $tile_channel $site_width] * $site_width}]
set grid_width [expr {$columns * $tile_width + ($columns - 1) * $channel_width}]
set core_width [expr {ceil(max($band_width, $grid_width) / $site_width - 1e-6) * $site_width}]
puts [format "floorplan: band %d pairs x (%.3f + %.3f channel + %.3f, each SRAM on the site grid, + %.3f gap) = %.3f um" \
    [llength $sram_pairs] $sram_width $pair_channel $sram_step $pair_gap $band_width]
puts [format "floorplan: tile grid %d x %.3f + %d x %.3f channel = %.3f um" \
    $columns $tile_width [expr {$columns - 1}] $channel_width $grid_width]
puts [format "floorplan: core width max(%.3f, %.3f) on the site grid = %.3f um" $band_width $grid_width $core_width]

# height in rows: the band, and under it the link strip, the tile grid and the logic strip
set band_rows [expr {int(ceil($sram_height / $row_height - 1e-6))}]
set channel_rows [whole $tile_channel $row_height]
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set south_rows [expr {int(ceil($south_strip_height / $row_height - 1e-6))}]
set strip_rows [expr {int(ceil($strip_height / $row_height - 1e-6))}]
set grid_rows [expr {$rows * $tile_rows + ($rows - 1) * $channel_rows}]
set rows_least [expr {$south_rows + $grid_rows + $strip_rows}]
puts [format "floorplan: least height (%d band + %d south + %d x %d tile + %d x %d channel + %d strip) rows x %.3f = %.3f um" \
    $band_rows $south_rows $rows $tile_rows [expr {$rows - 1}] $channel_rows $strip_rows $row_height \
    [expr {($band_rows + $rows_least) * $row_height}]]

# die at the aspect ratio; the logic strip takes the rows left over, or the core widens
set die_width [expr {$core_width + 2 * $edge_margin}]
set core_rows [expr {[whole [expr {$die_width / $die_aspect - 2 * $edge_margin}] $row_height] - $band_rows}]
if {$core_rows < $rows_least} {
    set core_rows $rows_least
    set core_width [expr {ceil(((($band_rows + $core_rows) * $row_height + 2 * $edge_margin) * $die_aspect - 2 * $edge_margin) / $site_width - 1e-6) * $site_width}]
    set die_width [expr {$core_width + 2 * $edge_margin}]
    puts [format "floorplan: the height binds, core widened to %.3f um" $core_width]
}
puts [format "floorplan: die %.3f / %.1f = %.3f um high, less 2 x %.3f margin = %d rows, less %d band rows = %d rows" \
    $die_width $die_aspect [expr {$die_width / $die_aspect}] $edge_margin [expr {$band_rows + $core_rows}] $band_rows $core_rows]

proc initialize {} {
    global site_name die_width edge_margin core_width core_height die_height band_rows core_rows row_height platform
    set core_height [expr {($band_rows + $core_rows) * $row_height}]
    set die_height [expr {$core_height + 2 * $edge_margin}]
    initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $edge_margin $edge_margin [expr {$edge_margin + $core_width}] [expr {$edge_margin + $core_height}]]
    source $platform/openRoad/make_tracks.tcl
}

# a macro's signal pins on the tracks of their layer: where its first pin falls, and the tracks
proc pin_track {master orientation} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [$box getTechLayer]
        set grid [[ord::get_db_block] findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
            set tracks [$grid getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$orientation eq "MY"} {
                set centre [expr {[$master getWidth] - $centre}]
            }
        } else {
            set tracks [$grid getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        return [list $centre [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    }
}

# the first step from start, going by direction (1 or -1), that puts the pins on their tracks
proc on_track {master orientation origin step start direction} {
    lassign [pin_track $master $orientation] centre first pitch
    for {set index $start} {abs($index - $start) < $pitch} {incr index $direction} {
        if {($origin + $index * $step + $centre - $first) % $pitch == 0} {
            return $index
        }
    }
    error "floorplan: no place on the tracks for [$master getName]"
}

# The SRAM band stays flush with the north core edge and its pins on the M4 tracks, so the core
# loses the rows down to the first row at which the pins fall on a track.
initialize
set core_x $edge_margin
set core_y $edge_margin
set aligned [on_track $sram MY [dbu $core_y] [dbu $row_height] $core_rows -1]
if {$aligned != $core_rows} {
    set core_rows $aligned
    initialize
}
set strip_rows [expr {$strip_rows + $core_rows - $rows_least}]
set_routing_layers -signal $signal_layers
puts [format "floorplan: %d rows under the band, with its pins on track; logic strip %d rows = %.3f um" \
    $core_rows $strip_rows [expr {$strip_rows * $row_height}]]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f, core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

# SRAM band
set band_x [expr {$core_x + round(($core_width - $band_width) / 2.0 / $site_width) * $site_width}]
set band_y [expr {$core_y + $core_rows * $row_height}]
set pair_x $band_x
foreach pair $sram_pairs {
    lassign $pair west east
    place_macro -macro_name [[dict get $srams $west] getName] -location [list $pair_x $band_y] -orientation MY -exact
    place_macro -macro_name [[dict get $srams $east] getName] -location [list [expr {$pair_x + $east_offset}] $band_y] -orientation R0 -exact
    set pair_x [expr {$pair_x + $pair_width}]
}
puts [format "floorplan: SRAM band from x %.3f to %.3f, y %.3f to %.3f um, %.3f um under the core edge" \
    $band_x [expr {$band_x + $band_width}] $band_y [expr {$band_y + $sram_height}] [expr {$band_rows * $row_height - $sram_height}]]

# Tile columns from the west, each as far east as its channel allows with the link pins on the M5
# tracks; the grid then stands within a few sites of the centre.
set grid_x [expr {$core_x + round(($core_width - $grid_width) / 2.0 / $site_width) * $site_width}]
set grid_y [expr {$core_y + $south_rows * $row_height}]
set column_x {}
set start [whole [expr {$grid_x - $core_x}] $site_width]
for {set column 0} {$column < $columns} {incr column} {
    set site [on_track $tile R0 [dbu $core_x] [dbu $site_width] $start [expr {$column ? -1 : 1}]]
    lappend column_x [expr {$core_x + $site * $site_width}]
    set start [expr {$site + [whole $tile_width $site_width] + [whole $tile_channel $site_width]}]
}
dict for {name slot} $tile_slots {
    lassign $slot column row
    set y [expr {$grid_y + $row * ($tile_rows + $channel_rows) * $row_height}]
    place_macro -macro_name $name -location [list [lindex $column_x $column] $y] -orientation R0 -exact
}
set grid_x [lindex $column_x 0]
set grid_end [expr {[lindex $column_x end] + $tile_width}]
set strip_y [expr {$grid_y + $grid_rows * $row_height}]
puts [format "floorplan: tile columns at x %s um, channels %s um" [join [lmap x $column_x { format %.3f $x }] ", "] \
    [join [lmap west [lrange $column_x 0 end-1] east [lrange $column_x 1 end] { format %.3f [expr {$east - $west - $tile_width}] }] ", "]]
puts [format "floorplan: tile grid from x %.3f to %.3f (%.3f um west, %.3f um east), y %.3f to %.3f um" \
    $grid_x $grid_end [expr {$grid_x - $core_x}] [expr {$core_x + $core_width - $grid_end}] $grid_y $strip_y]
puts [format "floorplan: logic strip y %.3f to %.3f um" $strip_y $band_y]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# the tile's corridor: the widest band of its height with no M6 shape
set m6 [$tech findLayer M6]
set corridor [free_band $tile $m6]
puts [format "floorplan: tile M6 corridor from %.3f to %.3f um of %.3f um" \
    [microns [lindex $corridor 0]] [microns [lindex $corridor 1]] $tile_height]

# The tile's abstract shows only what it has built, so the top keeps off M1 to M5 over it, and off M6
# outside its corridor, above the depth of its pins.
set pin_depth 0
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_depth [expr {max($pin_depth, [$box yMax])}]
        }
    }
}
set keep_out [expr {$pin_depth + 2 * [[$tech findLayer M5] getPitch]}]
dict for {name slot} $tile_slots {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [expr {[$box yMin] + $keep_out}] [$box xMax] [$box yMax]
    }
    odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] + $keep_out}] [$box xMax] [expr {[$box yMin] + [lindex $corridor 0]}]
    odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] + [lindex $corridor 1]}] [$box xMax] [$box yMax]
}
puts [format "floorplan: tiles blocked to placement, and to routing above %.3f um of pins" [microns $keep_out]]

# pin channels between the SRAMs of a pair, left to buffers; the gaps between pairs take no cell
set previous ""
foreach pair $sram_pairs {
    set west [[dict get $srams [lindex $pair 0]] getBBox]
    set east [[dict get $srams [lindex $pair 1]] getBBox]
    set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
    $blockage setSoft
    if {$previous ne ""} {
        odb::dbBlockage_create $block [$previous xMax] [$previous yMin] [$west xMin] [$west yMax]
    }
    set previous $east
}

# pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    return $names
}

# names evenly along an edge from start to end, in microns, each on a track of the layer
proc place_along {names edge layer start end} {
    global block pin_length die_width die_height
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set vertical [expr {$edge in {south north}}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set offset [microns [lindex $tracks 0]]
    set track [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    set width [microns [$tech_layer getWidth]]
    set pitch [expr {floor(($end - $start) / [llength $names] / $track) * $track}]
    if {$pitch < $track} {
        error "floorplan: [llength $names] pins do not fit $edge from $start to $end um"
    }
    set position [expr {$start + $pitch / 2.0}]
    foreach name $names {
        set along [expr {$offset + round(($position - $offset) / $track) * $track}]
        switch $edge {
            south { set location [list $along [expr {$pin_length / 2.0}]] }
            north { set location [list $along [expr {$die_height - $pin_length / 2.0}]] }
            west { set location [list [expr {$pin_length / 2.0}] $along] }
        }
        set size [expr {$vertical ? [list $width $pin_length] : [list $pin_length $width]}]
        place_pin -pin_name $name -layer $layer -pin_size $size -location $location
        set position [expr {$position + $pitch}]
    }
    return $pitch
}

# south: each tile's link slot under its column, clk at the middle of the edge
set slot_width [llength [lsearch -all -glob [lmap mterm [$tile getMTerms] { $mterm getName }] "$link_slot_pin\\\[*"]]
set middle [expr {$die_width / 2.0}]
for {set column 0} {$column < $columns} {incr column} {
    set names {}
    foreach row [lsort -integer [lmap {name slot} $tile_slots { expr {[lindex $slot 0] == $column ? [lindex $slot 1] : [continue]} }]] {
        foreach {name slot} $tile_slots {
            if {$slot ne [list $column $row]} continue
            regexp {([0-9]+)$} $name -> index
            for {set bit 0} {$bit < $slot_width} {incr bit} {
                lappend names "$link_port\[[expr {$index * $slot_width + $bit}]\]"
            }
        }
    }
    set start [lindex $column_x $column]
    set end [expr {$start + $tile_width}]
    if {$start < $middle && $middle < $end} {
        set names [concat $names $south_pin_extras]
        set half [expr {[llength $names] / 2}]
        place_along [lrange $names 0 [expr {$half - 1}]] south $south_pin_layer $start [expr {$middle - $pin_group_gap}]
        place_along [lrange $names $half end] south $south_pin_layer [expr {$middle + $pin_group_gap}] $end
        place_along [list $clock_pin] south $south_pin_layer [expr {$middle - 0.5}] [expr {$middle + 0.5}]
    } else {
        set pitch [place_along $names south $south_pin_layer $start $end]
        puts [format "floorplan: %d link pins under tile column %d at a pitch of %.3f um" [llength $names] $column $pitch]
    }
}

# north: halo and reduction groups over the band, their registers below on the strip's north edge
proc place_groups {groups edge layer start end} {
    global pin_group_gap
    set lists [lmap {group patterns} $groups { port_names $patterns }]
    set count [llength [concat {*}$lists]]
    set share [expr {($end - $start - ([llength $lists] - 1) * $pin_group_gap) / $count}]
    set position $start
    foreach names $lists {
        set length [expr {[llength $names] * $share}]
        set pitch [place_along $names $edge $layer $position [expr {$position + $length}]]
        set position [expr {$position + $length + $pin_group_gap}]
    }
    puts [format "floorplan: %d pins on the %s edge at a pitch of %.3f um" $count $edge $pitch]
}
place_groups $north_pin_groups north $north_pin_layer $band_x [expr {$band_x + $band_width}]

# west: register port, clocks and scan, from the band down to the top tile row
set west_top [expr {$band_y - $pin_group_gap}]
set west_bottom [expr {$grid_y + ($rows - 1) * ($tile_rows + $channel_rows) * $row_height}]
set west_groups {}
foreach {group patterns} $west_pin_groups {
    set west_groups [linsert $west_groups 0 $group $patterns]
}
place_groups $west_groups west $west_pin_layer $west_bottom $west_top

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports without a place, such as [lrange $unplaced 0 4]"
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 1_floorplan
