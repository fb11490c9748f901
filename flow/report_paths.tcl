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

set by_pair {}
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set key "[module_of $start] -> [module_of [regsub {/[^/]*$} $end {}]]"
  dict lappend by_pair $key [$path slack]
}
set rows {}
dict for {key slacks} $by_pair {
  lappend rows [list [tcl::mathfunc::min {*}$slacks] [llength $slacks] [tcl::mathop::+ {*}$slacks] $key]
}
puts $out "\nworst slack  endpoints  TNS (ps)  start module -> end module"
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count total key
  puts $out [format "%10.1f %10d %9.0f  %s" [sta::time_sta_ui $worst] $count [sta::time_sta_ui $total] $key]
}

puts $out "\nworst 40 endpoints"
foreach path [lrange $paths 0 39] {
  puts $out [format "%8.1f  %s -> %s" [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
