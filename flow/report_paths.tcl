# Setup paths of a placed design at SS, by endpoint, with the module of each
# end. Run with PLATFORM_DIR, LAYOUT_ODB, LAYOUT_SDC and REPORT_FILE in the environment.
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

proc module_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return (top)
  }
  return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
}

set out [open $::env(REPORT_FILE) w]
puts $out "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
puts $out "[llength $paths] failing endpoints"

# The scan enable's tree is rebuilt after placement (flow/scan_enable.tcl),
# so its paths are counted apart.
set by_pair {}
set scan_enable {}
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  if {$start eq "scan_en"} {
    lappend scan_enable [$path slack]
    continue
  }
  set end [get_full_name [$path endpoint]]
  set key "[module_of $start] -> [module_of [regsub {/[^/]*$} $end {}]]"
  dict lappend by_pair $key [$path slack]
}
set rows {}
dict for {key slacks} $by_pair {
  lappend rows [list [tcl::mathfunc::min {*}$slacks] [llength $slacks] [tcl::mathop::+ {*}$slacks] $key]
}
if {[llength $scan_enable]} {
  puts $out [format "scan_en: %d failing endpoints, worst %.1f ps (tree rebuilt with the clock tree)" \
    [llength $scan_enable] [sta::time_sta_ui [tcl::mathfunc::min {*}$scan_enable]]]
}
puts $out "\nworst slack  endpoints  TNS (ps)  start module -> end module"
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count total key
  puts $out [format "%10.1f %10d %9.0f  %s" [sta::time_sta_ui $worst] $count [sta::time_sta_ui $total] $key]
}

puts $out "\nworst 40 endpoints, scan_en aside"
set others [lmap path $paths { expr {[get_full_name [$path startpoint]] eq "scan_en" ? [continue] : $path} }]
foreach path [lrange $others 0 39] {
  puts $out [format "%8.1f  %s -> %s" [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
# Each read port from its select registers and the words through its tree
# into its lane's operand register, and each iteration boundary from a
# combiner's result register into the next iteration's input register
proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc worst_path {from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths] 0]
}

set words [registers_matching {u_rf.g_bank*.word*}]
puts $out "\nread ports and iteration boundaries"
for {set port 0} {[llength [set selects [registers_matching "u_rf.g_port\\\[$port\\\].select*"]]]} {incr port} {
  set iteration [expr {$port / 3}]
  set lane [expr {$port % 3}]
  set operands [registers_matching "g_iter\\\[$iteration\\\].u_iteration.g_lane\\\[$lane\\\].u_lane.word*"]
  set path [worst_path [concat $words $selects] $operands]
  if {$path eq ""} {
    error "report_paths: no read path through port $port"
  }
  puts $out [format "%-30s %8.1f ps  %s -> %s" "read port $port" [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
for {set next 1} {[llength [set inputs [registers_matching "g_iter\\\[$next\\\].u_iteration.sample_*"]]]} {incr next} {
  set results [registers_matching "g_iter\\\[[expr {$next - 1}]\\\].u_iteration.u_combiner.y_*"]
  set path [worst_path $results $inputs]
  if {$path eq ""} {
    error "report_paths: no path into iteration [expr {$next + 1}]"
  }
  puts $out [format "%-30s %8.1f ps  %s -> %s" "boundary $next to [expr {$next + 1}]" [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
