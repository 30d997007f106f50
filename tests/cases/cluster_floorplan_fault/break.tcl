# deliberate faults for the cluster floorplan check: an SRAM turned, a tile moved, clk on the west edge
namespace eval settings {
    set platform $::env(PLATFORM_DIR)
    source [file join $::env(SETTINGS) floorplan.tcl]
    source [file join $::env(SETTINGS) macros.tcl]
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $settings::macro_lefs {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $settings::sram_master && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}
set tile [$block findInst u_tile4]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y

set box [lindex [[lindex [[$block findBTerm $settings::clock_pin] getBPins] 0] getBoxes] 0]
set bpin [lindex [[$block findBTerm $settings::clock_pin] getBPins] 0]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] 0 [ord::microns_to_dbu 100.0] 300 [ord::microns_to_dbu 100.024]

write_def $::env(FAULT_DEF)
