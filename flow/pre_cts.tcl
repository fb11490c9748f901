# Before the tree
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] region.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
join_region_at_legalization [plan_fence_groups]

size_clock_gates
build_scan_enable_tree
detailed_placement
