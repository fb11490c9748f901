# After the tree, before repair: each scan chain in the order of its clock
# leaves, then the derivative's own steps (post_cts.tcl).
#
# Chains are stitched by location before the tree exists, so neighbours on a
# chain often hang on different leaves. Such a shift link sees the skew
# between the leaves and, on the derivative, two in three of them took hold
# buffers (12,103 on 8,553 links), against one in twenty-five of the links
# within one leaf. Each chain keeps its flip-flops, its length and its ports;
# its flip-flops are grouped by leaf, in the order in which the chain first
# reaches each leaf, and keep their order within a leaf.

proc scan_order_is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The chain predecessor of a flip-flop's SI: a flip-flop's QN or a scan input
# port, through any buffers that placement put on the link
proc scan_order_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan order: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_is_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![scan_order_is_repeater $inst]} {
      error "scan order: [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan order: no source within 16 buffers of [$net getName]"
}

proc scan_order_by_clock_leaf {} {
  set block [ord::get_db_block]
  set next {}
  set first {}
  set flops 0
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    incr flops
    set source [scan_order_source [[$inst findITerm SI] getNet]]
    if {[lindex $source 0] eq "port"} {
      dict set first [lindex $source 1] $inst
    } else {
      set previous [lindex $source 1]
      if {[dict exists $next $previous]} {
        error "scan order: [$previous getName] feeds two SI pins"
      }
      dict set next $previous $inst
    }
  }

  set moved 0
  set cross_before 0
  set cross_after 0
  set ordered 0
  set repeaters {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set port "scan_in\[$chain\]"
    if {![dict exists $first $port]} {
      error "scan order: no flip-flop on $port"
    }
    set chain_flops {}
    set inst [dict get $first $port]
    while {1} {
      lappend chain_flops $inst
      if {![dict exists $next $inst]} {
        break
      }
      set inst [dict get $next $inst]
    }
    incr ordered [llength $chain_flops]

    # The scan output's buffer hangs on the old last flip-flop's QN, maybe
    # behind buffers that placement added for that net's other loads. It
    # moves to the new last flip-flop; those buffers keep their other loads.
    set last [lindex $chain_flops end]
    set end_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$end_buffer eq "NULL"} {
      error "scan order: no scan_out_buffer_$chain"
    }
    set buffer_input [$end_buffer findITerm A]
    set source [scan_order_source [$buffer_input getNet]]
    if {[lindex $source 0] ne "flop" || [lindex $source 1] ne $last} {
      error "scan order: chain $chain does not end at scan_out_buffer_$chain"
    }
    set out_net [$buffer_input getNet]

    # Leaves in the order that the chain first reaches them
    set leaves {}
    set previous_leaf ""
    foreach flop $chain_flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $flop
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr cross_before
      }
      set previous_leaf $leaf
    }
    set order {}
    dict for {leaf members} $leaves {
      lappend order {*}$members
    }
    incr cross_after [expr {[dict size $leaves] - 1}]

    # Stitch again in the new order
    set net [[$block findBTerm $port] getNet]
    foreach flop $order {
      set input [$flop findITerm SI]
      set old [$input getNet]
      if {$old ne $net} {
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal] && [scan_order_is_repeater [$iterm getInst]]} {
            lappend repeaters [$iterm getInst]
          }
        }
        $input disconnect
        $input connect $net
        incr moved
      }
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName].scan_q"]
        $output connect $net
      }
    }
    if {$out_net ne $net} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [scan_order_is_repeater [$iterm getInst]]} {
          lappend repeaters [$iterm getInst]
        }
      }
      $buffer_input disconnect
      $buffer_input connect $net
    }
  }
  if {$ordered != $flops} {
    error "scan order: $ordered of $flops scan flip-flops lie on the chains"
  }

  # Buffers of the old links that now drive nothing, and those before them
  set removed 0
  while {[llength $repeaters]} {
    set repeater [lindex $repeaters 0]
    set repeaters [lrange $repeaters 1 end]
    set output [[$repeater findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 1 || [llength [$output getBTerms]] != 0} {
      continue
    }
    set input [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
    incr removed
    if {$input ne "NULL"} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [scan_order_is_repeater [$iterm getInst]]} {
          lappend repeaters [$iterm getInst]
        }
      }
    }
  }
  utl::info FLW 904 "Scan order: $moved SI pins stitched again by clock leaf, links across leaves $cross_before -> $cross_after, $removed link buffers removed."
}

source [file join [file dirname [info script]] scan.tcl]
scan_order_by_clock_leaf
source [file join [file dirname [info script]] post_cts.tcl]
