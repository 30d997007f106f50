set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set settings $::env(SETTINGS)
set_thread_count $::env(THREADS)

# Both sign-off corners stay loaded from the clock tree on, so that hold is repaired at SS and FF
# in one session. Views of a block are read one corner each, as they were written, and the
# cluster's own views are written so too.
set corners {SS FF}
if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER)]
}
set corner [lindex $corners 0]
define_corners {*}$corners
source $settings/macros.tcl
foreach scene $corners {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${scene}_nldm_220123.lib
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${scene}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${scene}_nldm_211120.lib.gz
        }
    }
    foreach liberty [dict get $macro_liberty $scene] {
        read_liberty -corner $scene $liberty
    }
}

read_db $build/$::env(STAGE_INPUT).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the constraints as sign-off reads them, with the tree built once it is
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
# The FF views lack some arcs of the SS views; the timer warns of them when it first links, which
# may fall in the read, so those warnings alone are let pass.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(SDC)
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {\[(WARNING|ERROR) STA-([0-9]+)\]} $line -> kind code] && $code ni {1122}} {
            error "constraints: $line"
        }
    }
}
read_constraints
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG*}
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}

source [file join [file dirname [info script]] .. procs.tcl]
source [file join [file dirname [info script]] procs.tcl]
