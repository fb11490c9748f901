# End of the floorplan: reserved M7 tracks, then the floorplan's DEF
source [file join [file dirname [info script]] reserve.tcl]
reserve_m7_tracks
write_def $::env(RESULTS_DIR)/2_floorplan.def
