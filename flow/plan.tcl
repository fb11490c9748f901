# Floorplan geometry shared by the hooks. Objects are found by query: the
# pulse SRAMs are the macros under u_store, the delay lines the other two,
# iteration 1's first by name.

set ::plan_pulse_prefix u_store.
set ::plan_region_prefix u_rf.
set ::plan_region_name rf_fence
set ::plan_region_utilization 0.50
set ::plan_lane_pattern {^g_iter\\?\[(\d+)\\?\]\.u_iteration\.g_lane\\?\[\d+\\?\]\.}
set ::plan_lane_utilization 0.58
set ::plan_boundary_pattern {^g_iter\\?\[(\d+)\\?\]\.u_iteration\.sample_}
set ::plan_macro_halo 2.0
set ::plan_allocator_room 20.0

proc plan_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc plan_dbu {um} {
  return [ord::microns_to_dbu $um]
}

# {x0 y0 x1 y1} of the core in microns
proc plan_core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
}

proc plan_die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
}

# Natural order, so that bank 10 follows bank 9
proc plan_sort_names {insts} {
  set keyed [lmap inst $insts { list [$inst getName] $inst }]
  return [lmap entry [lsort -dictionary -index 0 $keyed] { lindex $entry 1 }]
}

proc plan_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc plan_pulse_srams {} {
  set found {}
  foreach inst [plan_macros] {
    if {[string match $::plan_pulse_prefix* [$inst getName]]} {
      lappend found $inst
    }
  }
  return [plan_sort_names $found]
}

proc plan_delay_srams {} {
  set found {}
  foreach inst [plan_macros] {
    if {![string match $::plan_pulse_prefix* [$inst getName]]} {
      lappend found $inst
    }
  }
  return [plan_sort_names $found]
}

proc plan_region_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::plan_region_prefix* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc plan_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
  }
  return $area
}

# Lowest edge of the north macro row, in microns
proc plan_north_row_bottom {} {
  set bottom [lindex [plan_core] 3]
  foreach inst [plan_pulse_srams] {
    set bottom [expr {min($bottom, [plan_um [[$inst getBBox] yMin]])}]
  }
  return $bottom
}

# Highest edge of the south macros, in microns
proc plan_south_row_top {} {
  set top [lindex [plan_core] 1]
  foreach inst [plan_delay_srams] {
    set top [expr {max($top, [plan_um [[$inst getBBox] yMax]])}]
  }
  return $top
}

# Names of the fences that the floorplan made: the register file's and the
# lanes' on each side of it
proc plan_fence_groups {} {
  set names {}
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] ne "NULL"} {
      lappend names [$group getName]
    }
  }
  return [lsort $names]
}

# Lane cells by the side of the register file they lie on: with one
# iteration all lanes lie east, toward the combiner and the outputs, and with
# more the first half of the iterations lie west and the rest east.
proc plan_lane_insts {iterations} {
  set found {west {} east {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::plan_lane_pattern [$inst getName] -> iteration]} {
      set side [expr {$iteration < $iterations / 2 ? "west" : "east"}]
      dict lappend found $side $inst
    }
  }
  return $found
}

# Input registers of every iteration after the first, by the side of its
# lanes: each ends the wire from the previous iteration's combiner, so it
# joins its own lanes' fence, beside its detector.
proc plan_boundary_insts {iterations} {
  set found {west {} east {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::plan_boundary_pattern [$inst getName] -> iteration] && $iteration > 0} {
      set side [expr {$iteration < $iterations / 2 ? "west" : "east"}]
      dict lappend found $side $inst
    }
  }
  return $found
}
