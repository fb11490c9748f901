# Buyo-CFR, one flat level: what follows the implementation.
include = "signoff/buyo_cfr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/buyo_cfr.v"
def = "build/flow/results/asap7/buyo_cfr/base/6_final.def"
gds = "build/flow/results/asap7/buyo_cfr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"
