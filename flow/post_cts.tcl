# After the tree: the constraints measure the tree only with clock_tree_built
# set, and their port delays then count from the register nearest the mean
# arrival, so they are read again before the repair.
set ::clock_tree_built 1

# The clock gates' scan enable buffers follow the gates that the tree moved,
# where the block asks for it (flow/scan_enable.tcl).
if {[env_var_equals SCAN_ENABLE_FOLLOW_GATES 1]} {
  source [file join [file dirname [info script]] scan_enable.tcl]
  follow_scan_enable_gates
}
# SRAM clock gates with more than two buffers of their own hang higher on the
# register tree (flow/sram_branches.tcl).
source [file join [file dirname [info script]] sram_branches.tcl]
trim_sram_branches
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Setup and hold repair at both corners
source_env_var_if_exists TOOL_REPAIR_TCL
repair_timing_helper

# Legalization, with the fence's drivers joined first (pre_cts.tcl)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_design_area

write_def $::env(RESULTS_DIR)/4_cts.def
