# Buffer tree of scan_en. Repair grows the enable's net into chains of
# inverters (16 deep at the placement of one iteration), which miss the clock
# into the SE pins. The tree is rebuilt here by location: the loads are split
# in halves across their longer side until each part fits one buffer, and the
# buffers are split again in the same way up to a root beside the port. The
# clock gates have a branch of their own with fewer loads a buffer, because
# their enables are checked against the early clock at the gate, and a gate
# with a large tree below it (the frame gates) gets a buffer of its own on the
# root. The tree is dont_touch afterwards, or setup repair rebuilds it into
# chains again, and the repair then stops at these ends.

set ::scan_enable_leaf_fanout 32
set ::scan_enable_gate_fanout 8
set ::scan_enable_branch_fanout 8
set ::scan_enable_top_fanout 4
set ::scan_enable_large_gate 256
set ::scan_enable_leaf_cell BUFx6f_ASAP7_75t_L
set ::scan_enable_gate_cell BUFx12f_ASAP7_75t_L
set ::scan_enable_branch_cell BUFx12f_ASAP7_75t_L
set ::scan_enable_root_cell BUFx24_ASAP7_75t_L

proc scan_enable_is_repeater {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc scan_enable_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan enable: [$inst getName] has no output"
}

# Loads behind the buffers and inverters that stand on the net now, with the
# repeaters and nets to take out. Every load must see the enable upright.
proc scan_enable_loads {net} {
  set loads {}
  set repeaters {}
  set nets {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry current inverted
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_enable_is_repeater $inst]} {
        lappend repeaters $inst
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        set flip [get_property $cell is_inverter]
        lappend frontier [list [[scan_enable_output $inst] getNet] [expr {$inverted ^ $flip}]]
      } elseif {$inverted} {
        error "scan enable: [$inst getName]/[[$iterm getMTerm] getName] sees the enable inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $repeaters [lrange $nets 1 end]]
}

proc scan_enable_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split {x y iterm} entries in halves across their longer side until no part
# holds more than fanout.
proc scan_enable_split {entries fanout} {
  if {[llength $entries] <= $fanout} {
    return [list $entries]
  }
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
            [scan_enable_split [lrange $sorted $half end] $fanout]]
}

# One level: a buffer at the centre of each part drives that part. Returns
# the new buffers' inputs as entries for the level above.
proc scan_enable_level {entries fanout cell_name label} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "scan enable: no cell $cell_name"
  }
  set inputs {}
  set index 0
  foreach part [scan_enable_split $entries $fanout] {
    set xs [lmap entry $part { lindex $entry 0 }]
    set ys [lmap entry $part { lindex $entry 1 }]
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $part])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $part])}]
    set name scan_enable_${label}_$index
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach entry $part {
      [lindex $entry 2] connect $net
    }
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

proc scan_enable_branch {entries leaf_fanout leaf_cell label} {
  set level 0
  set entries [scan_enable_level $entries $leaf_fanout $leaf_cell ${label}_$level]
  while {[llength $entries] > $::scan_enable_top_fanout} {
    incr level
    set fanout [expr {[llength $entries] > $::scan_enable_branch_fanout * $::scan_enable_top_fanout ?
                      $::scan_enable_branch_fanout : $::scan_enable_top_fanout}]
    set entries [scan_enable_level $entries $fanout $::scan_enable_branch_cell ${label}_$level]
  }
  return $entries
}

proc scan_enable_root {net port label tops} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_enable_root_cell]
  set root [odb::dbInst_create $block $master scan_enable_${label}_buffer]
  set core [$block getCoreArea]
  set x [expr {min(max([[$port getBBox] xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  $root setLocation $x [$core yMin]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $net
  set root_net [odb::dbNet_create $block scan_enable_${label}_net]
  [$root findITerm Y] connect $root_net
  foreach entry $tops {
    [lindex $entry 2] connect $root_net
  }
}

proc build_scan_enable_tree {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan enable: no net on port scan_en"
  }
  set net [$port getNet]
  lassign [scan_enable_loads $net] loads repeaters old_nets

  # Old tree out, loads apart
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach old $old_nets {
    odb::dbNet_destroy $old
  }

  set gates {}
  set large {}
  set flops {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set entry [concat [scan_enable_place $iterm] [list $iterm]]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend flops $entry
    } elseif {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $::scan_enable_large_gate} {
      lappend large $entry
    } else {
      lappend gates $entry
    }
  }

  # Two roots beside the port, one for the flip-flops and one for the gates
  set flop_tops [scan_enable_branch $flops $::scan_enable_leaf_fanout $::scan_enable_leaf_cell flop]
  set gate_tops {}
  if {[llength $gates]} {
    set gate_tops [scan_enable_branch $gates $::scan_enable_gate_fanout $::scan_enable_gate_cell gate]
  }
  if {[llength $large]} {
    lappend gate_tops {*}[scan_enable_level $large 1 $::scan_enable_gate_cell large]
  }
  set tops [concat $flop_tops $gate_tops]
  foreach {label branch} [list flop_root $flop_tops gate_root $gate_tops] {
    if {![llength $branch]} {
      continue
    }
    scan_enable_root $net $port $label $branch
  }

  set_dont_touch [get_nets [$net getName]]
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [[scan_enable_output $inst] getNet]]
    }
  }

  utl::info FLW 940 [format "Scan enable: %d repeaters taken out; %d flip-flops and %d clock gates on a new tree under %d branches." \
    [llength $repeaters] [llength $flops] [expr {[llength $gates] + [llength $large]}] [llength $tops]]
}

# After the tree. The tree builder moves clock gates, and the gate branch's
# buffers stay where the gates stood before it. Each buffer of the gate branch
# moves to the centre of its loads, leaves first, so that each level follows
# the one below. A large gate's own buffer moves halfway between the root and
# its gate, which splits the long wire from the port into two of half the
# length. Detailed placement then legalizes them. Used by blocks that set
# SCAN_ENABLE_FOLLOW_GATES.
proc follow_scan_enable_gates {} {
  set block [ord::get_db_block]
  set levels {}
  set large {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^scan_enable_gate_([0-9]+)_[0-9]+_buffer$} $name -> level]} {
      dict lappend levels $level $inst
    } elseif {[string match scan_enable_large_*_buffer $name]} {
      lappend large $inst
    }
  }
  set root [$block findInst scan_enable_gate_root_buffer]
  set moved 0
  set distance 0.0
  foreach level [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      set xs {}
      set ys {}
      foreach iterm [[[scan_enable_output $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [scan_enable_place $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      if {![llength $xs]} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs]) - [$master getWidth] / 2}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys]) - [$master getHeight] / 2}]
      lassign [$inst getLocation] x0 y0
      set distance [expr {$distance + hypot($x - $x0, $y - $y0)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {[llength $large] && $root eq "NULL"} {
    error "scan enable: large clock gates but no root buffer"
  }
  foreach inst $large {
    set loads [lmap iterm [[[scan_enable_output $inst] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} {
      error "scan enable: [$inst getName] drives [llength $loads] pins, not one gate"
    }
    lassign [scan_enable_place [lindex $loads 0]] x1 y1
    set box [$root getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [$inst getMaster]
    set x [expr {($x0 + $x1) / 2 - [$master getWidth] / 2}]
    set y [expr {($y0 + $y1) / 2 - [$master getHeight] / 2}]
    lassign [$inst getLocation] xa ya
    set distance [expr {$distance + hypot($x - $xa, $y - $ya)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 941 [format "Scan enable: %d buffers of the clock gates' branch moved after the tree, %.1f um in all." \
    $moved [ord::dbu_to_microns [expr {round($distance)}]]]
}
