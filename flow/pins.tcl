# Pin sides follow the data flow: samples in on the west edge's lower half and
# packets on its upper half, samples out on the east edge, and clock, reset
# and scan on the south edge between the delay lines. scan_en sits beside the
# clock at the centre, since its tree reaches every flip-flop.
source [file join [file dirname [info script]] plan.tcl]

lassign [plan_die] die_x0 die_y0 die_x1 die_y1
set middle [expr {($die_y0 + $die_y1) / 2}]
set centre [expr {($die_x0 + $die_x1) / 2}]
set clear [expr {[plan_south_row_top] + 2.0}]
set south_x0 0.0
set south_x1 $die_x1
foreach inst [plan_delay_srams] {
  set box [$inst getBBox]
  if {[plan_um [$box xMin]] < $centre} {
    set south_x0 [expr {max($south_x0, [plan_um [$box xMax]] + 2.0)}]
  } else {
    set south_x1 [expr {min($south_x1, [plan_um [$box xMin]] - 2.0)}]
  }
}

proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[get_ports $pattern]
  }
  return $found
}

set_io_pin_constraint -pin_names [ports {in_*}] -region left:$clear-$middle
set_io_pin_constraint -pin_names [ports {pkt_*}] -region left:$middle-[expr {$die_y1 - 2.0}]
set_io_pin_constraint -pin_names [ports {out_*}] -region right:$clear-[expr {$die_y1 - 2.0}]
set_io_pin_constraint -pin_names [ports {clk rst_n scan_en}] \
  -region bottom:[expr {$centre - 5.0}]-[expr {$centre + 5.0}]
set_io_pin_constraint -pin_names [ports {scan_in* scan_out*}] -region bottom:$south_x0-$south_x1
