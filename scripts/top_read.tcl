# Top-level read of the block's hand-off views at one corner, in both modes
set platform $::env(PLATFORM_DIR)
set view $::env(TOP_VIEW)
set views $::env(TOP_VIEW_DIR)
set corner $::env(TOP_CORNER)
set kind $::env(TOP_KIND)
set out $::env(TOP_DIR)
set tag [dict get {slow SS fast FF} $corner]
set liberty $views/${view}_$corner.lib
if {[info exists ::env(TOP_LIBERTY)] && $::env(TOP_LIBERTY) ne ""} {
  set liberty $::env(TOP_LIBERTY)
}
# The functional mode is timed first, in the session's own mode. Naming the
# next one replaces that and deletes its constraints, so that the shift mode
# starts from none.
set modes {func shift}

proc fail {message} {
  puts "TOP-READ FAIL $message"
  exit 1
}

proc read_or_fail {command file} {
  if {![file readable $file]} {
    fail "missing or unreadable $file"
  }
  if {[catch {{*}$command $file} message]} {
    fail "can't read $file: $message"
  }
}

# Every input is there before anything is read
set files [list $views/$view.lef $liberty $out/${view}_top.v]
foreach mode $modes {
  lappend files $views/${view}_${mode}_$corner.sdc $out/${view}_top_${mode}_$corner.sdc \
    $out/${view}_top_${mode}_$corner.budgets
}
foreach file $files {
  if {![file readable $file]} {
    fail "missing or unreadable $file"
  }
}

# Technology, cells and the block's abstract
read_or_fail read_lef $platform/lef/asap7_tech_1x_201209.lef
read_or_fail read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_or_fail read_lef $views/$view.lef

# The corner's registers and buffers for the top, and the block's model
foreach family {INVBUF SEQ} {
  foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_RVT_${tag}_nldm_2*.lib*]] {
    read_or_fail read_liberty $lib
  }
}
read_or_fail read_liberty $liberty

set top [dict get {neighbours top through through} $kind]
read_or_fail read_verilog $out/${view}_top.v
if {[catch {link_design ${view}_$top} message]} {
  fail "can't link ${view}_$top: $message"
}

# Every instance has a master and a timing model, and the block is a macro
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getMaster] eq "NULL" || [get_lib_cells -quiet -of_objects [get_cells $name]] eq ""} {
    fail "$name is not linked to a cell with a timing model"
  }
}
set macro [$block findInst u_block]
if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
  fail "u_block is not the block's abstract"
}
utl::info FLW 970 "Top read: [llength [$block getInsts]] instances of ${view}_$top linked, u_block from [file tail $liberty]."

# Port groups of one mode, from the budgets that the wrapper's generator wrote
proc read_budgets {mode} {
  global view corner out
  set file [open $out/${view}_top_${mode}_$corner.budgets]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set budgets [dict create exempt {} groups {}]
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      clock { dict set budgets clock [lrange $fields 1 end] }
      exempt { dict lappend budgets exempt [lindex $fields 1] }
      group { dict lappend budgets groups [lrange $fields 1 end] }
      default { fail "${view}_top_${mode}_$corner.budgets: can't read $line" }
    }
  }
  if {![dict exists $budgets clock] || [llength [dict get $budgets groups]] == 0} {
    fail "${view}_top_${mode}_$corner.budgets: no clock or no port group"
  }
  return $budgets
}

proc block_pins {mode ports} {
  set pins {}
  foreach port $ports {
    set found [get_pins -quiet u_block/$port]
    if {$found eq ""} {
      fail "$mode: no pin u_block/$port"
    }
    foreach pin $found {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Worst slack of the paths into (input) or out of (output) the block's pins,
# both ways; fails unless every pin has both
proc worst_slack {mode direction pins} {
  set worst [dict create]
  set through [expr {$direction eq "input" ? "-to" : "-through"}]
  foreach bound {max min} {
    set paths [find_timing_paths $through [get_pins $pins] -path_delay $bound \
                 -group_path_count 100000 -endpoint_path_count 2]
    set seen {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {![dict exists $worst $bound] || $slack < [dict get $worst $bound]} {
        dict set worst $bound $slack
      }
      lappend seen {*}[lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
      dict lappend worst ${bound}_paths $path
    }
    foreach pin $pins {
      if {$pin ni $seen} {
        fail "$mode: no [dict get {max setup min hold} $bound] path across $pin"
      }
    }
  }
  return $worst
}

# The block alone: each mode's hand-off constraints read as they are, on
# ports that reach the block's pins without wires
if {$kind eq "through"} {
  set rows {}
  set failed 0
  foreach mode $modes {
    if {$mode ne [lindex $modes 0]} {
      set_mode $mode
    }
    set budgets [read_budgets $mode]
    read_or_fail read_sdc $views/${view}_${mode}_$corner.sdc
    set_propagated_clock [all_clocks]
    foreach name [dict get $budgets exempt] {
      if {[llength [find_timing_paths -through [get_pins u_block/$name] -path_delay min_max]] > 0} {
        fail "$mode: u_block/$name is timed, though the functional mode holds it"
      }
    }
    foreach group [dict get $budgets groups] {
      lassign $group label neighbour direction budget delay ports
      set pins [block_pins $mode $ports]
      set worst [worst_slack $mode $direction $pins]
      set setup [dict get $worst max]
      set hold [dict get $worst min]
      set met [expr {$setup >= 0 && $hold >= 0}]
      if {!$met} {
        set failed 1
      }
      lappend rows [list $mode $label $budget $setup $hold [expr {$met ? "met" : "missed"}]]
    }
  }
  puts ""
  puts "Hand-off constraints on the model of $view at $tag ([file tail $liberty]), ports straight to the block's pins"
  set format "%-6s %-11s %7s %8s %8s  %s"
  puts [format $format Mode Ports Budget Setup Hold Result]
  foreach row $rows {
    lassign $row mode label budget setup hold verdict
    puts [format "%-6s %-11s %7.0f %8.1f %8.1f  %s" $mode $label $budget $setup $hold $verdict]
  }
  puts "(ps; worst port slack under ${view}_<mode>_$corner.sdc)"
  if {$failed} {
    fail "$view at $tag: a port group misses its hand-off constraints on the model"
  }
  puts "TOP-READ PASS $view at $tag: the model meets its hand-off constraints at every port group in both modes"
  exit 0
}

# Die: the block on the grid with a margin for its neighbours. The block's
# origin steps by 1.728 um in x (sites, M5 tracks and the reserved M7 period)
# and 2.16 um in y (rows and M4 tracks), so that its pins and open M7 tracks
# keep their place on the track grid.
set master [$macro getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set x0 [expr {6 * 1.728}]
set y0 [expr {5 * 2.16}]
set die_width [expr {ceil(($width + 2 * $x0) / 0.054 - 1e-6) * 0.054}]
set die_height [expr {ceil(($height + 2 * $y0) / 0.27 - 1e-6) * 0.27}]
set die [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
make_tracks
source $platform/setRC.tcl
place_macro -macro_name u_block -location [list $x0 $y0] -orientation R0 -exact
$macro setPlacementStatus FIRM
set box [$macro getBBox]
if {abs([ord::dbu_to_microns [$box xMin]] - $x0) > 1e-3 || abs([ord::dbu_to_microns [$box yMin]] - $y0) > 1e-3} {
  fail "u_block is not at ($x0, $y0)"
}

# Pins of the block by edge, and the net on each
set block_x0 [$box xMin]
set block_y0 [$box yMin]
set block_x1 [$box xMax]
set block_y1 [$box yMax]
set pin_edge [dict create]
set pin_point [dict create]
set net_pin [dict create]
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  set shape [$iterm getBBox]
  if {[$shape xMin] <= $block_x0} {
    set edge west
  } elseif {[$shape xMax] >= $block_x1} {
    set edge east
  } elseif {[$shape yMin] <= $block_y0} {
    set edge south
  } elseif {[$shape yMax] >= $block_y1} {
    set edge north
  } else {
    fail "pin $pin of u_block touches no edge"
  }
  dict set pin_edge $pin $edge
  dict set pin_point $pin [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  dict set net_pin [$net getName] $pin
}

# Neighbours: each cell starts just outside the edge, level with the block
# pin that it drives or takes, and is then legalized in the rows.
set gap [ord::microns_to_dbu 1.0]
set row [ord::microns_to_dbu 0.27]
set neighbours {}
foreach inst [$block getInsts] {
  if {$inst eq $macro} {
    continue
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $net_pin [$net getName]]} {
      set pin [dict get $net_pin [$net getName]]
    }
  }
  if {$pin eq ""} {
    fail "[$inst getName] connects to no pin of u_block"
  }
  lassign [dict get $pin_point $pin] x y
  set cell_width [[$inst getMaster] getWidth]
  switch [dict get $pin_edge $pin] {
    west { set location [list [expr {$block_x0 - $gap - $cell_width}] [expr {$y - $row / 2}]] }
    east { set location [list [expr {$block_x1 + $gap}] [expr {$y - $row / 2}]] }
    south { set location [list [expr {$x - $cell_width / 2}] [expr {$block_y0 - $gap - $row}]] }
    north { set location [list [expr {$x - $cell_width / 2}] [expr {$block_y1 + $gap}]] }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend neighbours [list $inst $pin]
}
detailed_placement
if {[catch {check_placement} message]} {
  fail "the neighbours are not legal: $message"
}

# Each neighbour must stay beside its pin's edge, outside the block
set reach [dict create]
foreach entry $neighbours {
  lassign $entry inst pin
  set cell [$inst getBBox]
  set edge [dict get $pin_edge $pin]
  switch $edge {
    west { set outside [expr {[$cell xMax] <= $block_x0}] }
    east { set outside [expr {[$cell xMin] >= $block_x1}] }
    south { set outside [expr {[$cell yMax] <= $block_y0}] }
    north { set outside [expr {[$cell yMin] >= $block_y1}] }
  }
  if {!$outside} {
    fail "[$inst getName] is not beside the $edge edge of u_block"
  }
  lassign [dict get $pin_point $pin] x y
  set distance [ord::dbu_to_microns [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $x)
                                           + abs(([$cell yMin] + [$cell yMax]) / 2 - $y)}]]
  if {![dict exists $reach $edge] || $distance > [dict get $reach $edge]} {
    dict set reach $edge $distance
  }
}
dict for {edge distance} $reach {
  utl::info FLW 971 [format "Top read: the neighbours on the %s edge lie within %.1f um of their pins." $edge $distance]
}

# Data wires from the placement
estimate_parasitics -placement

# Boundary paths of each port group. The block's clock pin is propagated, so
# clk reaches it through the port's driver, as in the hand-off constraints,
# and the model adds its own insertion delay; as an ideal pin it would have
# the model's tree taken off. The neighbours' registers are ideal, at the
# latency of the wrapper's constraints (the block's reference arrival), as a
# balanced top delivers it.
set rows {}
set failed 0
file delete -force $out/top_read_$corner.rpt
foreach mode $modes {
  if {$mode ne [lindex $modes 0]} {
    set_mode $mode
  }
  set budgets [read_budgets $mode]
  lassign [dict get $budgets clock] clock period uncertainty
  read_or_fail read_sdc $out/${view}_top_${mode}_$corner.sdc
  set_propagated_clock [get_pins u_block/clk]

  foreach name [dict get $budgets exempt] {
    if {[llength [find_timing_paths -through [get_pins u_block/$name] -path_delay min_max]] > 0} {
      fail "$mode: u_block/$name is timed, though the functional mode holds it"
    }
  }

  foreach group [dict get $budgets groups] {
    lassign $group label neighbour direction budget delay ports
    set pins [block_pins $mode $ports]
    set edges [lsort -unique [lmap pin $pins {dict get $pin_edge [string range $pin [string length u_block/] end]}]]
    set worst [worst_slack $mode $direction $pins]

    # The top's use of the budget on each setup path. An input's hand-off
    # delay is the latest arrival at the pin, and an output's sets the
    # earliest time that the top may require its data there.
    set use ""
    foreach path [dict get $worst max_paths] {
      if {$direction eq "input"} {
        set share [expr {[get_property $path arrival] - $delay + $budget}]
      } else {
        set share ""
        foreach point [get_property $path points] {
          if {[get_full_name [get_property $point pin]] in $pins} {
            set share [expr {$period - $uncertainty - [get_property $point required] - $delay + $budget}]
          }
        }
        if {$share eq ""} {
          fail "$mode: a setup path of $label leaves no pin of u_block"
        }
      }
      if {$use eq "" || $share > $use} {
        set use $share
      }
    }

    set setup [dict get $worst max]
    set hold [dict get $worst min]
    set met [expr {$setup >= 0 && $hold >= 0 && $use <= $budget}]
    if {!$met} {
      set failed 1
    }
    lappend rows [list $mode $label [join $edges /] $neighbour $budget $use $setup $hold [expr {$met ? "met" : "missed"}]]
    foreach bound {max min} {
      report_checks -path_delay $bound -through [get_pins $pins] -format full_clock_expanded -digits 1 \
        >> $out/top_read_$corner.rpt
    }
  }
}

puts ""
puts "Top-level read of $view at $tag ([file tail $liberty], $view.lef): neighbours' registers to the block's model"
set format "%-6s %-11s %-6s %-16s %7s %10s %8s %8s  %s"
puts [format $format Mode Ports Edge Neighbour Budget "Top's use" Setup Hold Result]
foreach row $rows {
  lassign $row mode label edge neighbour budget use setup hold verdict
  puts [format "%-6s %-11s %-6s %-16s %7.0f %10.1f %8.1f %8.1f  %s" \
          $mode $label $edge $neighbour $budget $use $setup $hold $verdict]
}
puts "(ps; setup and hold slack across the boundary; the top's use is its late share of the setup budget)"
puts "Not timed: [join [dict get [read_budgets func] exempt] {, }] (no arc in the model), rst_n (asynchronous, straight through)."
if {$failed} {
  fail "$view at $tag: a port group misses its budget or the boundary"
}
puts "TOP-READ PASS $view at $tag: every port group meets its budget and the boundary in both modes"
