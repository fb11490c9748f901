# End of detailed routing for the low-power build: a setup ECO on the routed
# wires, then the derivative's hold ECO and the routed DEF (post_detail_route.tcl).
#
# Repair after global routing meets setup on estimated wires, and the
# detailed routes took a few ends in iteration 1's detector and combiner
# back under it (10 ps on the first routed layout with the final settings).
# The routed wires are extracted as the final report does, setup is repaired
# by sizing and buffering to a margin of 3 ps, which the routes of the new
# cells and the hold ECO after them take back in part, only the new and
# resized cells are legalized, and the nets that they touch are routed again.
source [file join [file dirname [info script]] eco_hold.tcl]
set ::setup_eco_margin 3

proc routed_setup_eco {detailed_route_args} {
  set block [ord::get_db_block]
  eco_extract 5_2_route_setup_before
  set before_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  utl::info FLW 973 [format "Setup ECO: worst setup slack %.2f ps on the routed wires." $before_slack]
  if {$before_slack >= $::setup_eco_margin} {
    return
  }

  set before [eco_cells]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::setup_eco_margin -skip_pin_swap -verbose

  # Unchanged cells stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
  utl::info FLW 974 [format "Setup ECO: %d cells new, moved or resized; %d nets routed again." $cells [dict size $touched]]
  detailed_route {*}$detailed_route_args

  eco_extract 5_2_route_setup_after
  utl::info FLW 975 [format "Setup ECO: worst setup slack %.2f ps and worst hold slack %.2f ps after it." \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

routed_setup_eco $::all_args
source [file join [file dirname [info script]] post_detail_route.tcl]
