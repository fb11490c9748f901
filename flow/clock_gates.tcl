# Clock gates by load. The RTL's gates are ICGx1 in RVT, too weak to drive
# even one word of the register file, so the tree builder hangs buffers below
# each and clocks the gate early; its enables then lose that time. Gates that
# drive a word or a packet entry get a size that drives it directly, in LVT
# like the rest of the tree.
proc size_clock_gates {} {
  set db [ord::get_db]
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
    if {$sinks <= 1} {
      set size ICGx2_ASAP7_75t_L
    } elseif {$sinks <= 32} {
      set size ICGx4_ASAP7_75t_L
    } else {
      set size ICGx5_ASAP7_75t_L
    }
    if {$size ne $name} {
      $inst swapMaster [$db findMaster $size]
      dict incr counts $size
    }
  }
  utl::info FLW 950 "Clock gates resized: [dict get $counts]"
}
