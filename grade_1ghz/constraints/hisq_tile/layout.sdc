# func timing with scan_en left free, so that placement and repair also time the shift paths and the scan_en tree
source [file join [file dirname [info script]] func.sdc]
