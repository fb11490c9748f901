# Power grid: M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps with
# the block's supply pins on M9. M6 and M8 run the same way, so M8 is fed from
# the M5 straps by via stacks; their M7 landings sit on M7 tracks, and the
# reserved tracks have none.

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# M5 straps repeat at a whole number of reserved-track periods (0.192 um), and
# each strap is centred between two reserved tracks, so that a via stack
# landing on M7 finds a free track under every strap. Offsets give a strap's
# centre, counted from the core's corner.
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_period 0.192
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch [expr {28 * $m7_period}]
set m5_centre 0.112
set m5_offset [expr {fmod($m5_centre - $core_x0, $m7_period)}]
if {$m5_offset < 0} {
  set m5_offset [expr {$m5_offset + $m7_period}]
}

# M8 straps lie in the gaps between M6 pairs, so that their stacks cross no
# M6 strap. Every gap holds one VDD and one VSS strap, so each M5 strap is fed
# every 5.4 um on both nets: M5 is the only vertical layer between the rails
# and M8, and at a 21.6 um feed pitch its straps alone dropped 30 mV. The
# straps are kept narrow because their stacks' M6 landings cut the M6 tracks
# beneath them.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m6_pair_end [expr {$m6_offset + $m6_width / 2 + $m6_spacing + $m6_width}]
set m6_next_start [expr {$m6_offset + $m6_pitch - $m6_width / 2}]
set m8_width 0.64
set m8_spacing 1.0
set m8_pitch $m6_pitch
set m8_offset [expr {($m6_pair_end + $m6_next_start - $m8_width - $m8_spacing) / 2}]
set m9_width 1.6
set m9_pitch 10.8
set m9_offset 5.0

define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_stripe -grid {top} -layer {M6} -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid {top} -layer {M8} -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid {top} -layer {M9} -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M5 M8} -ongrid {M7} -max_columns 1 -cut_pitch 0.08
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins join the M5 straps that cross them.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {sram} -layers {M4 M5}
