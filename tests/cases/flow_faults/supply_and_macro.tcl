source flow/load.tcl

# deliberate fault: one cell loses its VDD connection
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
if {![catch check_supplies message]} {
    error "check_supplies passed an open supply pin"
}
puts "caught: $message"

# deliberate fault: an SRAM placed off the site grid, over the cells
read_lef $platform/lef/fakeram_256x128.lef
set ram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] ram]
$ram setLocation [ord::microns_to_dbu 10.001] [ord::microns_to_dbu 5.0]
$ram setPlacementStatus FIRM
if {![catch check_macros message]} {
    error "check_macros passed an illegal macro"
}
puts "caught: $message"
