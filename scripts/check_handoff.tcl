# Hand-off constraints read on their own against the routed block at one
# corner, and the worst slack of the port paths under them. Run by the layout
# tool with PLATFORM_DIR, LAYOUT_ODB, HANDOFF_SDC, HANDOFF_SPEF and
# HANDOFF_CORNER (slow or fast) in the environment. Fails on a file that
# sources anything or counts from a reference pin, on an error while reading,
# and on a port path that misses.
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(HANDOFF_SDC)
set tag [dict get {slow SS fast FF} $::env(HANDOFF_CORNER)]

# Plain SDC only
set file [open $sdc_file]
set text [read $file]
close $file
foreach {pattern what} {{(^|\n)\s*source\s} "sources a file" {-reference_pin} "counts from a reference pin"
                        {at_mean_arrival|mean_clock_arrival} "calls the sign-off helper"} {
  if {[regexp -- $pattern $text]} {
    puts "HANDOFF FAIL [file tail $sdc_file] $what"
    exit 1
  }
}

foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(LAYOUT_ODB)
if {[catch {read_sdc $sdc_file} message]} {
  puts "HANDOFF FAIL [file tail $sdc_file] can't be read: $message"
  exit 1
}
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Port paths, both ways, at both bounds. The asynchronous reset has a bound of
# its own and is reported apart.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "rst_n"} { lappend inputs $port }
}
set outputs [all_outputs]
set failed 0
foreach {name direction} {input -from output -to} {
  set ports [expr {$name eq "input" ? $inputs : $outputs}]
  foreach bound {max min} {
    set paths [find_timing_paths $direction $ports -path_delay $bound -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "HANDOFF FAIL [file tail $sdc_file] no $bound path at any $name port"
      set failed 1
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} { set failed 1 }
    puts [format "HANDOFF %s %s %s ports %s slack %.1f ps" $verdict [file tail $sdc_file] $name $bound $slack]
  }
}
set paths [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 1]
if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] < 0} {
  puts "HANDOFF FAIL [file tail $sdc_file] rst_n unbounded or missing its bound"
  set failed 1
} else {
  puts [format "HANDOFF PASS %s rst_n max slack %.1f ps" [file tail $sdc_file] [get_property [lindex $paths 0] slack]]
}
exit $failed
