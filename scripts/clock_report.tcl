# Clock arrival and slew at every register clock pin of a post-tree layout,
# at one corner, as a table for scripts/check_clock.py. Run by the layout tool
# with PLATFORM_DIR, LAYOUT_ODB, CLOCK_CORNER (typical, slow or fast) and REPORT_FILE in the
# environment, from the repository root.
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set tag [dict get {typical TT slow SS fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(LAYOUT_ODB)

# Functional mode on the flow's constraints: scan_en is held at 0, as the
# functional constraints hold it, so that its loads are no port registers.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
estimate_parasitics -placement

# Port registers: those that an input port reaches and those that drive an
# output port. rst_n reaches only the reset synchronizer's asynchronous set.
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "rst_n"} {
    lappend inputs $port
  }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[$path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[$path startpoint] instance]] 1
}

proc clock_rows {pin kind} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  return [format "%s\t%s\t%.2f\t%.2f\t%.2f" $kind [get_full_name $pin] [expr {($early + $late) / 2}] $late $slew]
}

set out [open $::env(REPORT_FILE) w]
puts $out "# corner $corner"
puts $out "kind\tpin\tarrival_ps\tlate_ps\tslew_ps"
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell]} {
    puts $out [clock_rows $pin sram]
  } elseif {[dict exists $port_registers [get_full_name $inst]]} {
    puts $out [clock_rows $pin port]
  } else {
    puts $out [clock_rows $pin register]
  }
}

# Where each SRAM's clock leaves the registers' tree. From the SRAM's clock
# gate the walk goes up the tree while a net leads to no register clock pin;
# the buffers passed on the way serve SRAM gates alone, and the table gives
# their count and how many SRAM gates they serve.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# {reaches_register sram_gates} of a clock net, over the cells below it
proc net_reach {net} {
  set name [$net getName]
  if {[info exists ::net_reach($name)]} {
    return $::net_reach($name)
  }
  set registers 0
  set srams 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set srams 1
    } elseif {[string match ICG* [$master getName]] || [is_repeater $inst]} {
      set output [expr {[string match ICG* [$master getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [net_reach [$output getNet]] below_registers below_srams
        set registers [expr {$registers || $below_registers}]
        if {[string match ICG* [$master getName]] && $below_srams} {
          incr srams
        } else {
          incr srams $below_srams
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set registers 1
    }
  }
  set ::net_reach($name) [list $registers $srams]
  return $::net_reach($name)
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate [net_driver [$pin getNet]]
  while {$gate ne "NULL" && [is_repeater $gate]} {
    set gate [net_driver [[$gate findITerm A] getNet]]
  }
  set label "[string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]"
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    puts $out [format "gate\t%s\tnone\t-1\t0" $label]
    continue
  }
  set net [[$gate findITerm CLK] getNet]
  set dedicated 0
  set shared 1
  while {$net ne "NULL" && ![lindex [net_reach $net] 0]} {
    set shared [lindex [net_reach $net] 1]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      break
    }
    incr dedicated
    set net [[$driver findITerm A] getNet]
  }
  puts $out [format "gate\t%s\t%s\t%d\t%d" $label [string map {\\ {}} [$gate getName]] $dedicated $shared]
}
close $out
