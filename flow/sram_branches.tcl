# SRAM clock gates on the register tree (specification, Clocking, reset and
# test): the SRAMs' clock pins hang on the register tree, not on a macro tree
# of their own. The tree builder clusters sinks by place, and gates that stand
# along an edge where few registers lie can get a branch of their own (run 83:
# three of release 1.0's pulse SRAM gates under three buffers that serve no
# register). Where a gate has more than SRAM_OWN_BUFFERS buffers above it that
# serve SRAM gates and no register, the topmost of them is taken out and its
# loads hang on the net that drove it, until no gate has more. The repair
# after the tree then times the new branch, and scripts/check_clock.py holds
# the result (at most two buffers of a gate's own, and the SRAM clocked within
# 30 ps of the registers' mean).
set ::sram_own_buffers 2

proc sram_branch_is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc sram_branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Whether a clock net leads to a register clock pin, through repeaters and
# clock gates
proc sram_branch_reaches_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match ICG* [$master getName]] || [sram_branch_is_repeater $inst]} {
      set output [expr {[string match ICG* [$master getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [sram_branch_reaches_register [$output getNet]]} {
        return 1
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# The repeaters above an SRAM's clock gate that serve no register, lowest first
proc sram_branch_own {gate} {
  set own {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && ![sram_branch_reaches_register $net]} {
    set driver [sram_branch_driver $net]
    if {$driver eq "NULL" || ![sram_branch_is_repeater $driver]} {
      break
    }
    lappend own $driver
    set net [[$driver findITerm A] getNet]
  }
  return $own
}

# The SRAMs' clock gates
proc sram_branch_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set gate [sram_branch_driver [[$inst findITerm clk] getNet]]
    while {$gate ne "NULL" && [sram_branch_is_repeater $gate]} {
      set gate [sram_branch_driver [[$gate findITerm A] getNet]]
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "SRAM branches: no clock gate drives [$inst getName]"
    }
    lappend gates $gate
  }
  return $gates
}

proc trim_sram_branches {} {
  set removed {}
  foreach gate [sram_branch_gates] {
    while {[llength [set own [sram_branch_own $gate]]] > $::sram_own_buffers} {
      set top [lindex $own end]
      set above [[$top findITerm A] getNet]
      set below [[$top findITerm Y] getNet]
      foreach iterm [$below getITerms] {
        if {[$iterm getInst] ne $top} {
          $iterm disconnect
          $iterm connect $above
        }
      }
      lappend removed [$top getName]
      odb::dbInst_destroy $top
      odb::dbNet_destroy $below
    }
  }
  utl::info FLW 955 [format "SRAM branches: %d buffers serving SRAM gates alone taken out%s." \
    [llength $removed] [expr {[llength $removed] ? ": [join $removed {, }]" : ""}]]
}
