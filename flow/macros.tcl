# Macro placement and the register-file fence, from the data flow. Pulse data
# runs north to south: the eight pulse SRAMs sit along the north edge above
# the builder, and the register file below it. Samples run west to east: each
# iteration's delay line sits in a south corner, iteration 1's to the west.
#
# A fakeram has all its pins on the west edge of its M4. A mirrored pair puts
# two of them back to back, so that each pin edge faces a channel that opens
# south towards the builder.

source [file join [file dirname [info script]] plan.tcl]

lassign [plan_core] core_x0 core_y0 core_x1 core_y1
set core_center [expr {($core_x0 + $core_x1) / 2}]
set pulse [plan_pulse_srams]
set delay [plan_delay_srams]
if {[llength $pulse] != 8 || [llength $delay] < 1 || [llength $delay] > 3} {
  error "macros: expected 8 pulse SRAMs and 1 to 3 delay lines, found [llength $pulse] and [llength $delay]"
}

set master [[lindex $pulse 0] getMaster]
set sram_width [plan_um [$master getWidth]]
set sram_height [plan_um [$master getHeight]]

# M4 pins lie on the M4 track pitch when the macro's origin does.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
set pin_pitch 0.048
set site_width 0.054

# Pulse SRAMs: four mirrored pairs along the north edge, centred on the core,
# with a channel between pairs that holds the flops and hold buffers at their
# pins.
set channel 14.0
set pair_width [expr {2 * $sram_width}]
set row_width [expr {4 * $pair_width + 3 * $channel}]
set north_y [snap_down [expr {$core_y1 - $sram_height}] $pin_pitch]
set pair_x [expr {$core_center - $row_width / 2}]

foreach {west east} $pulse {
  set x [snap_down $pair_x $site_width]
  place_macro -macro_name [$west getName] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width}] $north_y] \
    -orientation MY -exact
  set pair_x [expr {$pair_x + $pair_width + $channel}]
}

# Delay lines: flush with the south edge, pins facing inwards. Iteration 1's
# takes the west corner and the last iteration's the east corner; a middle
# one sits at the centre of the south edge.
set south_y $core_y0
set first [lindex $delay 0]
place_macro -macro_name [$first getName] -location [list $core_x0 $south_y] -orientation MY -exact
if {[llength $delay] > 1} {
  set last [lindex $delay end]
  set east_x [snap_down [expr {$core_x1 - $sram_width}] $site_width]
  place_macro -macro_name [$last getName] -location [list $east_x $south_y] -orientation R0 -exact
}
if {[llength $delay] == 3} {
  set middle [lindex $delay 1]
  set middle_x [snap_down [expr {$core_center - $sram_width / 2}] $site_width]
  place_macro -macro_name [$middle getName] -location [list $middle_x $south_y] -orientation R0 -exact
}

foreach inst [concat $pulse $delay] {
  $inst setPlacementStatus FIRM
}

# Register-file fence: the register file and its read ports, between the two
# iterations' lanes and under the builder, planned at half utilization.
set two_sided [llength [dict get [plan_lane_insts [llength $delay]] west]]
set members [plan_region_insts]
set needed [expr {[plan_area $members] / $::plan_region_utilization}]
set row_height 0.27
set region_y0 [expr {$core_y0 + 30 * $row_height}]
set region_y1 [expr {$core_y0 + [snap_down [expr {[plan_north_row_bottom] - 12.0 - $core_y0}] $row_height]}]
set region_width [expr {$needed / ($region_y1 - $region_y0)}]
set region_x0 [expr {$core_x0 + [snap_down [expr {$core_center - $region_width / 2 - $core_x0}] $site_width]}]
set region_x1 [expr {$core_x0 + [snap_down [expr {$core_center + $region_width / 2 - $core_x0}] $site_width]}]

set block [ord::get_db_block]
set region [odb::dbRegion_create $block $::plan_region_name]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [plan_dbu $region_x0] [plan_dbu $region_y0] [plan_dbu $region_x1] [plan_dbu $region_y1]
set group [odb::dbGroup_create $region $::plan_region_name]
foreach inst $members {
  $group addInst $inst
}

set region_area [expr {($region_x1 - $region_x0) * ($region_y1 - $region_y0)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
utl::info FLW 910 [format "Fence %s: %d cells, %.1f x %.1f um at (%.1f %.1f), %.1f%% of the core, %.1f%% full." \
  $::plan_region_name [llength $members] [expr {$region_x1 - $region_x0}] [expr {$region_y1 - $region_y0}] \
  $region_x0 $region_y0 [expr {100 * $region_area / $core_area}] [expr {100 * [plan_area $members] / $region_area}]]
if {$region_area > $core_area / 3} {
  error "macros: the register-file fence takes more than a third of the core"
}

# Lane fences: each side's lanes in a fence of their own against the register
# file's, from the south core edge to the top of the register file's fence,
# and as deep as the lane utilization needs. Left to the placer, one of three
# lanes settled beside the combiner, two lanes away from its read port. The
# fence reaches the south edge so that the combiner cannot settle in the strip
# under it, away from the outputs. A later iteration's input register joins
# its lanes' fence: left free, iteration 2's settled beside combiner 1, and
# the 140 um wire to its detector fell inside the detector's first stage
# (run 39).
set lane_y0 $core_y0
set lane_y1 $region_y1
set boundary [plan_boundary_insts [llength $delay]]

# With lanes on both sides, each allocator would lie beyond its lanes from
# the register file, and its read taps (12 levels of logic into the port
# selects) missed by up to 155 ps over the 32 um (runs 39 to 43). There the
# lane fences stop short of the register file's top, so that each allocator
# and its read-tap logic sit against the register file above their lanes.
if {$two_sided} {
  set lane_y1 [expr {$core_y0 + [snap_down [expr {$region_y1 - $::plan_allocator_room - $core_y0}] $row_height]}]
}

dict for {side lanes} [plan_lane_insts [llength $delay]] {
  if {![llength $lanes]} {
    continue
  }
  set depth [expr {[plan_area $lanes] / $::plan_lane_utilization / ($lane_y1 - $lane_y0)}]
  if {$side eq "west"} {
    set lane_x1 $region_x0
    set lane_x0 [expr {$core_x0 + [snap_down [expr {$region_x0 - $depth - $core_x0}] $site_width]}]
  } else {
    set lane_x0 $region_x1
    set lane_x1 [expr {$core_x0 + [snap_down [expr {$region_x1 + $depth - $core_x0}] $site_width] + $site_width}]
  }
  set lane_region [odb::dbRegion_create $block lane_fence_$side]
  $lane_region setRegionType EXCLUSIVE
  odb::dbBox_create $lane_region [plan_dbu $lane_x0] [plan_dbu $lane_y0] [plan_dbu $lane_x1] [plan_dbu $lane_y1]
  set lane_group [odb::dbGroup_create $lane_region lane_fence_$side]
  foreach inst [concat $lanes [dict get $boundary $side]] {
    $lane_group addInst $inst
  }
  set lane_area [expr {($lane_x1 - $lane_x0) * ($lane_y1 - $lane_y0)}]
  set inputs [llength [dict get $boundary $side]]
  utl::info FLW 911 [format "Fence lane_fence_%s: %d cells, %d of them input registers, %.1f x %.1f um at (%.1f %.1f), %.1f%% full." \
    $side [expr {[llength $lanes] + $inputs}] $inputs [expr {$lane_x1 - $lane_x0}] [expr {$lane_y1 - $lane_y0}] \
    $lane_x0 $lane_y0 [expr {100 * [plan_area $lanes] / $lane_area}]]
}

# With lane fences on both sides, the logic that forms iteration 1's read
# taps (top-level cells between its allocator and the port selects) settled
# on the register-file fence's edges, 85 um apart, since it may enter neither
# fence (runs 40 and 41). There top-level logic that drives a fence joins it.
if {$two_sided} {
  source [file join [file dirname [info script]] region.tcl]
  join_region_logic [plan_fence_groups]
  utl::info FLW 913 [format "Fence %s now %.1f%% full." $::plan_region_name \
    [expr {100 * [plan_area [$group getInsts]] / $region_area}]]
}

# With lane fences on both sides, the rows under the register file's fence
# form a pocket walled on three sides. Cells drawn into it were pulled apart
# across the fences (run 37), and a window left at the centre split iteration
# 1's allocator (run 38), so the whole pocket is blocked. The blockage is
# soft: the global placer keeps out of it, while the taps in its rows and the
# buffers that the clock tree and repair place there stay legal.
if {$two_sided} {
  set blockage [odb::dbBlockage_create $block [plan_dbu $region_x0] [plan_dbu $core_y0] \
    [plan_dbu $region_x1] [plan_dbu $region_y0]]
  $blockage setSoft
  utl::info FLW 912 [format "Rows under %s blocked for the global placer, %.1f x %.1f um." \
    $::plan_region_name [expr {$region_x1 - $region_x0}] [expr {$region_y0 - $core_y0}]]
}
