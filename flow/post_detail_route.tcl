# End of detailed routing: a hold ECO on the routed wires where the block
# asks for it (flow/eco_hold.tcl), then the routed DEF
if {[env_var_equals ROUTED_HOLD_ECO 1]} {
  source [file join [file dirname [info script]] eco_hold.tcl]
  routed_hold_eco $::all_args
}
write_def $::env(RESULTS_DIR)/5_2_route.def
