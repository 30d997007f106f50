# func timing for placement and repair, with scan_en left free so that the shift paths and the scan_en tree are timed too
source [file join [file dirname [info script]] func.sdc]
set cluster_scan_enable free

# scan_en switches only in shift, where its budget is 4 ns of a 10 ns period. Left free here so that
# its tree and the shift paths get built and repaired, it takes no budget of the func period, which
# would size a tree of 15,000 loads for a timing that never occurs.
set scan_enable_budget 0
