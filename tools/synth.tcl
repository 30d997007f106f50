# inputs come from the environment that tools.mk sets
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# slow corner of all three flavors; RVT first, so that flops and clock gates come from it
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# macros and hardened blocks after the kit, whose Liberty sets the time unit
if {[info exists ::env(SYNTH_MACRO_LIBERTY)]} {
    foreach liberty $::env(SYNTH_MACRO_LIBERTY) {
        read_liberty $liberty
    }
    foreach lef $::env(SYNTH_MACRO_LEF) {
        read_lef $lef
    }
}

set_thread_count $::env(SYNTH_THREADS)

# the smallest drives crowd their pins, so the platform's own flow bars them too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# registers only as DFFHQN in RVT, whose scan twins are SDFH
set_dont_use {DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF* ICG*}
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# SLVT is dearer than its twins by its leakage, so it is taken only on late paths
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_reset_inputs $::env(SYNTH_RESET)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
