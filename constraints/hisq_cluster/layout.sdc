# func timing for placement and repair, with scan_en left free so that the shift paths and the scan_en tree are timed too
source [file join [file dirname [info script]] func.sdc]
set cluster_scan_enable free
