# Pins of a released block's layout: every signal port at the place, on the
# layer and in the shape that the block's released floorplan gives it
# (KEPT_PIN_FILE, written from that layout by make pin-file: release 1.0's
# for buyo_cfr, release 1.1's for buyo_cfr_i2 and the layouts built on it),
# placed and fixed (FIRM, which DEF writes as FIXED) before the pin placer
# runs, so that a new layout keeps the released abstract. The supply pins come
# from the power grid, which does not change. The side constraints of
# flow/pins.tcl still stand, for the placer's check; it finds no free pin to
# move.
source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin_file $::env(KEPT_PIN_FILE)
set die [$block getDieArea]
set expected_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set shapes [dict create]
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    units {
      if {[lindex $line 1] != [$block getDefUnits]} {
        error "pins: $pin_file is in [lindex $line 1] units a micron, the layout in [$block getDefUnits]"
      }
    }
    die {
      if {[lrange $line 1 4] ne $expected_die} {
        error "pins: $pin_file has die [lrange $line 1 4], the layout $expected_die"
      }
    }
    pin {
      if {[llength $line] != 8} {
        error "pins: cannot read '$line' in $pin_file"
      }
      lassign $line - name layer status x0 y0 x1 y1
      dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
    }
    default {
      error "pins: cannot read '$line' in $pin_file"
    }
  }
}
close $channel

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "pins: port $name is not in $pin_file"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "pins: no layer $layer for port $name"
    }
    odb::dbBox_create $bpin $tech_layer $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus FIRM
  dict unset shapes $name
  incr placed
}
if {[dict size $shapes] > 0} {
  error "pins: $pin_file names ports that the layout lacks: [dict keys $shapes]"
}
utl::info FLW 904 "Pins: $placed ports placed and fixed from [file tail $pin_file]."
