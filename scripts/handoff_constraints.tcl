set handoff $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set design hisq_cluster
set constraints ${design}_$mode.sdc

# the netlist with the kit's cells at SS, the kit's SRAM and the tile's timing view
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $handoff/hisq_tile/hisq_tile_ss.lib
read_verilog $handoff/$design/$design.v
link_design $design

# the mode's constraints read alone and without a message; in func mode they leave no path untimed
sta::redirect_string_begin
set failed [catch { read_sdc $handoff/$design/$constraints } error]
set messages [sta::redirect_string_end]
if {$failed} {
    puts "FAIL $constraints does not read: $error"
    exit 1
}
if {[regexp {(Warning|WARNING|Error|ERROR)[^\n]*} $messages message]} {
    puts "FAIL $constraints: $message"
    exit 1
}
if {$mode eq "func"} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
    set untimed [string trim [sta::redirect_string_end]]
    if {$untimed ne ""} {
        puts "FAIL $constraints leaves paths untimed: [string range $untimed 0 300]"
        exit 1
    }
}
puts "handoff_constraints: $constraints reads alone"
