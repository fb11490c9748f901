# Functional ECO 1 on the two-iteration derivative: a symmetric output range
# and ID revision 1, made on release 1.1's routed database. The limits are
# the derivative's, unchanged.
include = "signoff/buyo_cfr_i2.limits.toml"
design = "designs/buyo_cfr_i2_eco1.json"
patience = 5

[files]
synth = "build/buyo_cfr_i2_eco1/synth/buyo_cfr.v"
def = "build/buyo_cfr_i2_eco1/flow/results/asap7/buyo_cfr/base/6_final.def"
gds = "build/buyo_cfr_i2_eco1/flow/results/asap7/buyo_cfr/base/6_final.gds"

# The start is the derivative's released layout as its frozen flow rebuilds
# it. The ECO's 46 cells take the sites of 69 fill and decap cells, which
# go. The frozen check does not count fill cells, so they need no exception
# (an except of FILLER_* failed as matching no change), and nothing else is
# removed or moved.
[frozen]
start = "build/buyo_cfr_i2/flow/results/asap7/buyo_cfr/base/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# rst_n is asynchronous to clk and sets the first two flip-flops of
# u_reset_sync at once; they release on the clock, and the synchronizer stays
# off the scan chains, so shift sees the same chain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous reset, asserted at once and released through the two-stage synchronizer u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
stages = 2
reason = "the reset synchronizer is kept off the scan chains, so the shift mode has the same chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# The ECO's own targets, from its plan (make eco-plan) before the change. In
# each combiner, for I and for Q: a detect of -32768 or less on the total
# register (four AND gates for zero low bits, two OR3 for the high bits, a
# NOR3 and a NOR2) and the OR into y bit 0; in each combiner an inverted
# reset and the flag's AO221; for ID an inverter and an AO21. 99 nets get
# new pins and 46 are new. The start's own cells stay where they are.
[[goal]]
figure = "cells_added"
min = 46
max = 46

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 145
max = 145
