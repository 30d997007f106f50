# The release's settings (flow/settings/hisq_cluster/cts.tcl) with the LVT twins of its clock buffers. At 1 GHz
# the tree's insertion costs setup twice, as the 5% on-chip variation of its uncommon part and as the spread of
# its branches once routed; the LVT tree cut the insertion from 524 to 419 ps at SS and kept the routed
# branches within 48 ps (run record "Speed grade at 1 GHz, closure", attempt 1).
source [file join [file dirname [info script]] .. .. .. flow settings hisq_cluster cts.tcl]
# each buffer's LVT twin, in a scope of its own so that the flow's variables stay as they are
set clock_buffers [apply {{cells} { lmap cell $cells { regsub {_ASAP7_75t_R$} $cell _ASAP7_75t_L } }} $clock_buffers]
set clock_root_buffer [regsub {_ASAP7_75t_R$} $clock_root_buffer _ASAP7_75t_L]
set sram_branch_buffers [apply {{pairs} {
    lmap pair $pairs { lmap cell $pair { regsub {_ASAP7_75t_R$} $cell _ASAP7_75t_L } }
}} $sram_branch_buffers]
