# Picture of an ECO's cells in the routed cluster: the area round them, with the macros and the standard
# cells but no wires, the ECO's cells highlighted and their count. Run under openroad -gui.
# PICTURE_DEF: the ECO's final DEF; PICTURE_LEFS: the macros' LEFs; PICTURE: the PNG;
# PICTURE_BEFORE: the release's final DEF, whose instance names the ECO's cells are not among;
# PICTURE_RESOLUTION: um a pixel.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# the release's instance names, from the COMPONENTS section of its DEF
set before [dict create]
set channel [open $::env(PICTURE_BEFORE)]
set inside 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
        dict set before $name 1
    }
}
close $channel
if {[dict size $before] == 0} {
    error "picture: no components in $::env(PICTURE_BEFORE)"
}

# the ECO's cells: instances that the release does not have, fill, decap and taps left out
set cells {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} {
        continue
    }
    if {![dict exists $before [$inst getName]]} {
        lappend cells $inst
    }
}
if {[llength $cells] == 0} {
    error "picture: every cell of $::env(PICTURE_DEF) is in $::env(PICTURE_BEFORE)"
}
foreach inst $cells {
    set pattern [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} [$inst getName]]
    gui::select Inst $pattern "" "" true 0
}
set x0 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] yMax}]]
add_label -position [list [microns $x0] [expr {[microns $y1] + 4}]] -anchor "bottom left" -size 9 \
    "[llength $cells] cells that the ECO added, highlighted"
puts "picture: [llength $cells] cells within ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1]) um"

# the ECO's area with a margin, where its cells stand among the release's
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.08}]
set margin 25
save_image -area [list [expr {[microns $x0] - $margin}] [expr {[microns $y0] - $margin}] \
    [expr {[microns $x1] + $margin}] [expr {[microns $y1] + $margin}]] -resolution $resolution $::env(PICTURE)
