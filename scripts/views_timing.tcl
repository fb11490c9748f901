# Worst setup and hold slack of the hand-off netlist with the views' parasitics,
# under the sign-off constraints of one mode at one corner. Run by OpenROAD with
# PLATFORM_DIR, VIEW_NETLIST, VIEW_CELL, VIEW_SPEF, VIEW_MODE, VIEW_CORNER
# (slow or fast) and RESULT_FILE in the environment.
set platform $::env(PLATFORM_DIR)
set mode $::env(VIEW_MODE)
set tag [dict get {slow SS fast FF} $::env(VIEW_CORNER)]

# Technology and cells. The SRAMs must be known as blocks, because the
# constraints' port budgets leave blocks out of the clock's mean arrival.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef

# Libraries of the corner, SRAM view last
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_CELL)

# Parasitics ahead of the constraints, so that the port budgets count from
# the extracted tree, and again after them, so that the port loads reach the
# reduced nets
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(VIEW_SPEF)

# Every driver of a loaded net must carry parasitics. The report also lists
# drivers whose nets have no load (tie cells of the removed scan outputs,
# unused adder outputs), which have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "views timing: can't read the parasitic annotation"
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "views timing: [llength $bare] loaded nets without parasitics in $::env(VIEW_SPEF), such as [lindex $bare 0]"
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
set setup [format %.4f [worst_slack -max]]
set hold [format %.4f [worst_slack -min]]
set file [open $::env(RESULT_FILE) w]
puts $file "$mode $tag setup $setup hold $hold"
close $file
