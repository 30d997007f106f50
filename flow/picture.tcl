set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}]

# the floorplan view takes openroad -gui, since display controls and labels are ignored without it
if {[info exists ::env(PICTURE_VIEW)] && $::env(PICTURE_VIEW) eq "floorplan"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    proc microns {dbu} {
        return [ord::dbu_to_microns $dbu]
    }

    # macros, the top's blockages over the tiles and the pins, without supply or signal wires
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true

    # bank names on the SRAMs, which are too narrow for their instance names
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[regexp {^u_sram_(\w+)\.} [$inst getName] -> bank]} {
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            add_label -position [list $x $y] -anchor center -color black $bank
            lappend srams $box
        } else {
            lappend tiles $box
        }
    }

    # free centre slot of the tile grid, logic strip between the grid and the SRAM band
    set grid_x0 [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
    set grid_x1 [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
    set grid_y0 [tcl::mathfunc::min {*}[lmap box $tiles {$box yMin}]]
    set grid_y1 [tcl::mathfunc::max {*}[lmap box $tiles {$box yMax}]]
    set band_y0 [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
    set x [microns [expr {($grid_x0 + $grid_x1) / 2}]]
    set y [microns [expr {($grid_y0 + $grid_y1) / 2}]]
    add_label -position [list $x $y] -anchor center -size 9 "feeder, sequencer"
    set x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
    set y [microns [expr {($grid_y1 + $band_y0) / 2}]]
    add_label -position [list $x $y] -anchor center "logic strip"

    # buses of 16 bits or more named beside their pins: outside the north and south edges, inside the west edge
    set buses {}
    foreach bterm [$block getBTerms] {
        if {[regsub {\[\d+\]$} [$bterm getName] {} bus]} {
            dict lappend buses $bus [$bterm getBBox]
        }
    }
    dict for {bus boxes} $buses {
        if {[llength $boxes] < 16} {
            continue
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set x [microns [expr {($x0 + $x1) / 2}]]
        set y [microns [expr {($y0 + $y1) / 2}]]
        regsub {_data$} $bus {} name
        if {$x1 - $x0 > $y1 - $y0 && $y0 > ([$die yMin] + [$die yMax]) / 2} {
            add_label -position [list $x [expr {[microns [$die yMax]] + 12}]] -anchor center -size 8 $name
        } elseif {$x1 - $x0 > $y1 - $y0} {
            add_label -position [list $x [expr {[microns [$die yMin]] - 12}]] -anchor center -size 8 $name
        } else {
            add_label -position [list [expr {[microns [$die xMin]] + 2}] $y] -anchor "left center" -size 8 $name
        }
    }

    # margins take the bus names beyond the pins
    set area [list [expr {[microns [$die xMin]] - 14}] [expr {[microns [$die yMin]] - 20}] \
        [expr {[microns [$die xMax]] + 14}] [expr {[microns [$die yMax]] + 20}]]
    save_image -area $area -resolution $resolution $::env(PICTURE)
} else {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible true
    save_image -resolution $resolution $::env(PICTURE)
}
