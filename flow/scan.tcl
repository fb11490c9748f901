# Scan insertion by database edits: every flip-flop but the reset
# synchronizer's becomes SDFH after the floorplan, and the flops are stitched
# into chains by location after the first global placement. SDFH has only QN,
# so each chain inverts at every stage.

set ::scan_chain_count 16
set ::scan_kept_prefix u_reset_sync.

# DFFHQNx1/2/3 of any threshold and their scan twins
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap each flip-flop for its scan twin, keeping its name, nets and place.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net $block scan_en]
  set swapped 0
  set others {}

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set old_master [$inst getMaster]
    if {![regexp {^(DFF|DHL|DLL)} [$old_master getName]]} {
      continue
    }
    set twin [scan_twin_name [$old_master getName]]
    if {[string match $::scan_kept_prefix* $name]} {
      continue
    }
    if {$twin eq ""} {
      lappend others "$name ([$old_master getName])"
      continue
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]

    $inst rename ${name}.swapped
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }

  if {[llength $others]} {
    error "scan: [llength $others] storage cells have no scan twin: [lrange $others 0 9]"
  }
  utl::info FLW 900 "Scan: $swapped flip-flops swapped to SDFH."
  return $swapped
}

# Stitch the scan flops into equal chains. The flops are split into as many
# columns of equal count as there are chains, by x; each chain climbs the west
# half of its column and comes back down the east half, so that both of its
# ends lie at the south edge, where the scan ports are.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                       [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $flops]
  set chains $::scan_chain_count
  if {$count < $chains} {
    error "scan: only $count scan flops for $chains chains"
  }
  set flops [lsort -integer -index 1 $flops]

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set column [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {($length + 1) / 2}]
    set rising [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set falling [lsort -integer -decreasing -index 2 [lrange $column $half end]]

    set net [scan_port_net $block "scan_in\[$chain\]"]
    foreach entry [concat $rising $falling] {
      set flop [lindex $entry 0]
      set input [$flop findITerm SI]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName].scan_q"]
        $output connect $net
      }
    }
    scan_drive_port $block "scan_out\[$chain\]" $net
  }
  utl::info FLW 901 "Scan: $count flops stitched into $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]."
}

# Hand an output port to the net of the chain's last flop. The RTL ties the
# scan outputs low, so the old net and its tie cell go.
proc scan_drive_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL" && $old ne $net} {
    $bterm disconnect
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == [llength $drivers] && [llength [$old getBTerms]] == 0} {
      foreach driver $drivers {
        set loads 0
        foreach iterm [$driver getITerms] {
          set other [$iterm getNet]
          if {$other ne "NULL" && $other ne $old && [$iterm isOutputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# A buffer at each scan output, beside its pin. Where the chains are stitched
# after the final global placement, the flow has buffered the ports before
# the chains reached them, and the stitch hands each scan output the net of
# its chain's last flip-flop. The buffer takes that net and drives a net of
# its own to the port. The scan inputs keep the net named after the port,
# which the repair after the tree buffers for hold.
proc scan_buffer_outputs {cell_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "scan: no cell $cell_name"
  }
  set core [$block getCoreArea]
  set count 0
  foreach direction {out} {
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
      set name "scan_${direction}\[$chain\]"
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: no net on port $name"
      }
      set inside [$bterm getNet]
      set buffer [odb::dbInst_create $block $master "scan_${direction}_buffer_$chain"]
      set outside [odb::dbNet_create $block "scan_${direction}_port_$chain"]
      $bterm disconnect
      $bterm connect $outside
      [$buffer findITerm A] connect $inside
      [$buffer findITerm Y] connect $outside
      # Beside the pin, inside the core; legalization finds the site.
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 902 "Scan: $count scan outputs buffered with $cell_name."
}
