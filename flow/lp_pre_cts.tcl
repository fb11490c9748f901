# Before the tree: the derivative's steps (pre_cts.tcl), with four clock
# gates to a scan enable leaf buffer in place of eight. The low-power build
# has 446 gates, whose SE pins are checked against the early clock at the
# gate. With eight a leaf, a leaf's wire across its gates gave a slew of
# 95 ps at the pin, which raised the gate's setup from 46 to 60 ps, and the
# flow's scan_en budget missed by 2.5 ps.
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] region.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
set ::scan_enable_gate_fanout 4
join_region_at_legalization [plan_fence_groups]

size_clock_gates
build_scan_enable_tree
detailed_placement
