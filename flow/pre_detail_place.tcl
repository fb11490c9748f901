# Before legalization: buffers that drive a fence join it
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] region.tcl]
join_region_drivers [plan_fence_groups]
