# Worst endpoints of the routed block in the functional mode at one corner,
# with sign-off's extracted parasitics: setup at SS, hold at FF. A timing
# session in OpenROAD on the final netlist, with the technology and cell LEFs
# read: the layout tool read some full adders' sum outputs otherwise than
# sign-off does (run 53: +3.3 ps of hold where sign-off reads +19.8 ps).
# Run with PLATFORM_DIR, LAYOUT_NETLIST, LAYOUT_SPEF, PATHS_CORNER (SS or FF),
# PATHS_CHECK (setup or hold), PATHS_COUNT and REPORT_FILE in the environment.
# Each line gives the slack, the cells on the path, the wire share of its
# delay, and its launch and capture points.
set platform $::env(PLATFORM_DIR)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set count $::env(PATHS_COUNT)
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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set bound [dict get {setup max hold min} $check]
set paths [find_timing_paths -path_delay $bound -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "worst_paths: no $check path at $corner"
}
# Path groups each give their own; the worst over all of them are kept.
set paths [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack] ? 1 : 0}
}}} $paths] 0 [expr {$count - 1}]]
set out [open $::env(REPORT_FILE) w]
puts $out [format "%s slack at %s, functional mode, sign-off parasitics: worst %d endpoints" $check $corner [llength $paths]]
puts $out [format "%9s  %5s  %8s  %s" "slack ps" cells "wire ps" "startpoint -> endpoint"]
foreach path $paths {
  set cells 0
  set wire 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![$pin is_top_level_port]} {
      lassign $previous previous_pin previous_arrival
      # An input pin after an output pin: the step is the wire's.
      if {[get_property $pin direction] eq "input" && [get_property $previous_pin direction] eq "output"} {
        set wire [expr {$wire + $arrival - $previous_arrival}]
      } elseif {[get_property $pin direction] eq "output"} {
        incr cells
      }
    }
    set previous [list $pin $arrival]
  }
  puts $out [format "%9.1f  %5d  %8.1f  %s -> %s" [get_property $path slack] $cells $wire \
               [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
