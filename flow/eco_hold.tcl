# Hold ECO on the routed block, sourced at the end of detailed routing by
# blocks that set ROUTED_HOLD_ECO. The flow repairs hold after global routing
# on estimated wires, and the detailed routes can take a few ends back under
# the margin (run 52: scan_in[4] into the first flip-flop of its chain,
# -6.2 ps at FF). The routed wires are extracted as the final report does,
# hold is repaired to the same margin with every placed cell locked, the new
# and resized cells are legalized, and the nets they touch are routed again.
# The margin is ROUTED_HOLD_MARGIN, the flow's hold margin, which the flow
# erases from the environment before routing.

proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc routed_hold_eco {detailed_route_args} {
  set block [ord::get_db_block]
  eco_extract 5_2_route_eco_before
  set before_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 970 [format "Hold ECO: worst hold slack %.2f ps on the routed wires, margin %s ps." \
    $before_slack $::env(ROUTED_HOLD_MARGIN)]
  if {$before_slack >= $::env(ROUTED_HOLD_MARGIN)} {
    return
  }

  set before [eco_cells]
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_cell_moves -verbose
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of every new, moved or resized cell lose their wires and are routed again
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
  utl::info FLW 971 [format "Hold ECO: %d cells new, moved or resized; %d nets routed again." $cells [dict size $touched]]
  detailed_route {*}$detailed_route_args

  eco_extract 5_2_route_eco_after
  utl::info FLW 972 [format "Hold ECO: worst hold slack %.2f ps and worst setup slack %.2f ps after it." \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
