# Hand-off views of the routed block. One session makes the abstract, and one
# session for each corner makes its timing model, because with several corners
# loaded every model gets the slow clock-to-output.
# Environment: VIEW_KIND (abstract, timing or arrival), VIEW_CORNER (slow or fast),
# VIEW_SDC, VIEW_SPEF, VIEW_CELL, VIEW_DIR, LAYOUT_ODB, PLATFORM_DIR.
set platform $::env(PLATFORM_DIR)
set kind $::env(VIEW_KIND)
set out $::env(VIEW_DIR)
set cell $::env(VIEW_CELL)

# Libraries of the corner, SRAM view last
set corner_tag [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(LAYOUT_ODB)

if {$kind eq "abstract"} {
  # The reserved M7 tracks carry routing blockages in the database; they go,
  # or the abstract would close the tracks that the top routes its buses on.
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  utl::info FLW 960 "Views: $removed blockages on reserved M7 tracks left out of the abstract."

  # Every layer in use is blocked over the whole block. On M7 that blockage
  # is cut into stripes between the reserved tracks, which stay open for the
  # top's buses, with half a wire and the spacing kept clear on each side.
  write_abstract_lef -bloat_occupied_layers $out/layout/buyo_cfr.lef
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set stripes ""
  for {set centre 0.016} {$centre < $width} {set centre [expr {$centre + 0.192}]} {
    set x0 [expr {$centre + 0.048}]
    set x1 [expr {min($centre + 0.192 - 0.048, $width)}]
    if {$x1 > $x0} {
      append stripes [format "     RECT  %.3f 0 %.3f %s ;\n" $x0 $x1 $height]
    }
  }
  set file [open $out/layout/buyo_cfr.lef]
  set text [read $file]
  close $file
  if {![regsub {(\n    LAYER M7 ;\n)     RECT [^\n]*\n} $text "\\1$stripes" text]} {
    error "views: no M7 blockage in the abstract"
  }
  set file [open $out/layout/buyo_cfr.lef w]
  puts -nonewline $file $text
  close $file

  # Netlist without taps, fill and decap cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/layout/buyo_cfr.v
  exit
}

# Clock arrival for the hand-off constraints: early and late at the register
# nearest the mean arrival, as the sign-off helper picks it in this tool, with
# sign-off's parasitics. Sign-off's own timer picks a neighbour of it.
if {$kind eq "arrival"} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  set reference [dict get [at_mean_arrival clk] -reference_pin]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "views: no clock arrival at [get_full_name $reference]"
  }
  set file [open $out/clock_arrival_$::env(VIEW_CORNER).txt w]
  puts $file "$early $late [get_full_name $reference]"
  close $file
  utl::info FLW 961 "Views: clock arrival $early to $late ps at [get_full_name $reference]."
  exit
}

# Timing views: constraints measured on the built tree, with the parasitics
# that sign-off extracted. They are read ahead of the constraints too, so that
# the port budgets count from the extracted tree as in sign-off.
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min

# The model adds the clock's source latency itself.
set_clock_latency -source 0 [all_clocks]
set model $out/${cell}_$::env(VIEW_CORNER).lib
write_timing_model -library_name ${cell}_$::env(VIEW_CORNER) -cell_name $cell $model

# Header of the model
set note "  /*
   * Buyo-CFR ($cell) at the $corner_tag corner, written from the routed layout
   * with the parasitics that sign-off extracted from it (${cell}_$::env(VIEW_CORNER).spef).
   * The SRAMs (fakeram7_256x32) have a typical-only Liberty view, which the
   * constraints derate by 10% either way, its delays and its setup and hold
   * checks. Every arc whose path passes
   * through an SRAM is therefore an estimate.
   */"
set file [open $model]
set text [read $file]
close $file
if {![regsub {\nlibrary \([^\n]*\{\n} $text "&$note\n" text]} {
  error "views: no library group in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file
