# Hand-off constraints of one mode at one corner: the sign-off constraints with
# every port budget turned into a plain delay against clk at the block's port.
# Usage: tclsh scripts/handoff_sdc.tcl SDC MODE CORNER ARRIVAL_FILE NETLIST OUT
#
# Sign-off counts port budgets from the clock arrival at the register nearest
# the mean arrival (-reference_pin). At the top, clk arrives at the block's port instead, so an
# input's budget grows by that arrival and an output's shrinks by it. Each
# bound takes the arrival that is harder on it: the late one for an input's
# maximum and an output's minimum, the early one for the other two.

lassign $argv sdc_file mode corner arrival_file netlist_file out_file
if {$out_file eq ""} {
  puts stderr "usage: tclsh handoff_sdc.tcl SDC MODE CORNER ARRIVAL_FILE NETLIST OUT"
  exit 2
}

# Clock arrival, early and late in ps, at the register that sign-off counts
# budgets from
set file [open $arrival_file]
set arrival [string trim [read $file]]
close $file
lassign $arrival early late reference
if {[llength $arrival] != 3 || ![string is double -strict $early] || ![string is double -strict $late]
    || $early <= 0 || $late < $early} {
  puts stderr "handoff_sdc: no early and late clock arrival in $arrival_file"
  exit 1
}

# Ports of the block, the netlist's one module, buses as NAME[*]
set file [open $netlist_file]
set text [read $file]
close $file
set modules [regexp -all -inline -line {^\s*module\s+(\S+)\s*\(} $text]
set cell [lindex $modules 1]
set module_start [string first "module $cell " $text]
set module_end [string first "endmodule" $text $module_start]
set inputs {}
set outputs {}
if {[llength $modules] == 2 && $module_start >= 0} {
  foreach line [split [string range $text $module_start $module_end] "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction bus name]} {
      set port [expr {$bus eq "" ? $name : "$name\[*\]"}]
      lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] $port
    }
  }
}
if {"clk" ni $inputs || [llength $outputs] == 0} {
  puts stderr "handoff_sdc: no single module with ports in $netlist_file"
  exit 1
}

# The constraints run in a child interpreter whose SDC commands write the
# plain form. A collection is a list whose first word is its kind.
set lines {}
interp create sdc

proc collection_text {object} {
  switch [lindex $object 0] {
    ports { return "\[get_ports {[join [lrange $object 1 end] " "]}\]" }
    clocks { return "\[get_clocks {[join [lrange $object 1 end] " "]}\]" }
    lib_cells { return "\[get_lib_cells {[join [lrange $object 1 end] " "]}\]" }
  }
  error "not a collection: $object"
}

proc argument_text {word} {
  if {[llength $word] > 1 && ![catch {ports_of $word} ports]} {
    return [collection_text $ports]
  }
  if {[lindex $word 0] in {clocks lib_cells} && [llength $word] > 1} {
    return [collection_text $word]
  }
  if {[llength $word] > 1} { return "{$word}" }
  return $word
}

proc emit {command args} {
  set words [list $command]
  foreach word $args { lappend words [argument_text $word] }
  lappend ::lines [join $words " "]
}

proc port_delay {command args} {
  set clock ""
  set bound ""
  set delay ""
  set objects {}
  set shift 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { error "$command: a reference pin is left from the helper" }
      -mean_arrival { set shift 1 }
      -max - -min { set bound $word }
      default {
        if {$delay eq "" && [string is double -strict $word]} {
          set delay $word
        } else {
          set objects $word
        }
      }
    }
  }
  if {$clock eq "" || $bound eq "" || $delay eq "" || $objects eq ""} {
    error "$command: can't read $args"
  }
  if {$command eq "set_input_delay"} {
    set offset [expr {$bound eq "-max" ? $::late : $::early}]
  } else {
    set offset [expr {$bound eq "-max" ? -$::early : -$::late}]
  }
  if {!$shift} {
    error "$command: a budget that is not counted from the mean clock arrival"
  }
  set plain [format %.1f [expr {$delay + $offset}]]
  lappend ::lines "$command -clock $clock $bound $plain [collection_text [ports_of $objects]]"
}

# A list of single-port collections, as a loop over all_inputs builds, joins into one.
proc ports_of {objects} {
  if {[lindex $objects 0] eq "ports"} { return $objects }
  set names {}
  foreach object $objects {
    if {[lindex $object 0] ne "ports"} { error "not ports: $objects" }
    lappend names {*}[lrange $object 1 end]
  }
  return [list ports {*}$names]
}

foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate
                 set_driving_cell set_load set_max_delay set_false_path} {
  interp alias sdc $command {} emit $command
}
interp alias sdc set_input_delay {} port_delay set_input_delay
interp alias sdc set_output_delay {} port_delay set_output_delay
interp eval sdc [list set block_inputs $inputs]
interp eval sdc [list set block_outputs $outputs]
interp eval sdc {
  proc get_ports {patterns} { list ports {*}$patterns }
  proc get_clocks {patterns} { list clocks {*}$patterns }
  proc get_lib_cells {patterns} { list lib_cells {*}$patterns }
  proc get_full_name {object} { lindex $object 1 }
  proc all_inputs {args} {
    set ports {}
    foreach port $::block_inputs {
      if {$port ne "clk" || "-no_clocks" ni $args} { lappend ports [list ports $port] }
    }
    return $ports
  }
  proc all_outputs {} { list ports {*}$::block_outputs }

  # Only the sign-off helper may be sourced, and its budgets become plain delays.
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} { error "source of $file" }
  }
  proc at_mean_arrival {clock} { list -clock $clock -mean_arrival }
}

set file [open $sdc_file]
set body [read $file]
close $file
if {[catch {interp eval sdc $body} message]} {
  puts stderr "handoff_sdc: $sdc_file: $message"
  exit 1
}

set file [open $out_file w]
puts $file "# $cell hand-off constraints, mode $mode, corner $corner (ps, fF)"
puts $file "# Generated by scripts/handoff_sdc.tcl from [file tail $sdc_file] of the sign-off constraints."
puts $file "# Port budgets are delays against clk at the block's clk port. They assume"
puts $file "# that clk reaches the block's flip-flops [format %.1f $early] ps (early) to [format %.1f $late] ps"
puts $file "# (late) after that port, as it reaches $reference"
puts $file "# at the $corner corner on the routed layout, the flip-flop nearest the mean"
puts $file "# arrival. Each bound takes the arrival that is harder on it."
puts $file ""
puts $file [join $lines "\n"]
close $file
