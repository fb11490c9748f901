# After the first global placement: scan chains by location
source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains
