# fill without decaps, whose first metal could break spacing to the routed wires; each gap takes the implant of its row
set filler_cells {}
foreach flavor {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
