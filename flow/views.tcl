# a routed stage comes with its extracted parasitics and a built tree
set clock_tree_built [info exists ::env(STAGE_PARASITICS)]
source [file join [file dirname [info script]] load.tcl]
set views $build/views
file mkdir $views

if {$clock_tree_built} {
    read_spef $::env(STAGE_PARASITICS)
} else {
    estimate_parasitics -placement
}
set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $views/$name.lib

# the corridor obstruction only steers the tile's own routes; the abstract leaves the band open
if {$corner eq "SS"} {
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $views/$design.lef
}
