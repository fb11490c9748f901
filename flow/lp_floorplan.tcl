# After the floorplan: scan flip-flops in place of plain ones, and the test
# enable of every clock gate that synthesis inferred on scan_en
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops

# Synthesis ties an inferred gate's SE low. Shift must clock every flip-flop,
# so each gate whose SE sits on a constant gets scan_en; the RTL's own gates
# have it already.
set block [ord::get_db_block]
set scan_enable [scan_port_net $block scan_en]
set tied 0
set gates 0
set removed 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set drivers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {$net ne "NULL" && ([llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]])} {
    error "scan: clock gate [$inst getName] has SE on [$net getName], driven by [join $drivers]"
  }
  $pin disconnect
  $pin connect $scan_enable
  incr tied

  if {$net ne "NULL"} {
    lappend old_nets $net
  }
}

# The flow gives each tied pin a tie cell of its own; one that now drives
# nothing goes.
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 903 "Scan: $tied of $gates clock gates had their test enable tied low and now take scan_en; $removed tie cells removed."
