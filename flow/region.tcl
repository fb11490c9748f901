# Buffers and inverters that the flow adds join no placement group, so the
# legalizer would push those that drive register-file pins out of its fence.
# Each one whose loads lie mostly in the fence joins the fence's group, over
# as many passes as a chain of them needs.
proc region_loads {inst group} {
  set inside 0
  set outside 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {[[$load getInst] getGroup] eq $group} {
        incr inside
      } else {
        incr outside
      }
    }
  }
  return [list $inside $outside]
}

proc join_region_drivers {group_name} {
  set block [ord::get_db_block]
  set group [$block findGroup $group_name]
  if {$group eq "NULL"} {
    error "region: no group $group_name"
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
      lassign [region_loads $inst $group] inside outside
      if {$inside > $outside} {
        $group addInst $inst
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
  utl::info FLW 930 "Fence $group_name: $joined buffers and inverters that drive it joined its group."
  return $joined
}

# The flow's steps legalize with detailed_placement at points that have no
# hook of their own (right after the tree, after each repair at global route),
# so the command is wrapped for the rest of the step: the fence's drivers join
# it first.
proc join_region_at_legalization {group_name} {
  if {[info commands ::region_legalize] ne ""} {
    return
  }
  set ::region_group_name $group_name
  rename ::detailed_placement ::region_legalize
  proc ::detailed_placement {args} {
    join_region_drivers $::region_group_name
    uplevel 1 [list ::region_legalize {*}$args]
  }
}
