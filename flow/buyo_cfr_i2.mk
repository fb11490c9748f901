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
