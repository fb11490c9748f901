# Outline of the block, frozen at RTL freeze (RTL of commit 2c85090). It was
# written by scripts/outline.py from that synthesized netlist: 58% starting
# utilization, 1.6:1, long side east-west.
export DIE_AREA = 0 0 211.410 132.300
export CORE_AREA = 2.160 2.160 209.250 130.140
