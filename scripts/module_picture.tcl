# Placed picture with the cells of the datapath's modules coloured: openroad
# -gui -exit scripts/module_picture.tcl, with QT_QPA_PLATFORM=offscreen and
# PLATFORM_DIR, LAYOUT_DEF and LAYOUT_PNG in the environment.
set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_256x32.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Lane cells and their centres
# The names in the database keep the DEF's escapes (g_iter\[0\]), so the
# selection patterns below match the backslash and the bracket with "??".
set lane_pattern {^g_iter\\\[(\d+)\\\]\.u_iteration\.g_lane\\\[(\d+)\\\]\.}
foreach inst [$block getInsts] {
  if {![regexp $lane_pattern [$inst getName] -> iteration lane]} {
    continue
  }
  set box [$inst getBBox]
  set key $iteration,$lane
  if {![info exists lane_cells($key)]} {
    set lane_cells($key) 0
    set lane_x($key) 0.0
    set lane_y($key) 0.0
  }
  incr lane_cells($key)
  set lane_x($key) [expr {$lane_x($key) + ([$box xMin] + [$box xMax]) / 2.0}]
  set lane_y($key) [expr {$lane_y($key) + ([$box yMin] + [$box yMax]) / 2.0}]
}
set iterations 0
while {[info exists lane_cells($iterations,0)]} {
  incr iterations
}
if {$iterations == 0 || $iterations > 2} {
  error "module picture: $iterations iterations found, the picture has lane colours for one or two"
}
set lanes 0
while {[info exists lane_cells(0,$lanes)]} {
  incr lanes
}
if {[array size lane_cells] != $iterations * $lanes} {
  error "module picture: lanes [lsort [array names lane_cells]] do not form $iterations iterations of $lanes"
}

# Highlight groups
# The GUI has eight highlight groups in fixed colours, too few for the lanes,
# detectors, combiners and delay lines of two iterations. Iteration 2's
# modules and the delay lines are highlighted in two or three groups, which
# draws them in a blend, and the colours listed are those measured in the
# saved picture. Blue (group 7) would make iteration 2's combiner look like
# its detector, so it is blended with red instead.
set lane_groups {0 1 2}
set iteration_groups {{} {7}}
set lane_colors {
  {#55ec0e #ffff00 #4bfeb4}
  {#1950af #4d4db2 #1448eb}
}
set iteration_modules {
  "detector"   u_detector {{3} {3 7}}     {#fe45ba #4b16ea}
  "combiner"   u_combiner {{6} {6 4}}     {#a05050 #a5175a}
  "delay line" u_delay    {{2 3} {2 3 7}} {#aa8fd5 #6857e5}
}
set other_modules {
  "register file read ports" #f05a00 {4} {u_rf.g_port* u_rf._*}
  "pulse SRAMs"              #73b950 {5} {u_store.g_carrier*.u_macro}
}

proc highlight {title groups patterns} {
  foreach group $groups {
    set count 0
    foreach pattern $patterns {
      incr count [select -type Inst -name $pattern -highlight $group]
    }
  }
  if {$count == 0} {
    error "module picture: no cells of the $title"
  }
  utl::info FLW 970 "Module picture: $count cells of the $title."
}

set legend {}
for {set iteration 0} {$iteration < $iterations} {incr iteration} {
  set prefix "g_iter??${iteration}??.u_iteration"
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set port [expr {$iteration * $lanes + $lane}]
    set title "iteration [expr {$iteration + 1}] lane $lane, read port $port"
    set groups [concat [lindex $lane_groups $lane] [lindex $iteration_groups $iteration]]
    highlight $title $groups [list "${prefix}.g_lane??${lane}??.*"]
    lappend legend [lindex $lane_colors $iteration $lane] "\u25a0" $title
  }
  foreach {name instance group_sets colors} $iteration_modules {
    set groups [lindex $group_sets $iteration]
    set title $name
    if {$iterations > 1} {
      set title "iteration [expr {$iteration + 1}] $name"
    }
    highlight $title $groups [list "${prefix}.${instance}.*"]
    lappend legend [lindex $colors $iteration] "\u25a0" $title
  }
}
foreach {title color groups patterns} $other_modules {
  highlight $title $groups $patterns
  lappend legend $color "\u25a0" $title
}
lappend legend #c0c0c0 "\u25a1" "fences (register file, lanes)"
lappend legend #9c949a "\u25a0" "other cells"

# Lane labels
# Each label is drawn eight times in black, two pixels off centre around it,
# under the white one, so that it reads on light and dark lanes alike.
proc outlined_label {x y text} {
  foreach dx {-0.4 0 0.4} {
    foreach dy {-0.4 0 0.4} {
      add_label -position [list [expr {$x + $dx}] [expr {$y + $dy}]] -anchor "center" \
        -color black -size 16 $text
    }
  }
  add_label -position [list $x $y] -anchor "center" -color white -size 16 $text
}

foreach key [lsort [array names lane_cells]] {
  lassign [split $key ,] iteration lane
  set x [ord::dbu_to_microns [expr {round($lane_x($key) / $lane_cells($key))}]]
  set y [ord::dbu_to_microns [expr {round($lane_y($key) / $lane_cells($key))}]]
  set port [expr {$iteration * $lanes + $lane}]
  outlined_label $x $y "it[expr {$iteration + 1}] L$lane / port $port"
}

# Legend to the east of the die
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set legend_x [expr {$die_x1 + 5}]
set legend_y [expr {$die_y1 - 6}]
foreach {color mark title} $legend {
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color $color -size 18 $mark
  add_label -position [list [expr {$legend_x + 5}] $legend_y] -anchor "left center" -color #e0e0e0 \
    -size 14 $title
  set legend_y [expr {$legend_y - 8}]
}

# Its longest line ends about 66 um east of the die at 0.2 um a pixel.
gui::set_display_controls "Nets/*" visible false
save_image -resolution 0.2 -area [list 0 0 [expr {$die_x1 + 72}] $die_y1] \
  -display_option {Misc/Regions true} \
  $::env(LAYOUT_PNG)
