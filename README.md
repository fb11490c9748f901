# Buyo-CFR

Buyo-CFR is a peak-cancellation crest factor reduction engine for one transmit
path. Samples whose magnitude exceeds a threshold and is a local maximum get a
cancellation pulse, scaled by their excess, subtracted around them. The pulse
is a weighted sum of up to eight per-carrier pulses, and the weights adapt per
interval so that each carrier takes the distortion its EVM target allows. The
block is hardened flat in ASAP7 at 1.41 GHz: one cancellation iteration
(`ITERATIONS = 1`, set by the first synthesis count; the derivative
`buyo_cfr_i2` below builds two with the define `CFR_ITERATIONS`), nine 256x32 SRAMs, a
6-read 1-write register file of which this size uses three read ports, and an
adaptive pulse builder.

<img src="runs/routed.png" alt="Routed layout" width="420">

**Release 1.0 is signed off.** It is commit 1473ea0. A fresh clone of that commit
with an empty build folder ran `make signoff` to SIGNOFF PASS (run 36), and
`signoff run signoff/buyo_cfr.toml --release` on the same build also ended in
SIGNOFF PASS with nothing open, and CI (`.ci/run`) passed on a clean clone
of 6a53c0c with an empty HOME in 13 minutes. Later commits add the
two-iteration derivative below, sharing release 1.0's scripts. A fresh clone
of 5e12ba5 rebuilt release 1.0 with the same final DEF byte for byte and
passed `make signoff` and `--release` again (run 48). The release record is
[runs/release_1_0.rst](runs/release_1_0.rst).
`make views` builds the hand-off views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF from sign-off's own extraction, and constraints by mode and
corner) into `build/flow/views/`, and `make views-timing` holds their timing
to the last whole sign-off run's within 1 ps;
[doc/integration.rst](doc/integration.rst) says how a top uses them.

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst) and the review
findings in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from run 36 (`make signoff` on a fresh clone of 1473ea0), from
sign-off and from the project's own checks in the same run. Figures marked
(estimate) rest on the SRAMs' typical-only Liberty view.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV | 709 ps | setup +9.8 ps (func), +287.2 ps (shift) | sign-off slack |
| Hold at SS and FF, both modes | >= 0 | +4.3 ps at FF (an SRAM write-data path, estimate), +16.9 ps at SS | sign-off slack |
| Throughput | 491.52 Msps | 491.52 Msps (`sample_msps`) | bench, workload run |
| Adaptation loop | <= 640 cycles | 216 at the sustained cadence, 460 worst (input gap across a swap) | bench, `loop_cycles` |
| Latency an iteration, same every run | <= 150 periods, spread 0 | 80, spread 0 | bench, `latency_periods`, `iterations` = 1 |
| Die area (frozen outline) | <= 27,970 um2 | 27,969.5 um2 | sign-off goals |
| Static IR drop a rail | <= 3% | 0.83% (5.8 mV, estimate) | sign-off ir |
| Power at TT, workload | (none) | 64.9 mW, SRAMs 31.3 mW (estimate) | sign-off power |
| SLVT share | <= 25% | 7.4% of final cells | `make check-slvt` |
| Starting utilization, outline | 58%, 1.6:1 east-west | 58.0%, 211.41 x 132.30 um (1.598:1) | `make check-floorplan` |
| Register-file region | < 1/3 of core | 14.8% | `make check-floorplan` |
| Lanes beside the register file | half of each lane within 41.5 um | 99 to 100% placed (98 to 100% routed), medians 19.5 to 22.2 um | `make check-floorplan` |
| Pin edges, reserved M7 tracks, M2 to M7 | as specified | pass, placed and routed | `make checks` |
| Port registers to mean clock arrival | <= 30 ps | 19.5 ps | sign-off clocks |
| Scan | 16 chains, equal length | 16 chains of 1,068 to 1,069, every pattern returned | `make check-floorplan`, `make scan-sim` |
| Size | about 80,000 cells | 68,453 synthesized, 81,358 placed | sign-off size, placement |
| DRC, LVS, router | clean | 0 in 262 of 308 windows over thirteen draws; pass; 0 | sign-off, [runs/drc_windows.rst](runs/drc_windows.rst) |
| Coverage, mutants | 90%; 26/30, 14/20 | 100%; 29/30, 18/20 | sign-off |

## Acceptance

The statement of work accepts the block on three results.

**The read ports close in one cycle with no timing exception.** On the
routed block at SS, with the parasitics that sign-off extracted in run 36,
the worst register-file read path (from a word or select register through the
read port into a lane) has +82.6 ps of slack, and the worst path into the
read ports' select registers +110.8 ps (`make rf-read-paths`, part of
`make signoff`). That session uses the layout tool's timer, which reads +9.1
ps for the whole block where sign-off reads +9.8 ps. The constraints hold no false or multicycle path: the only
exceptions are the bound on the asynchronous reset, a maximum delay and a hold
false path from `rst_n` in each mode (`make exceptions`, which fails on any
other, as `make exceptions-demo` shows).

**The register file and its port logic lie beside the lanes in a region under
a third of the core.** The register-file fence covers 14.8% of the core, with
every register-file cell inside it, and each lane has 99 to 100% of its cells
within 41.5 um of the fence at placement, and 98 to 100% after routing
(`make check-floorplan`, run 36).
[runs/placed_modules.png](runs/placed_modules.png) marks the fences, the read
ports and the three lanes on the placed layout.

**Each weight change takes effect within the loop bound under the sustained
workload.** The testbench checks every weight change against 640 cycles as it
happens and fails on the first that misses. In sign-off's bench run of the
workload (run 36) it printed `LOOP 9 weight changes checked as they
happened, worst 216 cycles, bound 640`; over the twelve runs the worst change
took 460 cycles (`close_169`). `make bench-loop-demo` shows the check failing
at a bound of 200 cycles.

## Two-iteration derivative

`buyo_cfr_i2` is the planned design: the same RTL built with
`CFR_ITERATIONS = 2` (design file `designs/buyo_cfr_i2.json`, sign-off
configuration `signoff/buyo_cfr_i2.toml`), with ten SRAMs, all six read ports
and six lanes. `make i2-TARGET` builds any target for it in
`build/buyo_cfr_i2`. **It is not signed off for release.** Its first full
pass (run 47) ended in SIGNOFF PASS, but its outline is not yet a goal of
its locked limits. Its hand-off views (`make i2-views`) carry the cell name
`buyo_cfr_i2`, and their setup and hold slack equal run 47's within 0.01 ps
(`make i2-views-timing`, [runs/handoff_views.rst](runs/handoff_views.rst)).
The equivalence check of their netlist against the RTL at two iterations
(`make i2-equivalence`) ends without an answer within its 40-minute budget,
so that netlist is not yet proved (listed in `signoff/pending`).

<img src="runs/buyo_cfr_i2_placed_modules.png" alt="Derivative, placed by module" width="420">

| Figure | Run 47 |
|---|---|
| Cells | 97,108 synthesized ([runs/derivative_synthesis.rst](runs/derivative_synthesis.rst)), 116,774 placed |
| Outline | 241.92 x 151.47 um die, 36,643.6 um2; core 237.60 x 147.15 um at 58% |
| Setup at SS | +5.4 ps (func); +6.56 ns in shift, with the reset's recovery at +100.4 ps |
| Hold | +7.0 ps at FF (an SRAM write-data pin, estimate), +18.7 ps at SS |
| Read ports at SS, routed | +47.1 to +86.7 ps; read address +72.0 ps (`make i2-rf-read-paths`) |
| Combiner 1 into iteration 2, then into detector 2 | +388.8 ps, +27.6 ps |
| Clock | skew 30.0 ps, port skew 16.6 ps, slew 28.4 ps |
| Power, drop | 83.7 mW at TT (SRAMs 37.1, estimate); 1.35% |
| Global route, DRC, LVS | 9 tracks of overflow; 0 in 278 of 400 windows over six draws, router 0; pass |
| Bench | 491.52 Msps, 79.5 periods an iteration, loop 442 (618 worst), coverage 100%, mutants 29/30 and 18/20 |
| Project's checks | floorplan and six lanes, scan (16 chains of 1,363 to 1,364, shift simulated), clock, SLVT 9.9%, cell count, exceptions, reset check: pass; flow setup on `scan_en` open (below) |

CI runs both blocks side by side and passed on a fresh clone of 5e562f6,
with an empty HOME, in 17 minutes 17 seconds.

The floorplan adds four rules where lanes stand on both sides of the register
file ([runs/derivative_floorplan.rst](runs/derivative_floorplan.rst), runs 37
to 47, with the congestion map), and the design review's fourth group
covers the plan. The first pass, its paths and what it leaves open are in
[runs/derivative_first_pass.rst](runs/derivative_first_pass.rst).

## Open and estimated

- The SRAMs have a typical-only Liberty view, derated by 10% either way, so
  their paths, the power and the static drop are estimates.
- Sign-off's DRC deck reads 62 of the die's 308 windows a run. Thirteen draws
  on the final layout read 262 of them without a marker, and 46 were never
  read, 33 of them over the pulse SRAMs
  ([runs/drc_windows.rst](runs/drc_windows.rst)).
- Three mutants survive within the bars, each unobservable at the ports: a
  reset of a register that reloads every cycle (`u_adapter.select_square`), a
  stray store strobe of output queue entry 12, which the queue never reaches
  with a word waiting, since it holds at most 30 of its 32 entries (interface
  specification, Packet input; [runs/queue_fill.rst](runs/queue_fill.rst)),
  and an extra clock edge to an idle SRAM (`ce | rst` inverted). The queue
  bound is argued and simulated, not proved formally.
- Release 1.0 is built at one iteration, set by the first synthesis count
  ([runs/first_synthesis.rst](runs/first_synthesis.rst)); the derivative
  above builds two. Three iterations would miss the 640-cycle loop (691
  cycles with the present frame constants), because the first sample that
  every iteration cancels with the new pulse must pass all three iterations
  after the swap. Meeting it would take a swap 51 cycles earlier, for which
  the pulse builder would have to write two taps a cycle (specification,
  Timing constants).
- The derivative (run 47): placed timing before the tree reaches -110.3 ps
  inside multiplier stages of the builder and the detectors, above the 5% of
  the period aimed at, and the tree's repair meets it; the flow's own
  constraints, which time `scan_en` at the functional period, miss by
  12.27 ps into the frame gate (listed in `signoff/pending` for the flow
  check; sign-off holds `scan_en` at 0 in func); its loop's worst run leaves
  22 cycles under the bound, with an input gap of 301 cycles across a swap,
  while at the sustained cadence the loop is at most 453 cycles (specification,
  Loop; `gap_worst` reaches it); six DRC draws left 122 of its 400 windows
  unread, 35 of them over the pulse SRAMs
  ([runs/drc_windows.rst](runs/drc_windows.rst)).
- The hold margin at FF is thin (+4.3 ps, an SRAM write-data path).
- Sign-off takes at most twelve bench runs, and the design files list twelve.
  Two more runs of each block's own cases, `gap_worst` (the worst loop at the
  sustained cadence) and `reset_cut` (a weight change cut off by a reset
  before it takes effect), run only in the project's bench targets
  (`make bench`, `make i2-bench`), so sign-off's coverage, mutants and
  gate-level runs do not see them. A count of weight changes that
  falls short fails only on a bad case (`make bench-loop-count-demo`).
- The views' timing models are written by the layout tool, whose timer
  reads up to 0.8 ps less setup slack than sign-off's with the same
  parasitics, and the hand-off constraints count from the layout tool's
  choice of reference flip-flop, a neighbour of sign-off's
  ([runs/handoff_views.rst](runs/handoff_views.rst)). The hand-off
  constraints stand alone and are checked against the block, but no top-level
  session has read them or the views.
- The rtl check rests on random cycles for 1,854 of 51,913 compare points
  (the equivalence check proves the hand-off netlist). Global route ends with
  26 tracks of overflow, which detailed routing clears.
- The scan-shift simulation (`make scan-sim`, part of `make signoff`, not of
  CI) runs the part of the final netlist that shifting depends on, with a
  zero-delay model of the scan flip-flop of its own.
- RTL freeze is at commit 2c85090. Since then the RTL changed only to let a
  build choose the iteration count (`CFR_ITERATIONS`); the synthesized
  netlist is unchanged byte for byte.

## Building and testing

CI runs `.ci/run`, which calls the test command:

    make test

That first checks that the tools below are installed
(`tools/check_installed.sh`), then runs release 1.0's steps and the
derivative's side by side, on 8 and 7 threads. Release 1.0's are the
reference model's tests, the project's checks on their bad cases, the
testbench, the loop check's two demos, the four-state reset check and its demo,
sign-off of lock, design, bench, coverage and mutants, synthesis and the
layout flow at full size through detailed routing and GDS, the project's
floorplan, lane, scan, routed-track, clock, SLVT, cell-count and flow checks
and the floorplan check's demo on a moved lane, the exception check and its
demo, sign-off's early checks on the placed design, the equivalence check of
the hand-off netlist against the RTL, and the abstract check with its demo,
on views whose parasitics come from a run of sign-off's parasitics check.
The derivative's are its testbench of fourteen runs on its own cases, its two
loop demos, the reset check, its function sign-off, its flow through detailed
routing and GDS with the same project checks, the exception check,
sign-off's early checks, and the abstract check of its views with its demo.
Its equivalence check runs only in `make i2-signoff`.
`make signoff` builds the whole flow to GDS and the scan-shift simulation,
runs the full sign-off, then builds every hand-off view from sign-off's
extraction with the constraints for each mode and corner, checks them (the
abstract and hand-off constraint checks, the equivalence check and the views'
timing against that run, with their demos) and reports the register-file
read paths with sign-off's parasitics; it runs outside CI. `make i2-signoff`
does the same for the derivative, with its whole run on four cores. `make help` lists the stages
(`synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views`, `checks`,
`equivalence`) and the demos.

Each stage keeps a stamp of its inputs' content in `build/` and runs again
only when that content changes. `build/` may be a link to a cache folder.

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command, configured in `signoff/`. Only
  its SIGNOFF PASS counts as signed off.
- The synthesis tool, the place-and-route tool, the four-state simulator and
  the equivalence checker. Their versions, command lines and notes are in
  [tools/](tools/README.rst); nothing outside `tools/` names them.
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD (layout pictures),
  Verilator, and Python 3 (model, case generator and the project's checks).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level self-checking testbench, four-state reset check, SRAM model |
| `model/` | bit-exact reference model, its tests, and the generator of `tests/cases/` |
| `tests/cases/` | the bench's cases (generated), and bad inputs of the project's checks in `checks/` |
| `tests/cases_i2/` | the derivative's cases at two iterations (generated) |
| `designs/` | the derivative's design file |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts and settings |
| `scripts/` | the project's own checks, outline and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `tools/` | tool command lines and notes |
