# Worst endpoints of the routed block in the functional mode at one corner,
# with sign-off's extracted parasitics: setup at SS, hold at FF. A timing
# session in OpenROAD on the final netlist, with the technology and cell LEFs
# read: the layout tool read some full adders' sum outputs otherwise than
# sign-off does (run 53: +3.3 ps of hold where sign-off reads +19.8 ps).
# Run with PLATFORM_DIR, LAYOUT_NETLIST, LAYOUT_SPEF, PATHS_CORNER (SS or FF),
# PATHS_CHECK (setup or hold), PATHS_COUNT, PATHS_SDC (the sign-off
# constraints, constraints/func.sdc), SRAM_CHECK_PS and REPORT_FILE in the
# environment. Each line gives the slack, the cells on the path, the wire
# share of its delay, and its launch and capture points.
#
# A second part reports the worst path of the check into the SRAMs' input
# pins, in full, and reads the check's requirement at that pin: the SRAM's
# view gives a flat 50 ps of setup and hold, which the constraints derate by
# the typical-only view's 10% to 55 ps (SRAM_CHECK_PS). The script fails
# where the requirement read differs from SRAM_CHECK_PS by more than 0.01 ps,
# or where no path ends at an SRAM pin.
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
read_sdc $::env(PATHS_SDC)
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

# The SRAMs' input pins, their clock aside
set sram_cells [get_cells -filter "ref_name == fakeram7_256x32" *]
if {[llength $sram_cells] == 0} {
  error "worst_paths: no fakeram7_256x32 in the netlist"
}
set sram_pins {}
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend sram_pins $pin
  }
}
set sram_paths [find_timing_paths -path_delay $bound -to $sram_pins -group_path_count 1 \
                  -endpoint_path_count 1 -sort_by_slack]
if {[llength $sram_paths] == 0} {
  error "worst_paths: no $check path ends at an SRAM pin at $corner"
}
# A report of its own frees the path objects: keep what is printed first.
set sram_path [lindex $sram_paths 0]
set sram_end [get_full_name [get_property $sram_path endpoint]]
set sram_slack [get_property $sram_path slack]
sta::redirect_string_begin
report_checks -path_delay $bound -to [get_pins $sram_end] -format full -digits 2
set text [sta::redirect_string_end]
set label [dict get {setup "library setup time" hold "library hold time"} $check]
if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+\\S+\\s+$label\\s*\$" $text -> requirement]} {
  error "worst_paths: no '$label' line in the report of $sram_end"
}
# A hold requirement is reported as its negative on the required side.
set requirement [expr {abs($requirement)}]
puts $out ""
puts $out [format "SRAM input pins (%d on %d SRAMs): worst %s slack %.1f ps at %s" \
             [llength $sram_pins] [llength $sram_cells] $check $sram_slack $sram_end]
puts $out [format "%s requirement at that pin: %.2f ps (expected %s ps)" $check $requirement $::env(SRAM_CHECK_PS)]
puts $out $text
close $out
if {abs($requirement - $::env(SRAM_CHECK_PS)) > 0.01} {
  error [format "worst_paths: %s requirement %.2f ps at %s, not %s ps" $check $requirement $sram_end $::env(SRAM_CHECK_PS)]
}
