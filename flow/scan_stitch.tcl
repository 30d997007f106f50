source [file join [file dirname [info script]] load.tcl]
source $settings/scan.tcl

# chains by location: the flops split at the median x, and each part is walked in
# horizontal bands from the south edge, west to east and back in turn
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set flops [lsort -real -index 1 $flops]
set length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set part [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set walk {}
    foreach flop $part {
        lassign $flop inst x y
        set band [expr {int($y / $scan_band_height)}]
        lappend walk [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    lappend chains [lmap step [lsort -integer -index 1 [lsort -real -index 2 $walk]] { lindex $step 0 }]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# a tie or buffer whose output nothing reads goes, and so does what only it read
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_unread $input
    }
}

# scan_out is tied low in the netlist: the tie goes, and the port joins the last QN
set chain 0
foreach flops $chains {
    set source [port_net scan_in\[$chain\]]
    foreach inst $flops {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }
    set output [[ord::get_db_block] findBTerm scan_out\[$chain\]]
    set tied [$output getNet]
    $output disconnect
    remove_unread $tied
    $output connect $source
    puts "scan: chain $chain from scan_in\[$chain\] through [llength $flops] flops to scan_out\[$chain\]"
    incr chain
}

check_constraints
save_stage 5_scan_stitch
