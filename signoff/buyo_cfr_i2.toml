# Buyo-CFR two-iteration derivative, one flat level: what follows the implementation.
include = "signoff/buyo_cfr_i2.limits.toml"
design = "designs/buyo_cfr_i2.json"
patience = 5

[files]
synth = "build/buyo_cfr_i2/synth/buyo_cfr.v"
def = "build/buyo_cfr_i2/flow/results/asap7/buyo_cfr/base/6_final.def"
gds = "build/buyo_cfr_i2/flow/results/asap7/buyo_cfr/base/6_final.gds"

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
