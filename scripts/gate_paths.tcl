# Timing behind the clock gates that synthesis inferred, with sign-off's
# extracted parasitics, in one mode at one corner: for each module, the
# worst setup and hold at the data and scan inputs of the flip-flops that a
# gate clocks, and at the gates' own ENA and SE pins. Run in OpenROAD with
# PLATFORM_DIR, LAYOUT_NETLIST, LAYOUT_SPEF, PATHS_MODE (func or shift),
# PATHS_CORNER (SS or FF) and REPORT_FILE in the environment.
set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $::env(LAYOUT_NETLIST)
link_design buyo_cfr

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# Flip-flops behind each inferred gate, through the buffers that the tree
# put below it
proc gated_inputs {gate} {
  set found {}
  set nets [list [get_nets -of_objects [get_pins $gate/GCLK]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[regexp {^(BUF|CKINV|INV)} $ref]} {
        lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
      } elseif {[regexp {^(SDF|DFF)} $ref]} {
        foreach name {D SI} {
          set data [get_pins -quiet [get_full_name $cell]/$name]
          if {[llength $data]} {
            lappend found $data
          }
        }
      }
    }
  }
  return $found
}

set groups {}
set gates 0
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {![string match {*clockgate$*} $name] || ![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  incr gates
  regsub {\.clockgate\$.*$} $name {} module
  dict lappend groups $module [list $name [gated_inputs $name]]
}
if {$gates == 0} {
  error "gate_paths: no inferred clock gate found"
}

proc worst {pins property} {
  set value 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF"} {
      set value [expr {min($value, $slack)}]
    }
  }
  return $value
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-5s %-3s %-36s %5s %6s %8s %8s %8s %8s" mode cor module gates flops \
  "D setup" "D hold" "EN setup" "EN hold"]
set failed 0
set flops_all 0
dict for {module entries} $groups {
  set data {}
  set enables {}
  foreach entry $entries {
    lassign $entry gate inputs
    lappend data {*}$inputs
    lappend enables [get_pins $gate/ENA]
    if {$mode eq "shift"} {
      lappend enables [get_pins $gate/SE]
    }
  }
  set flops [expr {[llength $data] / 2}]
  incr flops_all $flops
  set values [list [worst $data slack_max] [worst $data slack_min] [worst $enables slack_max] [worst $enables slack_min]]
  foreach value $values {
    if {$value < 0} {
      set failed 1
    }
  }
  puts $report [format "%-5s %-3s %-36s %5d %6d %8.1f %8.1f %8.1f %8.1f" $mode $corner $module [llength $entries] \
    $flops {*}$values]
}
close $report
if {$flops_all == 0} {
  error "gate_paths: no flip-flop found behind the inferred gates"
}
puts "gate_paths: $gates gates, $flops_all flip-flops behind them, [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
