# Functional ECO 1 on the derivative's routed database: a symmetric output
# range in both combiners and revision 1 in ID, as new cells in sites that
# fillers held. Every other cell keeps its place, and only the nets whose pins
# change are routed again.
#
# Environment: ECO_START (the released database), ECO_RESULTS (the ECO's
# results folder), ECO_REPORTS, and ECO_STAGE: "plan" writes the cells, sites,
# fillers and nets to ECO_REPORTS/plan.txt and stops; "layout" also makes the
# change, routes and writes the database, DEF and netlist.

set stage $::env(ECO_STAGE)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 2 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc pin_xy {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  if {!$found} {
    utl::error ECO 4 "[$inst getName]/$pin has no shape"
  }
  return [list $x $y]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Wire signature of every signal net, to tell afterwards which nets the
# router changed
proc wire_signatures {} {
  set signatures [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    set text ""
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          append text "v[[$shape getTechVia] getName]"
        } else {
          append text "[[$shape getTechLayer] getName]"
        }
        append text " [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax];"
      }
    }
    dict set signatures [$net getName] $text
  }
  return $signatures
}

# ---------------------------------------------------------------------------
# The logic, found by register name

set masters {
  low4 AND4x1_ASAP7_75t_L
  low3 AND3x1_ASAP7_75t_L
  zero AND4x1_ASAP7_75t_L
  high OR3x1_ASAP7_75t_L
  within NOR3x1_ASAP7_75t_L
  minimum NOR2x2_ASAP7_75t_L
  bit0 OR2x2_ASAP7_75t_L
  run INVx1_ASAP7_75t_L
  flag AO221x1_ASAP7_75t_L
  select INVx1_ASAP7_75t_L
  revision AO21x1_ASAP7_75t_L
}

# New cells: name, kind, pins (pin, net name), target point, and the register
# input that the output net takes over (or none)
set cells {}
# Existing nets that change pins, and new nets
set changed_nets {}
set new_nets {}

proc add_cell {name kind pins target takes} {
  lappend ::cells [dict create name $name kind $kind pins $pins target $target takes $takes]
  foreach {pin net} $pins {
    if {[string match eco1_* $net]} {
      if {[lsearch -exact $::new_nets $net] < 0} {
        lappend ::new_nets $net
      }
    } elseif {[lsearch -exact $::changed_nets $net] < 0} {
      lappend ::changed_nets $net
    }
  }
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The reset as the combiners see it: nets of the reset synchronizer's output
# tree, through buffers and inverters, with the level each carries
set reset_level [dict create]
set reset_flop [find_inst {u_reset_sync.rst$_DFF_P_}]
set pending [list [list [pin_net $reset_flop QN] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net level
  set pending [lrange $pending 1 end]
  if {[dict exists $reset_level [$net getName]]} {
    continue
  }
  dict set reset_level [$net getName] $level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend pending [list [pin_net $inst Y] $level]
    } elseif {[string match INV* $master]} {
      lappend pending [list [pin_net $inst Y] [expr {1 - $level}]]
    }
  }
}

foreach iteration {0 1} {
  set prefix "g_iter\[$iteration\].u_iteration.u_combiner"
  set minimum {}
  foreach rail {i q} column {0 1} {
    # The rounded result is total[33:12], which the registers hold true and
    # give inverted on QN. It leaves as -32768 when it is -32768 or less:
    # negative, and either not all ones in bits 20 to 15 or zero in 14 to 0.
    # The detect reads the registers, not the result logic, because the
    # result bits of iteration 1 spread over 140 um of the die: a first try
    # that gathered them at the y registers missed setup by 86 to 165 ps.
    set inverted {}
    set points {}
    for {set bit 0} {$bit < 22} {incr bit} {
      set register [find_inst "$prefix.total\[$column\]\[[expr {$bit + 12}]\]\$_DFF_P_"]
      lappend inverted [[pin_net $register QN] getName]
      lappend points [pin_xy $register QN]
    }
    set name "eco1_c${iteration}_${rail}"
    set first [find_inst "$prefix.y_${rail}\[0\]\$_DFF_P_"]

    # Zero in bits 14 to 0
    set group 0
    foreach members {{0 1 2 3} {4 5 6 7} {8 9 10 11} {12 13 14}} {
      set pins {}
      foreach pin {A B C D} bit $members {
        if {$bit ne ""} {
          lappend pins $pin [lindex $inverted $bit]
        }
      }
      lappend pins Y ${name}_low${group}_out
      add_cell ${name}_low$group [expr {[llength $members] == 4 ? "low4" : "low3"}] $pins \
        [centroid [lmap bit $members {lindex $points $bit}]] {}
      incr group
    }
    add_cell ${name}_zero zero [list A ${name}_low0_out B ${name}_low1_out C ${name}_low2_out D ${name}_low3_out \
      Y ${name}_zero_out] [centroid [lrange $points 0 14]] {}

    # Not all ones in bits 20 to 15
    add_cell ${name}_high0 high [list A [lindex $inverted 15] B [lindex $inverted 16] C [lindex $inverted 17] \
      Y ${name}_high0_out] [centroid [lrange $points 15 17]] {}
    add_cell ${name}_high1 high [list A [lindex $inverted 18] B [lindex $inverted 19] C [lindex $inverted 20] \
      Y ${name}_high1_out] [centroid [lrange $points 18 20]] {}

    add_cell ${name}_within within [list A ${name}_high0_out B ${name}_high1_out C ${name}_zero_out \
      Y ${name}_within_out] [centroid $points] {}
    add_cell ${name}_min minimum [list A [lindex $inverted 21] B ${name}_within_out Y ${name}_min_out] \
      [centroid $points] {}
    # The OR before the register's D pin sits where its three nets meet: the
    # minimum detect's target, the driver of the register's old D net and the
    # D pin. At the D pin, the minimum detect's net of iteration 1's Q rail
    # crossed 185 um of the derivative's release 1.4 layout, and its slew
    # at SS reached 320.5 ps against 320 (run 85).
    set old_d [pin_net $first D]
    set old_driver [driver $old_d]
    if {$old_driver eq "NULL"} {
      utl::error ECO 7 "[$first getName]/D has no driver"
    }
    add_cell ${name}_bit0 bit0 [list A [$old_d getName] B ${name}_min_out Y ${name}_bit0_out] \
      [centroid [list [centroid $points] [pin_xy [$old_driver getInst] [[$old_driver getMTerm] getName]] \
        [pin_xy $first D]]] [list $first D]
    lappend minimum ${name}_min_out
  }

  # The saturation flag, cleared in reset like the rest of it
  set flag [find_inst "$prefix.y_sat\$_SDFF_PP0_"]
  set flag_xy [pin_xy $flag D]
  set reset_net ""
  set reset_distance 0
  dict for {net_name level} $reset_level {
    if {$level != 1} {
      continue
    }
    set net [$block findNet $net_name]
    set source [driver $net]
    set point [pin_xy [$source getInst] [[$source getMTerm] getName]]
    set distance [expr {abs([lindex $point 0] - [lindex $flag_xy 0]) + abs([lindex $point 1] - [lindex $flag_xy 1])}]
    if {$reset_net eq "" || $distance < $reset_distance} {
      set reset_net $net_name
      set reset_distance $distance
    }
  }
  add_cell eco1_c${iteration}_run run [list A $reset_net Y eco1_c${iteration}_run_out] $flag_xy {}
  add_cell eco1_c${iteration}_flag flag [list A1 [lindex $minimum 0] A2 eco1_c${iteration}_run_out \
    B1 [lindex $minimum 1] B2 eco1_c${iteration}_run_out C [[pin_net $flag D] getName] Y eco1_c${iteration}_flag_out] \
    $flag_xy [list $flag D]
}

# ID bit 4, the revision, on a read of ID: select_id and not a status word
set select [find_inst {u_packet.select_id$_DFF_P_}]
set status [find_inst {u_adapter.status_write$_SDFF_PP0_}]
set word [find_inst {u_packet.store_word[4]$_DFF_P_}]
add_cell eco1_id_select select [list A [[pin_net $select QN] getName] Y eco1_id_select_out] \
  [centroid [list [pin_xy $select QN] [pin_xy $word D]]] {}
add_cell eco1_id_revision revision [list A1 eco1_id_select_out A2 [[pin_net $status QN] getName] \
  B [[pin_net $word D] getName] Y eco1_id_revision_out] [pin_xy $word D] [list $word D]

# ---------------------------------------------------------------------------
# Sites: a run of fillers that the cell covers exactly, with no signal wire on
# M1 or M2 over it, nearest to the cell's target

set region_margin [expr {20 * $dbu}]
set region_x0 1e12
set region_y0 1e12
set region_x1 -1e12
set region_y1 -1e12
foreach cell $cells {
  lassign [dict get $cell target] x y
  set region_x0 [expr {min($region_x0, $x - $region_margin)}]
  set region_y0 [expr {min($region_y0, $y - $region_margin)}]
  set region_x1 [expr {max($region_x1, $x + $region_margin)}]
  set region_y1 [expr {max($region_y1, $y + $region_margin)}]
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1}]
}

# Cells by row in the region
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region_x0 $region_y0 $region_x1 $region_y1]} {
    continue
  }
  set filler [string match FILLER_* [$inst getName]]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $filler $inst]
}

# Signal wires on M1 and M2, and vias that touch them, in the region
set blocked {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {$box eq "NULL" || ![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region_x0 $region_y0 $region_x1 $region_y1]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
      continue
    }
    lappend blocked [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
  }
}

# Placement blockages and fences, which the new cells keep out of
set kept_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set claimed [dict create]
set plan {}
set removed {}
foreach cell $cells {
  set master [$db findMaster [dict get $masters [dict get $cell kind]]]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [dict get $cell target] target_x target_y
  set best ""
  set best_distance 0
  dict for {row_y members} $row_cells {
    set members [lsort -integer -index 0 $members]
    set count [llength $members]
    for {set first 0} {$first < $count} {incr first} {
      set x0 [lindex $members $first 0]
      set cover {}
      set x1 $x0
      for {set last $first} {$last < $count && $x1 - $x0 < $width} {incr last} {
        lassign [lindex $members $last] mx0 mx1 filler inst
        if {!$filler || $mx0 != $x1 || [dict exists $claimed [$inst getName]]} {
          break
        }
        lappend cover $inst
        set x1 $mx1
      }
      if {$x1 - $x0 != $width} {
        continue
      }
      set distance [expr {abs($x0 + $width / 2 - $target_x) + abs($row_y + $height / 2 - $target_y)}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      set free 1
      foreach box $kept_out {
        if {[overlaps $box $x0 $row_y $x1 [expr {$row_y + $height}]]} {
          set free 0
          break
        }
      }
      foreach box $blocked {
        if {[overlaps $box $x0 $row_y $x1 [expr {$row_y + $height}]]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $x0 $row_y $cover]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error ECO 3 "no free site for [dict get $cell name]"
  }
  lassign $best x y cover
  set orient [[lindex $cover 0] getOrient]
  foreach inst $cover {
    dict set claimed [$inst getName] 1
    lappend removed [list [$inst getName] [[$inst getMaster] getName] [um [lindex [$inst getLocation] 0]] [um $y]]
  }
  lappend plan [dict merge $cell [dict create master [$master getName] x $x y $y orient $orient \
    distance $best_distance cover [lmap inst $cover {$inst getName}]]]
}

# Plan report
set report [open $reports/plan.txt w]
puts $report "# Plan of functional ECO 1, written by eco/eco1_layout.tcl from $::env(ECO_START)"
puts $report "cells [llength $plan]"
foreach cell $plan {
  puts $report [format "cell %-22s %-22s %9s %9s %s  %s um from its target  replaces %s" \
    [dict get $cell name] [dict get $cell master] [um [dict get $cell x]] [um [dict get $cell y]] \
    [dict get $cell orient] [um [dict get $cell distance]] [join [dict get $cell cover] " "]]
}
puts $report "fillers [llength $removed]"
foreach filler $removed {
  puts $report "filler [join $filler { }]"
}
set routed_again [concat [lsort $changed_nets] [lsort $new_nets]]
puts $report "nets [llength $routed_again] ([llength $changed_nets] with new pins, [llength $new_nets] new)"
foreach net $routed_again {
  puts $report "net $net"
}
close $report
utl::info ECO 10 "Plan: [llength $plan] cells, [llength $removed] fillers removed, [llength $routed_again] nets routed again."

if {$stage eq "plan"} {
  exit
}

# ---------------------------------------------------------------------------
# The change

set before [wire_signatures]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The flow's routing layers (flow/config.mk)
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [info script]]/../flow/fastroute.tcl
global_route -start_incremental

foreach filler $removed {
  odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}
foreach net $new_nets {
  odb::dbNet_create $block $net
}
foreach cell $plan {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
  $inst setOrient [dict get $cell orient]
  $inst setLocation [dict get $cell x] [dict get $cell y]
  $inst setPlacementStatus FIRM
  set takes [dict get $cell takes]
  if {$takes ne ""} {
    lassign $takes register register_pin
    [$register findITerm $register_pin] disconnect
  }
  foreach {pin net} [dict get $cell pins] {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
  if {$takes ne ""} {
    [$register findITerm $register_pin] connect [$block findNet [dict get [dict get $cell pins] Y]]
  }
}
global_connect

foreach net $changed_nets {
  set wire [[$block findNet $net] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Every other net is held as special wiring while the router runs, which it
# routes around and leaves as it is. Given only dont_touch, or routed first,
# three or four other nets moved to make way for the new wires.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getName] ni $routed_again} {
    $net setSpecial
    lappend held $net
  }
}
utl::info ECO 12 "[llength $held] nets held."
detailed_route -output_drc $reports/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $held {
  $net clearSpecial
}
detailed_route -check_only -output_drc $reports/eco1_check_drc.rpt
if {[file size $reports/eco1_check_drc.rpt] > 0} {
  utl::error ECO 6 "The router finds violations with every net routed: $reports/eco1_check_drc.rpt"
}

# Nets whose wires differ from the start, and cells that moved
set after [wire_signatures]
set touched {}
dict for {net text} $after {
  if {![dict exists $before $net] || [dict get $before $net] ne $text} {
    lappend touched $net
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne
      [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend moved $name
  }
}
set report [open $reports/routed.txt w]
puts $report "# Nets whose wires the route of functional ECO 1 changed, and start cells that moved,"
puts $report "# written by eco/eco1_layout.tcl from the routing session"
puts $report "nets routed [llength $touched]"
foreach net [lsort $touched] {
  puts $report "net $net"
}
puts $report "cells moved [llength $moved]"
foreach name $moved {
  puts $report "moved $name"
}
close $report
set unplanned [lmap net $touched {expr {$net in $routed_again ? [continue] : $net}}]
set missing [lmap net $routed_again {expr {$net in $touched ? [continue] : $net}}]
utl::info ECO 11 "Routed: [llength $touched] nets changed, [llength $unplanned] of them not planned, [llength $missing] planned nets unchanged, [llength $moved] cells moved."
if {[llength $unplanned] || [llength $missing] || [llength $moved]} {
  utl::error ECO 5 "The route changed other nets or cells than the plan's."
}

# The DEF leaves out the obstructions, as the flow's final DEF does
write_db $results/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def

# The netlist without fill, decap and tap cells, which have no signal pin
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $results/6_final.v -remove_cells $physical

# The router's own extraction, as the flow's final report writes it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
