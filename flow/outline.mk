# Outline of the block, frozen at RTL freeze (RTL of commit 2c85090). It was
# written by scripts/outline.py from that synthesized netlist: 58% starting
# utilization, 1.6:1, long side east-west.
export DIE_AREA = 0 0 211.410 132.300
export CORE_AREA = 2.160 2.160 209.250 130.140

# A hold ECO on the routed wires at the end of detailed routing
# (flow/eco_hold.tcl), as the derivative has: with the SRAM's checks derated
# to 55 ps, the routes took the pulse SRAMs' address and write-data pins to
# -4.8 ps at FF (run 81, the flow's extraction), under the margin that repair
# after global routing had met on estimated wires.
export ROUTED_HOLD_ECO = 1
# The flow erases HOLD_SLACK_MARGIN before routing; the ECO keeps the same margin.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Every signal pin where release 1.0's floorplan has it (flow/kept_pins.tcl,
# from flow/buyo_cfr_pins.txt, written from release 1.0's placed layout at
# commit f352c82, final DEF 5c67ff79...), fixed before the pin placer runs,
# so that a new layout keeps release 1.0's abstract (run 81: the SRAM's check
# derates alone moved 168 pins).
override export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/kept_pins.tcl
export KEPT_PIN_FILE = $(FLOW_SCRIPTS)/buyo_cfr_pins.txt
