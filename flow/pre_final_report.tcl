# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the straps there. Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Placement, supply and routing checks of the routed design, which
# scripts/check_flow.py reads. The flow connects the supply pins of cells
# added by repair only after this hook, so they are connected here first.
global_connect
set block [ord::get_db_block]

# Placement
set placement_file $::env(REPORTS_DIR)/6_placement.rpt
file delete -force $placement_file
set placement pass
if {[catch {check_placement -verbose -report_file_name $placement_file}]} {
  set placement fail
}
set unplaced 0
set floating 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}

# Supply grid
foreach net {VDD VSS} {
  set grid_file $::env(REPORTS_DIR)/6_grid_$net.rpt
  file delete -force $grid_file
  set grid($net) fail
  if {![catch {check_power_grid -net $net -error_file $grid_file} connected] && $connected == 1} {
    set grid($net) pass
  }
}

# Routing
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set routed [design_is_routed]
if {!$routed} {
  design_is_routed -verbose
}

set report [open $::env(REPORTS_DIR)/6_layout_checks.rpt w]
puts $report "placement $placement"
puts $report "unplaced_instances $unplaced"
puts $report "floating_supply_pins $floating"
puts $report "grid_VDD $grid(VDD)"
puts $report "grid_VSS $grid(VSS)"
puts $report "unrouted_nets $unrouted"
puts $report "design_is_routed $routed"
puts $report "end"
close $report
