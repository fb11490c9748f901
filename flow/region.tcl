# Buffers and inverters that the flow adds join no placement group, so the
# legalizer would push those that drive fenced pins out of their fence. Each
# one whose loads lie mostly in one fence joins that fence's group, over as
# many passes as a chain of them needs.
proc region_loads {inst} {
  set counts {}
  set total 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      dict incr counts [[$load getInst] getGroup]
      incr total
    }
  }
  return [list $counts $total]
}

proc join_region_drivers {group_names} {
  set block [ord::get_db_block]
  set groups {}
  foreach group_name $group_names {
    set group [$block findGroup $group_name]
    if {$group eq "NULL"} {
      error "region: no group $group_name"
    }
    lappend groups $group
  }

  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      lappend candidates $inst
    }
  }

  set joined 0
  while {1} {
    set left {}
    foreach inst $candidates {
      lassign [region_loads $inst] counts total
      set target ""
      foreach group $groups {
        if {[dict exists $counts $group] && 2 * [dict get $counts $group] > $total} {
          set target $group
        }
      }
      if {$target ne ""} {
        $target addInst $inst
        incr joined
      } else {
        lappend left $inst
      }
    }
    if {[llength $left] == [llength $candidates]} {
      break
    }
    set candidates $left
  }
  utl::info FLW 930 "Fences [join $group_names {, }]: $joined buffers and inverters that drive them joined their groups."
  return $joined
}

# The flow's steps legalize with detailed_placement at points that have no
# hook of their own (right after the tree, after each repair at global route),
# so the command is wrapped for the rest of the step: the fences' drivers join
# them first.
proc join_region_at_legalization {group_names} {
  if {[info commands ::region_legalize] ne ""} {
    return
  }
  set ::region_group_name $group_names
  rename ::detailed_placement ::region_legalize
  proc ::detailed_placement {args} {
    join_region_drivers $::region_group_name
    uplevel 1 [list ::region_legalize {*}$args]
  }
}

# Logic at the top level whose loads lie mostly in one fence joins that
# fence, over as many passes as a cone of it needs. Used where lane fences
# stand on both sides of the register file, since a read tap's logic could
# otherwise only settle on the fences' edges, far from its read port.
proc join_region_logic {group_names} {
  set block [ord::get_db_block]
  set groups [lmap group_name $group_names { $block findGroup $group_name }]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [string first . [$inst getName]] < 0} {
      lappend candidates $inst
    }
  }
  set joined {}
  while {1} {
    set left {}
    foreach inst $candidates {
      lassign [region_loads $inst] counts total
      set target ""
      foreach group $groups {
        if {[dict exists $counts $group] && 2 * [dict get $counts $group] > $total} {
          set target $group
        }
      }
      if {$target ne ""} {
        $target addInst $inst
        dict incr joined [$target getName]
      } else {
        lappend left $inst
      }
    }
    if {[llength $left] == [llength $candidates]} {
      break
    }
    set candidates $left
  }
  dict for {name count} $joined {
    utl::info FLW 931 "Fence $name: $count cells of top-level logic that drives it joined its group."
  }
}
