# Setup and hold slack at named register inputs of the routed block at one
# corner, with sign-off's extracted parasitics, in the functional mode. Run
# with PLATFORM_DIR, LAYOUT_NETLIST, LAYOUT_SPEF, PATHS_CORNER (SS or FF),
# ENDPOINTS (instance/pin names) and REPORT_FILE in the environment.
set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $::env(LAYOUT_NETLIST)
link_design buyo_cfr

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# A pattern that matches several pins gives the worst of them.
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-62s %5s %8s %8s" "$corner endpoint" pins setup hold]
foreach pattern $::env(ENDPOINTS) {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "endpoint_slack: no pin matches $pattern"
  }
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts $report [format "%-62s %5d %8.1f %8.1f" $pattern [llength $pins] $setup $hold]
}
close $report
