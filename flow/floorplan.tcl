# After the floorplan: scan flip-flops in place of plain ones
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops
