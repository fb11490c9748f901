# Routed picture of an ECO's new cells and rerouted nets: openroad -gui -exit
# scripts/eco_picture.tcl, with QT_QPA_PLATFORM=offscreen and PLATFORM_DIR,
# LAYOUT_DEF, ECO_PLAN and LAYOUT_PNG in the environment.
set platform $::env(PLATFORM_DIR)/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram7_256x32.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Cells and nets of the plan
# The names are taken with regexp rather than as Tcl lists, which would drop
# the DEF's escapes (g_iter\[0\]) that the database names keep.
set cell_names {}
set net_names {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[regexp {^cell (\S+)} $line -> name]} {
    lappend cell_names $name
  } elseif {[regexp {^net (\S+)} $line -> name]} {
    lappend net_names $name
  }
}
close $plan
if {[llength $cell_names] == 0} {
  error "eco picture: no cells in $::env(ECO_PLAN)"
}

set missing {}
foreach name $cell_names {
  if {[$block findInst $name] eq "NULL"} {
    lappend missing "cell $name"
  }
}
foreach name $net_names {
  if {[$block findNet $name] eq "NULL"} {
    lappend missing "net $name"
  }
}
if {[llength $missing] > 0} {
  error "eco picture: [llength $missing] of the plan's names are not in the layout: [join $missing {, }]"
}

# Highlights
# A cell is one row (0.27 um) high, a pixel in the die view, so each new cell
# also gets a ring in the yellow of its highlight group (1). The nets are in
# group 2, which draws them in cyan.
set cell_color #f0f000
set net_color #00e0e0
set cell_x {}
set cell_y {}
foreach name $cell_names {
  gui::highlight_inst $name 1
  set box [[$block findInst $name] getBBox]
  lappend cell_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend cell_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach name $net_names {
  gui::highlight_net $name 2
}
utl::info FLW 970 "ECO picture: [llength $cell_names] cells and [llength $net_names] nets of the plan."

proc rings {size} {
  foreach x $::cell_x y $::cell_y {
    add_label -position [list $x $y] -anchor "center" -color $::cell_color -size $size "\u25ef"
  }
}

# Zoomed areas
# Cells closer than 12 um to another are grouped, and the two largest groups
# of three cells or more get a view of their own, at least 24 um by 15 um.
set count [llength $cell_names]
for {set i 0} {$i < $count} {incr i} {
  set group($i) $i
}
set changed 1
while {$changed} {
  set changed 0
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set distance [expr {hypot([lindex $cell_x $i] - [lindex $cell_x $j], \
        [lindex $cell_y $i] - [lindex $cell_y $j])}]
      if {$distance < 12 && $group($i) != $group($j)} {
        set low [expr {min($group($i), $group($j))}]
        set group($i) $low
        set group($j) $low
        set changed 1
      }
    }
  }
}
set members [dict create]
for {set i 0} {$i < $count} {incr i} {
  dict lappend members $group($i) $i
}
set groups [lsort -integer -decreasing -index 1 [lmap {key cells} $members {
  list $cells [llength $cells]
}]]

set zooms {}
foreach entry [lrange $groups 0 1] {
  lassign $entry cells size
  if {$size < 3} {
    break
  }
  set xs [lsort -real [lmap i $cells {lindex $cell_x $i}]]
  set ys [lsort -real [lmap i $cells {lindex $cell_y $i}]]
  set x_center [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set y_center [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
  set half_width [expr {max(12.0, ([lindex $xs end] - [lindex $xs 0]) / 2.0 + 3)}]
  set half_height [expr {max(7.5, ([lindex $ys end] - [lindex $ys 0]) / 2.0 + 3)}]
  set x0 [expr {$x_center - $half_width}]
  set x1 [expr {$x_center + $half_width}]
  set y0 [expr {$y_center - $half_height}]
  set y1 [expr {$y_center + $half_height}]
  lappend zooms [list $x0 $y0 $x1 $y1] $size
  utl::info FLW 971 [format "ECO picture: zoom %d on %d cells, x %.1f to %.1f um, y %.1f to %.1f um." \
    [expr {[llength $zooms] / 2}] $size $x0 $x1 $y0 $y1]
}

# Display
# Wires other than the rerouted nets are hidden, and so are the fillers, whose
# gaps show where the new cells went.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Zoomed views
# They keep to 0.04 um a pixel. At 0.035 um a pixel the GUI draws a diagonal
# across every cell, which buries the new ones.
set resolution 0.04
set png $::env(LAYOUT_PNG)
set number 0
foreach {area size} $zooms {
  incr number
  lassign $area x0 y0 x1 y1
  gui::clear_labels
  rings 30
  set captions [list "Zoom $number: $size of the $count new cells (circled)" \
    "nets routed again in cyan"]
  set caption_x [expr {$x0 + 10 * $resolution}]
  set caption_y [expr {$y1 - 10 * $resolution}]
  foreach caption $captions {
    # Black copies two pixels around the white caption keep it legible over the cells.
    foreach dx {-2 0 2} {
      foreach dy {-2 0 2} {
        add_label -position [list [expr {$caption_x + $dx * $resolution}] \
          [expr {$caption_y + $dy * $resolution}]] -anchor "top left" -color black -size 15 $caption
      }
    }
    add_label -position [list $caption_x $caption_y] -anchor "top left" -color white -size 15 $caption
    set caption_y [expr {$caption_y - 22 * $resolution}]
  }
  save_image -resolution $resolution -area $area [file rootname $png]_zoom$number.png
}

# Die view
# Only the floorplan's objects, the new cells and the rerouted nets are drawn,
# because the other cells would fill every pixel at this scale.
gui::clear_labels
gui::set_display_controls "Instances/StdCells/*" visible false
rings 20
set number 0
foreach {area size} $zooms {
  incr number
  lassign $area x0 y0 x1 y1
  foreach {x y corner} [list $x0 $y1 "\u250c" $x1 $y1 "\u2510" $x0 $y0 "\u2514" $x1 $y0 "\u2518"] {
    add_label -position [list $x $y] -anchor "center" -color white -size 24 $corner
  }
  add_label -position [list $x0 [expr {$y1 + 2.5}]] -anchor "bottom left" -color white -size 14 \
    "zoom $number"
}

set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set legend_x [expr {$die_x1 + 8}]
set legend_y [expr {$die_y1 - 8}]
set legend [list $cell_color "\u25ef" "$count new cells" \
  $net_color "\u25a0" "[llength $net_names] nets routed again"]
if {[llength $zooms] > 0} {
  lappend legend white "\u250c" "zoomed views"
}
foreach {color mark title} $legend {
  add_label -position [list $legend_x $legend_y] -anchor "center" -color $color -size 16 $mark
  add_label -position [list [expr {$legend_x + 5}] $legend_y] -anchor "left center" -color #e0e0e0 \
    -size 14 $title
  set legend_y [expr {$legend_y - 8}]
}
add_label -position [list [expr {$legend_x + 5}] $legend_y] -anchor "left center" -color #e0e0e0 \
  -size 14 "other cells and wires hidden"

# Its longest line ends about 80 um east of the die at 0.25 um a pixel.
save_image -resolution 0.25 -area [list 0 0 [expr {$die_x1 + 86}] $die_y1] \
  -display_option {Misc/Regions true} $png
