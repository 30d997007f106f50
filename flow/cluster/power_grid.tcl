source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] procs.tcl]
source $settings/floorplan.tcl
source $settings/power_grid.tcl
dict for {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Bumps: each rail on a square pitch, the other rail's bumps centred between them, the whole
# array centred on the die; the M9 straps of a rail follow its columns of pads.
set die [$block getDieArea]
set step [expr {$bump_pitch / 2.0}]
set columns [expr {int(floor(([ord::dbu_to_microns [$die dx]] - $bump_pad) / $step)) + 1}]
set rows [expr {int(floor(([ord::dbu_to_microns [$die dy]] - $bump_pad) / $step)) + 1}]
set first_x [expr {([ord::dbu_to_microns [$die dx]] - ($columns - 1) * $step) / 2.0}]
set first_y [expr {([ord::dbu_to_microns [$die dy]] - ($rows - 1) * $step) / 2.0}]
set core [$block getCoreArea]
foreach net {VDD VSS} parity {0 1} {
    foreach offset [dict get $bump_straps offsets] {
        set x [expr {$first_x + $parity * $step + $offset - [ord::dbu_to_microns [$core xMin]]}]
        dict set bump_offsets $net,$offset [expr {fmod(fmod($x, $bump_pitch) + $bump_pitch, $bump_pitch)}]
    }
}
puts [format "bumps: %d x %d places at a %.1f um step from %.3f %.3f um, M9 straps at %s um from each column" \
    $columns $rows $step $first_x $first_y [join [dict get $bump_straps offsets] ", "]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the core, the tiles' obstructions keeping M5 and M6 off them
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer {M1 M2} {
    add_pdn_stripe -grid core -layer $layer -followpins -offset 0 \
        -width [dict get $rails width] -pitch [dict get $rails pitch]
}
dict for {layer strap} $straps {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
dict for {key offset} $bump_offsets {
    add_pdn_stripe -grid core -layer $supply_pin_layer -nets [lindex [split $key ,] 0] \
        -width [dict get $bump_straps width] -pitch $bump_pitch -offset $offset
}
dict for {layers cut_pitch} $connects {
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers $layers
    } else {
        add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
    }
}

# SRAMs through M5 straps of their own over their M4 pins, tiles through their M6 pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer [lindex $sram_connect 1] -width [dict get $sram_straps width] \
    -pitch [dict get $sram_straps pitch] -offset [dict get $sram_straps offset]
add_pdn_connect -grid sram -layers $sram_connect
add_pdn_connect -grid sram -layers {M5 M6}
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tile -layers $tile_connect -cut_pitch $tile_cut_pitch

# The corridor over each tile is kept for the buses: an obstruction there keeps the M6 straps out
# while the grid is built, and goes after it.
set m6 [[ord::get_db_tech] findLayer M6]
set corridor [free_band [[ord::get_db] findMaster $tile_master] $m6]
set corridor_keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    lappend corridor_keep_outs [odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] + [lindex $corridor 0]}] \
        [$box xMax] [expr {[$box yMin] + [lindex $corridor 1]}]]
}
pdngen
foreach obstruction $corridor_keep_outs {
    odb::dbObstruction_destroy $obstruction
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# each bump feeds the straps of its net under its pad at points along them: the sign-off's supply sources
set top_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {$column % 2 != $row % 2} continue
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$first_x + $column * $step}]
        set bump_y [expr {$first_y + $row * $step}]
        set points {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
                set x [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
                if {abs($x - $bump_x) > $bump_pad / 2.0} continue
                for {set y [expr {$bump_y - $bump_pad / 2.0 + $bump_feed_pitch / 2.0}]} {$y < $bump_y + $bump_pad / 2.0} {set y [expr {$y + $bump_feed_pitch}]} {
                    if {[ord::microns_to_dbu $y] > [$box yMin] && [ord::microns_to_dbu $y] < [$box yMax]} {
                        lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $y]
                    }
                }
            }
        }
        if {![llength $points]} {
            error [format "bumps: no %s strap on %s under the bump at %.3f %.3f um" $net $supply_pin_layer $bump_x $bump_y]
        }
        dict lappend sources $net {*}$points
        dict incr bumps $net
    }
}
set channel [open $build/power_sources.toml w]
puts $channel "# generated by flow/cluster/power_grid.tcl from the M9 straps under each bump; do not edit"
puts $channel "\[power\]"
foreach net {VDD VSS} {
    puts $channel "sources.$net = \["
    puts $channel "    [join [dict get $sources $net] ",\n    "]"
    puts $channel "\]"
}
close $channel
foreach net {VDD VSS} {
    puts [format "bumps: %d %s bumps on a %.1f um pitch, %d feed points on %s" \
        [dict get $bumps $net] $net $bump_pitch [llength [dict get $sources $net]] $supply_pin_layer]
}

save_stage 2_power_grid
