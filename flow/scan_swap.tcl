source [file join [file dirname [info script]] load.tcl]
source $settings/scan.tcl
set db [ord::get_db]

# every flop becomes its scan twin under the same name; SI is stitched after placement
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twins [$master getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins [$master getName]]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to their scan twins"

# flops left without a twin, clock gates aside
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && [$master findMTerm SI] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "scan: flops without a scan twin: [lrange $left 0 9]"
}

save_stage 3_scan_swap
