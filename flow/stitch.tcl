# After the first global placement (or, for a block that sets
# SCAN_STITCH_AFTER = global_place, the final one): scan chains by location
source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains
