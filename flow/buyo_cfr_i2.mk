# Two-iteration derivative buyo_cfr_i2: its outline and the settings in which
# its layout differs from release 1.0's. flow/config.mk includes this file in
# place of flow/outline.mk when FLOW_BLOCK is buyo_cfr_i2.
#
# Outline, frozen before the first layout: written by scripts/outline.py from
# the first synthesized netlist at two iterations (RTL of release 1.0, commit
# 3b5574f, 97,108 cells): 58% starting utilization with scan flip-flops,
# 1.6:1, long side east-west.
export DIE_AREA = 0 0 241.920 151.470
export CORE_AREA = 2.160 2.160 239.760 149.310

# Scan chains are stitched after the final global placement. Stitched after
# the first one, which places without pins, the chains (16 columns by x, each
# from the south edge to the north and back) tied each module to the column
# it had then. The final placement moved the builder, adapter and frame unit
# across the die, and the chains dragged each detector's reciprocal square
# root with them to the far side of the die from its detector (run 47:
# iteration 1's at x = 11 um, its detector at x = 219 um), which missed by up
# to 94 ps at placement.
SCAN_STITCH_AFTER = global_place
# The flow buffers the ports before that, so the scan outputs get buffers of
# their own after stitching (run 54's sign-off found six scan outputs that
# met a flip-flop directly).
export SCAN_PORT_BUFFERS = 1

# The tree builder moves clock gates (the frame gate went 70 um south in run
# 47), and the scan enable's buffer for a large gate stays where the gate was
# before the tree. After the tree, each such buffer moves beside its gate
# (flow/scan_enable.tcl, follow_scan_enable_gates).
export SCAN_ENABLE_FOLLOW_GATES = 1

# A hold ECO on the routed wires at the end of detailed routing
# (flow/eco_hold.tcl): run 52's routes took scan_in[4]'s path into the first
# flip-flop of its chain to -6.2 ps at FF, under the margin that repair after
# global routing had met.
export ROUTED_HOLD_ECO = 1
# The flow erases HOLD_SLACK_MARGIN before routing; the ECO keeps the same margin.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Every signal pin where release 1.1's floorplan has it (flow/kept_pins.tcl,
# from flow/buyo_cfr_i2_pins.txt), fixed before the pin placer runs, so that
# a new layout keeps release 1.1's abstract. Placed by the pin placer, the
# pins follow each placement's loads (run 76: 184 lines of the abstract
# differed; run 81: the SRAM's check derates alone moved them).
override export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/kept_pins.tcl
export KEPT_PIN_FILE = $(FLOW_SCRIPTS)/buyo_cfr_i2_pins.txt
