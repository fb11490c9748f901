# Synthesis of the low-power build with gatesyn at the slow corner: the
# settings of synth.tcl, and clock gates inferred from the RTL's register
# enables.
# gatesyn tools/synth_lp.tcl OUT_DIR TOP SDC VT_LIST SOURCES..
# SYNTH_GATE_BITS in the environment is LEAST:MOST, the fewest register bits
# that share an enable to get a gate and the most behind one gate.
# VT_LIST names the thresholds in order, such as "LVT SLVT"; the first gives
# the flip-flops and clock buffers.

lassign $argv out_dir top sdc vt_list
set sources [lrange $argv 4 end]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set lef_dir /opt/orfs/flow/platforms/asap7/lef
file mkdir $out_dir

# Libraries at SS, 0.63 V, 100 C; the SRAM view goes last, since the first
# library sets the units. RVT is read in any case for the clock gate that the
# RTL instantiates and for the port driver of the constraints, and is barred
# below unless asked for.
set read_vts $vt_list
if {"RVT" ni $read_vts} {
  lappend read_vts RVT
}
foreach vt $read_vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib

# Wires of the process for the layout estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $read_vts {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x32.lef

# Cells kept out: the platform's weak cells, scan flops (swapped in after the
# floorplan), DFFHQx4 and DFFLQx4, which have no scan twin, and thresholds
# that were not asked for.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
if {"RVT" ni $vt_list} {
  lappend barred *_ASAP7_75t_R
}
set_dont_use $barred

# Registers stay as written until the outline is frozen, and none holds its
# complement, so that the RTL check and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept only to name each cell by its module; logic is still
# optimised across their borders. The register file keeps its border, so that
# its read ports stay its own cells and lie in its fence.
set_keep_hierarchy -all -across
set_keep_hierarchy cfr_pulse_rf

# Clock gates from the enables that the RTL writes, with the RVT gate that
# cfr_clock_gate instantiates; the layout sizes them by load and ties their
# test enables to scan_en. No power weight: every register that holds has its
# enable in the RTL, so the netlist pairs with it register by register.
unset_dont_use ICGx1_ASAP7_75t_R
lassign [split $::env(SYNTH_GATE_BITS) :] least most
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $least -max_bits $most

set_thread_count 4
# Defines of the design file, NAME=VALUE each, such as the iteration count
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/$top.v

# The equivalence check takes the gates as enables, from these hints
write_hints $out_dir/hints
