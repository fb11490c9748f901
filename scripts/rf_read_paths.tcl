# Register-file read paths of the routed block at SS, functional mode, with
# sign-off's extracted parasitics. Run with PLATFORM_DIR, LAYOUT_ODB,
# LAYOUT_SPEF and REPORT_FILE in the environment.
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(LAYOUT_ODB)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# Word registers of both banks and the read ports' select registers
set words {}
set selects {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match {u_rf.g_bank*.word*} $name]} {
    lappend words $cell
  } elseif {[string match {u_rf.g_port*.select*} $name]} {
    lappend selects $cell
  }
}
if {[llength $words] == 0 || [llength $selects] == 0} {
  error "rf_read_paths: [llength $words] word and [llength $selects] select registers found"
}

proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "rf_read_paths: no path for $args"
  }
  return [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths] 0]
}

# Read data counts only paths that end in a lane's operand register; the
# word registers' scan paths end at scan outputs and are no read.
set lane_words {}
foreach cell [all_registers -cells] {
  if {[string match {g_iter*.u_iteration.g_lane*.u_lane.word*} [get_full_name $cell]]} {
    lappend lane_words $cell
  }
}
if {[llength $lane_words] == 0} {
  error "rf_read_paths: no lane operand registers found"
}
set read [worst -from [concat $words $selects] -to $lane_words]
set address [worst -to $selects]
set block [worst]

set out [open $::env(REPORT_FILE) w]
puts $out "register file: [llength $words] word registers, [llength $selects] select registers"
foreach {label path} [list "read data (word and select registers to a lane)" $read \
                          "read address (into the select registers)" $address \
                          "whole block" $block] {
  puts $out [format "%-46s slack %6.1f ps  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
# Each port through its tree into its lane's operand register, and each
# iteration boundary into the next iteration's input register
proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

for {set port 0} {[llength [set port_selects [registers_matching "u_rf.g_port\\\[$port\\\].select*"]]]} {incr port} {
  set lane "g_iter\\\[[expr {$port / 3}]\\\].u_iteration.g_lane\\\[[expr {$port % 3}]\\\].u_lane.word*"
  set path [worst -from [concat $words $port_selects] -to [registers_matching $lane]]
  puts $out [format "%-46s slack %6.1f ps  %s -> %s" "read port $port" [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
for {set next 1} {[llength [set inputs [registers_matching "g_iter\\\[$next\\\].u_iteration.sample_*"]]]} {incr next} {
  set results [registers_matching "g_iter\\\[[expr {$next - 1}]\\\].u_iteration.u_combiner.y_*"]
  set path [worst -from $results -to $inputs]
  puts $out [format "%-46s slack %6.1f ps  %s -> %s" "iteration boundary $next to [expr {$next + 1}]" \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  set detector [registers_matching "g_iter\\\[$next\\\].u_iteration.u_detector.*"]
  set path [worst -from $inputs -to $detector]
  puts $out [format "%-46s slack %6.1f ps  %s -> %s" "iteration [expr {$next + 1}]'s input into its detector" \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out

report_checks -path_delay max -from [concat $words $selects] -to $lane_words -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)

# Both read paths must close in the one cycle.
foreach path [list $read $address] {
  if {[$path slack] < 0} {
    puts "rf_read_paths: FAIL, [get_full_name [$path endpoint]] misses by [sta::time_sta_ui [expr {-[$path slack]}]] ps"
    exit 1
  }
}
puts "rf_read_paths: PASS"
