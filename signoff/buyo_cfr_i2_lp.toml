# Low-power layout of the two-iteration derivative: release 1.2's function
# with clock gates inferred from register enables, under the derivative's
# limits. Its views keep the cell name buyo_cfr_i2.
include = "signoff/buyo_cfr_i2.limits.toml"
design = "designs/buyo_cfr_i2_lp.json"
patience = 5

[files]
synth = "build/buyo_cfr_i2_lp/synth/buyo_cfr.v"
def = "build/buyo_cfr_i2_lp/flow/results/asap7/buyo_cfr/base/6_final.def"
gds = "build/buyo_cfr_i2_lp/flow/results/asap7/buyo_cfr/base/6_final.gds"

# The design's bench with checks bound to the RTL, which the bench alone
# cannot see: a gate open outside the window that the specification gives it,
# a register select other than the one a word's address names, and a limit
# operand other than EVM2_c or P_c. The same runs as the design file's. The
# binds find no module in a mutant's flat netlist, so they count in coverage
# only.
[[extra_bench]]
top = "buyo_cfr_tb"
files = ["build/buyo_cfr_i2_lp/src/tb/buyo_cfr_tb.sv", "lp/gate_windows.sv", "lp/operand_checks.sv"]
plusargs = [
  "+test=workload +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=peak_rate +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=reset_mid +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=sparse_close +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=slots_full +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=saturation +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=commit_seq +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=close_169 +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=dense_close +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=backpressure +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=bringup +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
  "+test=random +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
]

# A weight step whose error lies just under carrier 0's limit and just over
# carrier 1's, so that one bit of either operand turns it round
[[extra_bench]]
top = "buyo_cfr_tb"
files = ["build/buyo_cfr_i2_lp/src/tb/buyo_cfr_tb.sv", "lp/gate_windows.sv", "lp/operand_checks.sv"]
plusargs = ["+test=limit_edge +cases=build/buyo_cfr_i2_lp/cases"]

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

# Goals of the low-power layout, set before its first layout. Logic power is
# the block's power at TT on the workload less the SRAMs' (release 1.2: 45.1
# of 82.2 mW, run 65), to be cut by a fifth. Cell area stays at or under
# release 1.2's.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 36.1

[[goal]]
figure = "cell_area_um2"
max = 18729
