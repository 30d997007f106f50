set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set settings $::env(SETTINGS)
set_thread_count $::env(THREADS)

set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}

# views of macros and hardened blocks, by corner
set macro_lefs {}
if {[file exists $settings/macros.tcl]} {
    source $settings/macros.tcl
    foreach liberty [dict get $macro_liberty $corner] {
        read_liberty $liberty
    }
}

if {[info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) ne ""} {
    read_db $build/$::env(STAGE_INPUT).odb
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $build/synth/$design.v
    link_design $design
}
set block [ord::get_db_block]

# a constraint that matches nothing or fails to apply stops the stage
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
    error "constraints: $message"
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* ICG*}
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}

source [file join [file dirname [info script]] procs.tcl]
