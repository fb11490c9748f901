# Power of a placed or routed stage at TT, on the workload's activity from
# sign-off's gate-level run, with wires estimated from placement (or global
# routes). Writes one line an instance, as sign-off's power table does, for
# scripts/power_census.py. Runs in OpenROAD, whose timer takes sign-off's
# activity file, with PLATFORM_DIR, LAYOUT_DEF, LAYOUT_SDC, ACTIVITY_TCL,
# ESTIMATE (placement or global_routing) and REPORT_FILE.
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(LAYOUT_DEF)
# The stage's constraints without their port drivers, which name the SS library
set source [open $::env(LAYOUT_SDC)]
set constraints [open $::env(REPORT_FILE).sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(REPORT_FILE).sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow parasitics.tcl]
if {$::env(ESTIMATE) eq "global_routing"} {
  global_route -guide_file /dev/null -skip_large_fanout_nets 1000000 -verbose
}
estimate_parasitics -$::env(ESTIMATE)

# The workload's activity, by pin and port name
namespace eval ::so {}
source $::env(ACTIVITY_TCL)

report_power

set table [open $::env(REPORT_FILE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
