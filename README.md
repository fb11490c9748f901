# Buyo-CFR

Buyo-CFR is a peak-cancellation crest factor reduction engine for one transmit
path. Samples whose magnitude exceeds a threshold and is a local maximum get a
cancellation pulse, scaled by their excess, subtracted around them. The pulse
is a weighted sum of up to eight per-carrier pulses, and the weights adapt per
interval so that each carrier takes the distortion its EVM target allows. The
block is hardened flat in ASAP7 at 1.41 GHz, with a 6-read 1-write register
file and an adaptive pulse builder, in these builds of the same RTL:

- `buyo_cfr`, release 1.0's block: one cancellation iteration
  (`ITERATIONS = 1`, set by the first synthesis count), nine 256x32 SRAMs,
  three of the register file's read ports.
- `buyo_cfr_i2`, the planned design: two iterations (the define
  `CFR_ITERATIONS = 2`, design file `designs/buyo_cfr_i2.json`), ten SRAMs,
  all six read ports and six lanes. `make i2-TARGET` builds any target for
  it in `build/buyo_cfr_i2`.
- `buyo_cfr_i2` with functional ECO 1, the block that the SoC integrates
  from release 1.2: the same layout with a symmetric output range, made on
  the derivative's routed database (`eco/`, `BLOCK=buyo_cfr_i2_eco1`, built
  in `build/buyo_cfr_i2_eco1`, views under the cell name `buyo_cfr_i2`).
- `buyo_cfr_i2_lp`, release 1.3: a new layout of release 1.2's function
  with clock gates from register enables and less power, on release 1.1's
  floorplan and abstract (`lp/`, `make i2lp-TARGET`, built in
  `build/buyo_cfr_i2_lp`, views under the cell name `buyo_cfr_i2`).

<img src="runs/routed.png" alt="Routed layout of buyo_cfr" width="380"> <img src="runs/buyo_cfr_i2_placed_modules.png" alt="buyo_cfr_i2, placed by module" width="420">

## Release 1.4

**Release 1.4 holds the SRAMs' setup and hold checks to the typical-only
view's 10% margin, and lays out and signs off all four levels again.** Every
constraint file now derates the fakeram7_256x32's checks by 1.10 early and
late (`-cell_check`), beside its delay derates, so each SRAM input pin needs
55 ps of setup and of hold where the view gives a flat 50 ps. Before, the
checks took no margin, and release 1.0's worst hold at FF (+4.3 ps, a pulse
SRAM's write data) missed it by about 0.7 ps. The RTL is unchanged.
Under the new constraints the flow changed in three places
([runs/release_1_4.rst](runs/release_1_4.rst)):

- release 1.0's flow takes the hold ECO on the routed wires that the
  derivative's has had since release 1.1 (the routes had left its SRAM
  address pins at -4.8 ps of hold at FF);
- every placed level places and fixes its pins from its released layout's
  pin file (`flow/buyo_cfr_pins.txt`, `flow/buyo_cfr_i2_pins.txt`), since
  the new constraints had moved the pin placer's pins;
- after the tree, an SRAM clock gate with more than two buffers of its own
  hangs one level higher (`flow/sram_branches.tcl`; one buffer on release
  1.0, none elsewhere).

The derivative's, ECO 1's and the low-power layout's abstracts are release
1.1's byte for byte (sha256 72d2ac2954a102fb...). Release 1.0's keeps every
pin and gains obstructions on the two RVT implant layers over the whole
block, from the RVT hold cells of its new routed hold ECO, as the
derivative's abstract has had since release 1.1. Layouts and checks are those
of commit c490d0e; the commits after it change records, pictures and
documents only.

- `make signoff` (run 88, 8,768 s) and `make i2-signoff` (run 89, 18,245 s,
  with ECO 1's sign-off after the derivative's), in one fresh clone of
  c490d0e with an empty build folder, each exit 0: SIGNOFF PASS for
  `buyo_cfr`, `buyo_cfr_i2` and `buyo_cfr_i2_eco1`, and every hand-off
  check after each. `make i2lp-signoff` (run 86, 7,425 s, at e65d650, whose
  low-power flow c490d0e does not change) exit 0: SIGNOFF PASS for
  `buyo_cfr_i2_lp` and every hand-off check. The worst-path reports show the
  55 ps requirement at the SRAM pins and fail without it (`make
  worst-paths-demo`).
- Runs 88 and 89 rebuilt the final DEFs of release 1.0 and the derivative
  of runs 84 and 85 (e65d650) byte for byte, and run 90 (`make
  i2lp-signoff` in the same clone) the low-power layout's of run 86; run 90
  was stopped before its whole sign-off, to leave the machine to ECO 1's. In
  run 85, ECO 1's sign-off had failed on one slew (320.5 ps against 320 at
  SS, at an OR that the ECO had put beside the D pin it feeds); the ECO now
  places that OR between its drivers and its load.
- CI (`.ci/run`) passed with an empty HOME on a clean clone of c490d0e in
  4,373 s, beside runs 88 and 89, and rebuilt the four final DEFs of runs 88
  to 90.
- No `--release` run was made on these layouts.

`signoff/pending` holds no row.

| Figure | Limit | Release 1.0 (run 88) | Derivative (run 89) | ECO 1 (run 89) | Low-power (run 86) |
|---|---|---|---|---|---|
| Setup at SS, func | >= 0 | +8.8 ps | +5.9 ps | +1.8 ps | +19.9 ps |
| Hold at SS, TT, FF | >= 0 | +21.2, +14.9, +8.8 ps | +19.2, +14.8, +8.8 ps | +19.2, +14.8, +8.8 ps | +28.0, +16.8, +10.4 ps |
| SRAM pins, hold at FF (55 ps needed) | >= 0 | +13.7 ps | +8.8 ps | +8.8 ps | +15.4 ps |
| Power at TT, workload | (none); logic <= 36.1 mW (low-power) | 65.5 mW | 83.1 mW | 83.1 mW | 68.8 mW, logic 31.7 mW |
| Cells placed, cell area | about 80,000 | 83,234, 13,610 um2 | 118,412, 18,764 um2 | 118,458, 18,769 um2 | 108,849, 18,015 um2 (<= 18,729) |
| Static IR drop | <= 3% | 0.98% | 1.74% | 1.74% | 1.48% |
| Abstract | the release's | pins kept, RVT layers added | release 1.1's | release 1.1's | release 1.1's |

The sections below record releases 1.0 to 1.3 as they were signed off; their
layouts are superseded by release 1.4's of the same levels, whose figures are
in the table above and in the release record.

## Release 1.3

**Release 1.3 signs off `buyo_cfr_i2_lp`, a new layout of release 1.2's
function with 29% less logic power and the same abstract.** It is for the
block that the SoC integrates, `buyo_cfr_i2`: a top swaps release 1.2's
views for this layout's under the same cell name, with no edit
([doc/integration.rst](doc/integration.rst), Low-power layout). The RTL gets
register enables for the control path's idle registers, applied as a patch
after ECO 1's (`lp/`); synthesis infers a clock gate from each enable of
eight bits or more; the scan chains are stitched again by clock leaf after
the tree; and every pin is placed and fixed where release 1.1's floorplan has
it. The outputs are release 1.2's cycle for cycle and `ID` reads 0xCF120012.
Releases 1.0, 1.1 and 1.2 do not change. The work is in
[runs/power_analysis.rst](runs/power_analysis.rst) (where the power went),
[runs/power_recovery.rst](runs/power_recovery.rst) (the changes, their gains
and what failed) and [runs/release_1_3.rst](runs/release_1_3.rst) (the
release record). The layout and checks are those of commit 1a92cd3; the
later commits hold records and documents.

- `make i2lp-signoff` on a fresh clone of 1a92cd3 with an empty build folder,
  beside the lock (run 79, 13,740 s, of which about an hour waiting for another run's sign-off): SIGNOFF PASS for
  `buyo_cfr_i2_lp` (28 checks) with both goals met, then the hand-off views
  and every check after them: the abstract equals release 1.2's byte for
  byte (`lp-abstract`, sha256 72d2ac2954a102fb... for both), the views read
  sign-off's eight figures within 0.01 ps, the top-level read meets every
  port group, and the gate-path, read-path and worst-path reports and the
  equivalence checks of the hand-off and routed netlists pass.
- `signoff run signoff/buyo_cfr_i2_lp.toml --release` on that build:
  **SIGNOFF PASS, 29 checks (the record check's 22 figures included),
  nothing open** (run 79r, 4,683 s).
- CI (`.ci/run`) passed with an empty HOME on a clean clone of 1a92cd3 in
  3,508 s, beside two whole sign-off runs. It rebuilt all four final DEFs as
  recorded: release 1.0's run 36 (5c67ff79...), the derivative's run 56
  (e4b006a5...), ECO 1's (3464d12d...) and run 79's (249578fb...).
- `make i2-signoff` on a fresh clone of c4e2119 (run 77, 11,300 s, exit 0):
  run 56's and ECO 1's final DEFs byte for byte and SIGNOFF PASS for
  `buyo_cfr_i2` (28) and `buyo_cfr_i2_eco1` (29). The commits since add make
  targets and the low-power level's files, and change no file that either
  level's stages read. Run 78 repeated it on 49066da up to the same
  `buyo_cfr_i2` verdict, DEF and checks, and was stopped in ECO 1's sign-off
  to free memory for the `--release` run.
- `make signoff` of release 1.0 last ran whole on a fresh clone of 31ad0b7
  (run 72, SIGNOFF PASS, run 36's final DEF); it was not repeated at
  1a92cd3, where CI rebuilt the same final DEF and passed release 1.0's
  tests.

`signoff/pending` holds no row.

| Figure (TT on the workload for power) | Goal or limit | Release 1.2 (run 65) | Release 1.3 (run 79) |
|---|---|---|---|
| Logic power, `power_mw - macro_power_mw` | <= 36.1 mW | 45.2 mW | **32.0 mW** |
| Flip-flops, clock gates | (none) | 25.64, 0.14 mW | 14.61, 0.29 mW |
| Clock-tree buffers | (none) | 11.42 mW, 1,467 buffers | 9.53 mW, 2,606 buffers |
| Hold cells, other buffers, logic | (none) | 1.06, 2.10, 4.80 mW | 0.62, 2.12, 4.88 mW |
| SRAMs (estimate), block | (none) | 37.1, 82.2 mW | 37.1, 69.1 mW (eight: 553 mW) |
| Cells synthesized, placed | about 80,000 | 97,108, 118,043 | 96,571, 109,580 |
| Cell area | <= 18,729 um2 | 18,728.9 um2 | 18,103.4 um2 |
| Setup at SS, TT, FF, func | >= 0 | +7.7, +132.6, +172.9 ps | +12.6, +129.9, +171.5 ps |
| Setup at SS, shift | >= 0 | +150.9 ps | +91.6 ps (the reset's 300 ps bound) |
| Hold at SS, TT, FF, both modes | >= 0 | +20.8, +14.8, +8.9 ps | +19.6, +15.4, +10.0 ps |
| Static IR drop, worst rail | <= 3% | 1.42% (9.9 mV) | 1.37% (9.6 mV) |
| SLVT share, final and placed | <= 25% | 7.1%, 9.4% (release 1.1) | 4.8%, 9.2% |
| Clock skew at TT, slew, port registers to mean | (none), <= 60, <= 30 ps | 35.5, 29.7, 19.9 ps (release 1.1; shift) | 31.9, 24.9, 28.1 ps (shift; func 18.1) |
| Throughput, loop, latency | 491.52 Msps, <= 640, <= 150 periods | 491.52, 442 and 618, 79.5 | the same |
| Coverage, mutants | 90%; 26/30, 14/20 | 100%; 29/30, 18/20 | 100%; 29/30, 17/20 |
| Abstract | release 1.2's | (release 1.1's) | equal byte for byte |
| Hand-off and routed netlists against RTL | proved | proved (patched RTL) | proved (low-power RTL) |

Skew is the flow's clock check over every register at TT (sign-off reads
49.1 ps over the tree, gated branches included); the port-register figure is
sign-off's worst over the corners, and in shift every scan flip-flop counts.
The placed figures of release 1.2 are sign-off's count; its census of added
cells is in the power analysis record.

**Acceptance of the low-power layout.** The register-file read ports close
in one cycle with no exception: at SS with sign-off's parasitics the worst
read path has +44.7 ps (ports 0 to 5 at +58.7, +65.6, +58.9, +44.7, +52.6,
+53.4) and the read address +67.1 ps, the whole block +12.4 ps in the same
session (`make i2lp-rf-read-paths`, run 79). The register-file fence holds
every register-file cell in 15.7% of the core, and each lane has 73 to 86%
of its cells within the 32.8 um reach (medians 19.9 to 23.0 um). In
sign-off's workload run

    LOOP 9 weight changes checked as they happened, worst 442 cycles, bound 640

and 618 cycles at worst over the runs, as for release 1.2. The new gates'
enables meet their clock-gating setup and hold at SS and FF in both modes,
and the flip-flops behind them keep their shift paths' hold checks (at least
+29.6 ps at SS and +12.8 ps at FF; `make i2lp-lp-gate-paths`).

<img src="runs/buyo_cfr_i2_lp_placed_modules.png" alt="buyo_cfr_i2_lp, placed by module" width="520">

The low-power layout by module, with the register-file and lane
fences (`make i2lp-module-picture`; the routed picture is
`runs/buyo_cfr_i2_lp_routed.png`, `make i2lp-route-picture`). Both are now
drawn from release 1.4's final DEF (runs 86 and 90), as are `runs/routed.png`
(runs 84 and 88) and `runs/buyo_cfr_i2_placed_modules.png` (runs 85 and 89) at the top.

## Release 1.2

**Release 1.2 signs off functional ECO 1 on the derivative, and keeps both
released blocks as they were.** The predistortion stage after the block
negates its samples, and -32768 has no positive counterpart in s1.15, so
`out_i` and `out_q` must never carry -32768 (0x8000) on a valid sample. In
`buyo_cfr_i2` every combiner now saturates
to -32767 to +32767: a result that rounds to -32768 leaves as -32767 and
counts in `SAT_COMB_i`, in both iterations, and `ID` reads revision 1 in
bits [7:4] (0xCF120012). Release 1.0's block and release 1.1's derivative
keep `sat_s` and their revision 0 (specification, Combiner).

The ECO is a patch of the RTL, model, case generator and testbench that make
applies to a copy (`eco/eco1_*.patch`), and a script on the derivative's
routed database (`eco/eco1_layout.tcl`, `make i2-eco1`). It adds 46 cells in
the sites of 69 fill cells and routes 145 nets again while every other net is
held; no cell of release 1.1 moves
(picture below, [runs/eco1.rst](runs/eco1.rst)). The release commit is the last one of
this README's history; its layouts and checks are those of commit e6eaf9c.

- `make signoff` on a fresh clone of f25c663 rebuilt release 1.0's block
  with run 36's final DEF byte for byte and ended in SIGNOFF PASS, with every
  project check after it passing (run 64). The commits after f25c663 change
  only the ECO's make rules and documents.
- `make i2-signoff` on a fresh clone rebuilt the derivative with run 56's
  final DEF byte for byte, SIGNOFF PASS, every later check passing; built
  the ECO on it (final DEF 3464d12d..., the same as run 63's); and ended in
  SIGNOFF PASS for `buyo_cfr_i2_eco1`, its frozen check (0 changes to
  placement, clock tree, pins, pin order and outline) and its goals met
  (run 65). The run stopped at the comparison of the ECO's abstract, on a
  make rule read before the views' names (fixed in e6eaf9c), and the ECO's
  last five checks were then run on the same build: the abstract equals
  release 1.1's byte for byte, and the slack report, read paths, worst
  endpoints and equivalence check pass.
- `signoff run signoff/buyo_cfr_i2_eco1.toml --release` on that build ended
  in **SIGNOFF PASS, 30 checks (the record check included), nothing open**
  (2,152 s).
- CI (`.ci/run`) passed with an empty HOME on a clean clone of e6eaf9c in
  26 minutes 41 seconds (1,601 s), beside a whole sign-off run; it now builds
  and checks the ECO too.

`signoff/pending` holds no row. The release record is
[runs/release_1_2.rst](runs/release_1_2.rst).

| Target | Limit | Derivative, release 1.1 (run 65) | With ECO 1, release 1.2 (run 65) |
|---|---|---|---|
| Output range, `ID` | -32768 never on a valid sample (ECO 1) | -32768 to +32767, 0xCF120002 | -32767 to +32767, 0xCF120012 (bench, `saturation` run) |
| Cells added, removed, resized, moved | goals of the ECO: 46, 0, 0, 0 | (none) | 46, 0, 0, 0 (sign-off's frozen figures) |
| Nets routed again | goal: 145, the router's list | (none) | 145, all in the plan; no other net changed |
| Placement, clock tree, pins, pin order, outline | unchanged | (start of the ECO) | 0 changes each |
| Clock at SS, 5% OCV | 709 ps | setup +7.7 ps (func), +151.1 ps (shift) | setup +7.7 ps (func), +150.9 ps (shift) |
| The ECO's paths at SS | >= 0, no exception | (none) | setup +88.4 ps (`ID`), +150.6 ps (combiners) |
| Setup at TT and FF, func | >= 0 | +134.3, +172.8 ps | +132.6, +172.9 ps |
| Hold at SS, TT and FF, both modes | >= 0 | +20.8, +14.8, +8.7 ps | +20.8, +14.8, +8.9 ps |
| Throughput, loop, latency | 491.52 Msps, <= 640, <= 150 periods | 491.52 Msps, 442 and 618, 79.5 | the same |
| Die area, abstract | <= 36,644 um2 | 36,643.6 um2 | 36,643.6 um2, LEF equal to release 1.1's |
| Static IR drop, power at TT | <= 3% | 1.42% (9.9 mV), 82.2 mW (estimate) | 1.42% (9.9 mV), 82.2 mW (estimate) |
| Size | about 80,000 cells | 117,997 placed | 118,043 placed |
| DRC, LVS, router | clean | 0, pass, 0 | 0 in the draw's 80 of 400 windows, pass, 0 |
| Coverage, mutants | 90%; 26/30, 14/20 | 100%; 29/30, 18/20 | 100%; 29/30, 18/20, and the ECO's mutant demo |
| Hand-off netlist against RTL | proved | proved | proved against the patched RTL |

**Acceptance of the ECO'd block.** The register-file read ports close in one
cycle with no exception: at SS with sign-off's parasitics the worst read path
has +58.3 ps (ports 0 to 5 at +72.4, +75.9, +73.2, +70.4, +58.5, +81.0) and
the read address +65.8 ps (`make rf-read-paths`, run 65). The register file
and its lanes keep release 1.1's placement, which the frozen check holds
unchanged, so the region (15.7% of the core) and the lanes' reach are
release 1.1's. The loop: in sign-off's workload run on the patched RTL,

    LOOP 9 weight changes checked as they happened, worst 442 cycles, bound 640

and 618 cycles at worst over the twelve runs, as before the ECO.

<img src="runs/buyo_cfr_i2_eco1_routed.png" alt="ECO 1 on the routed derivative: new cells circled, nets routed again in cyan" width="520">

ECO 1 on the routed derivative: the 46 new cells (circled) and the 145 nets
routed again (cyan), drawn from the ECO's final DEF of release 1.4 (run 89,
and CI at c490d0e; the same 46 cells and 145 nets as run 63's, the two OR
cells of iteration 1's `y[0]` now between their drivers and their load) by
`make BLOCK=buyo_cfr_i2_eco1 eco-picture`; other cells and wires are hidden. Zoomed views of the two
combiners are in `runs/buyo_cfr_i2_eco1_routed_zoom*.png`.

## Release 1.1

**Release 1.1 signs off both blocks.** Its layouts and checks are those of
commit 6b765eb. The later commits of the release add the derivative's
equivalence check to CI, clear `signoff/pending` and add records and
documents, none of which a layout or a sign-off run reads. From fresh clones
of 6b765eb, each beside the locked limits with an empty build folder:

- `make signoff` rebuilt release 1.0's block with run 36's final DEF byte
  for byte and ended in SIGNOFF PASS, with every project check after it
  passing, the equivalence check of the hand-off netlist included (run 57).
- `make i2-signoff` rebuilt the derivative with run 56's final DEF byte for
  byte and ended in SIGNOFF PASS, with the outline goal met (36,643.6 of
  36,644 um2) and every project check after it passing (run 58). Its
  hand-off netlist is now proved equal to the RTL at two iterations.
- `signoff run signoff/buyo_cfr.toml --release` and
  `signoff run signoff/buyo_cfr_i2.toml --release` on those builds both
  ended in SIGNOFF PASS (29 checks, the record check included) with nothing
  open.
- Fresh clones of 03a96c9, whose build scripts are the release's and whose
  later commits change only this README and the records, gave the same
  (runs 59 and 60: the same final DEFs, SIGNOFF PASS, the same figures and
  every later check passing).
- CI (`.ci/run`, which runs `make test`) passed with an empty HOME on a
  clean clone of 6b765eb in 22 minutes 37 seconds, and on one of 07a936b,
  whose CI adds the derivative's equivalence check, in 24 minutes 7 seconds,
  each with a whole sign-off run on the same machine.

`signoff/pending` holds no row. Release 1.0's block is the one iteration
that the first synthesis count set; the derivative `buyo_cfr_i2` is the
planned design at two iterations.

The release record is [runs/release_1_1.rst](runs/release_1_1.rst); release
1.0's is [runs/release_1_0.rst](runs/release_1_0.rst). `make views` and
`make i2-views` build each block's hand-off views (GDS, LEF, Liberty at SS
and FF, netlist, SPEF from sign-off's own extraction, and constraints by mode
and corner) into `build/flow/views/` and `build/buyo_cfr_i2/flow/views/`;
`make views-timing` holds their timing to the last whole sign-off run's within
1 ps, and `make top-read` reads them at a small top.
[doc/integration.rst](doc/integration.rst) says how a top uses them.

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst) and the review
findings in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Release 1.0's figures are from run 57 (`make signoff` on a fresh clone of
6b765eb, the same layout as run 36 and the same figures), the derivative's
from run 58 (`make i2-signoff` on a fresh clone of 6b765eb, the same layout
as run 56), from sign-off and from the project's own checks in the same run.
Both blocks have the same limits but for the outline. Figures marked
(estimate) rest on the SRAMs' typical-only Liberty view.

| Target | Limit | Release 1.0, run 57 | Derivative, run 58 |
|---|---|---|---|
| Iterations, SRAMs, read ports used | (none) | 1, 9, 3 | 2, 10, 6 |
| Clock at SS, 0.63 V, 100 C, 5% OCV | 709 ps | setup +9.8 ps (func), +287.2 ps (shift) | setup +7.7 ps (func), +151.1 ps (shift, the reset's recovery) |
| Setup at TT and FF, func | >= 0 | +151.7, +184.9 ps | +134.3, +172.8 ps |
| Hold at SS, TT and FF, both modes | >= 0 | +16.9, +12.3, +4.3 ps (FF: an SRAM write-data path, estimate) | +20.8, +14.8, +8.7 ps (FF: a scan shift path) |
| Throughput | 491.52 Msps | 491.52 Msps (`sample_msps`) | 491.52 Msps |
| Adaptation loop | <= 640 cycles | 216 at the sustained cadence, 460 worst (input gap across a swap) | 442 at the sustained cadence, 618 worst |
| Latency an iteration, same every run | <= 150 periods, spread 0 | 80, spread 0 (`iterations` = 1) | 79.5 (159 in all), spread 0 (`iterations` = 2) |
| Die area (frozen outline) | <= 27,970 um2 and <= 36,644 um2 | 27,969.5 um2 (211.41 x 132.30 um) | 36,643.6 um2 (241.92 x 151.47 um) |
| Static IR drop a rail | <= 3% | 0.83% (5.8 mV, estimate) | 1.42% (9.9 mV, estimate) |
| Power at TT, workload | (none) | 64.9 mW, SRAMs 31.3 mW (estimate) | 82.2 mW, SRAMs 37.1 mW (estimate) |
| SLVT share | <= 25% | 7.4% of final cells, 10.7% placed | 7.1% of final cells, 9.4% placed |
| Starting utilization, outline | 58%, 1.6:1 east-west | 58.0%, 1.598:1 | 58.0%, 1.597:1 |
| Register-file region | < 1/3 of core | 14.8% | 15.7% |
| Port registers to mean clock arrival | <= 30 ps | 19.5 ps | 19.9 ps |
| Clock skew, slew | (none), <= 60 ps | 35.4 ps, 32.1 ps | 35.5 ps, 29.7 ps |
| Scan | 16 chains, equal length | 16 of 1,068 to 1,069, every pattern returned | 16 of 1,363 to 1,364, every pattern returned |
| Size | about 80,000 cells | 68,453 synthesized, 81,358 placed | 97,108 synthesized, 117,997 placed |
| DRC, LVS, router | clean | 0 in 265 of 308 windows over twelve draws; pass; 0 | 0 in 338 of 400 windows over twelve draws; pass; 0 |
| Coverage, mutants | 90%; 26/30, 14/20 | 100%; 29/30, 18/20 | 100%; 29/30, 18/20 |
| Hand-off netlist against RTL | proved | proved (equivalence check) | proved (equivalence check) |

## Acceptance

The statement of work accepts the block on three results. Each is given for
both blocks.

**The read ports close in one cycle with no timing exception.** On the
routed block at SS, with the parasitics that sign-off extracted in the same
run, the worst register-file read path (from a word or select register
through the read port into a lane) and the worst path into the read ports'
select registers have this slack (`make rf-read-paths`, part of
`make signoff` and `make i2-signoff`):

| Block | Read ports | Read data, worst port | Read address | Whole block, same session |
|---|---|---|---|---|
| Release 1.0, run 57 | 0 to 2 | +82.6 ps (port 2) | +110.8 ps | +9.1 ps (sign-off +9.8) |
| Derivative, run 58 | 0 to 5 | +56.6 ps (port 4; ports 0 to 5 at +70.4, +73.9, +70.0, +68.5, +56.6, +79.2) | +65.8 ps | +7.2 ps (sign-off +7.7) |

That session uses the layout tool's timer, which reads the whole block 0.5
to 0.7 ps below sign-off. The constraints of both blocks hold no false or
multicycle path: the only exceptions are the bound on the asynchronous reset,
a maximum delay and a hold false path from `rst_n` in each mode
(`make exceptions`, which fails on any other, as `make exceptions-demo`
shows).

**The register file and its port logic lie beside the lanes in a region under
a third of the core.** Every register-file cell is inside the register-file
fence, and each lane has at least half of its cells within reach of the
fence (`make check-floorplan`, on the placed and on the routed database):

| Block | Fence share of the core | Lanes | Cells within reach of the fence |
|---|---|---|---|
| Release 1.0, run 57 | 14.8% | 3 | 99 to 100% within 41.5 um placed and 98 to 100% within 41.3 um routed (medians 19.5 to 22.2 um) |
| Derivative, run 58 | 15.7% | 6 | 71 to 91% within 32.4 um placed and within 32.3 um routed (medians 15.9 to 24.7 um) |

The reach is the depth that three lanes take at the placement density along
the fence's side. That side is 84.8 um long on the derivative against 65.6 um
on release 1.0, so the reach is shorter.
[runs/placed_modules.png](runs/placed_modules.png) and
[runs/buyo_cfr_i2_placed_modules.png](runs/buyo_cfr_i2_placed_modules.png)
mark the fences, the read ports and the lanes, each with its iteration and
read port, on the placed layouts.

**Each weight change takes effect within the loop bound under the sustained
workload.** The testbench checks every weight change against 640 cycles as it
happens and fails on the first that misses. In sign-off's bench run of the
workload it printed, for release 1.0 (run 57) and the derivative (run 58):

    LOOP 9 weight changes checked as they happened, worst 216 cycles, bound 640
    LOOP 9 weight changes checked as they happened, worst 442 cycles, bound 640

Over the twelve runs the worst change took 460 and 618 cycles (`close_169`,
whose input gap lies across a swap). At two iterations the loop is at most
`450 + g` cycles for an input gap `g` across a swap, so the bound holds for
gaps up to 190 cycles, and at the sustained cadence (`gap_worst`, in
`make i2-bench`) it is 453 cycles (specification, Timing constants, Loop).
`make bench-loop-demo` shows the check failing at a bound of 200 cycles.

## Two-iteration derivative

The derivative's outline was frozen from its first synthesis and is a goal of
its locked limits (die area at most 36,644 um2). Its floorplan adds four rules
where lanes stand on both sides of the register file
([runs/derivative_floorplan.rst](runs/derivative_floorplan.rst), runs 37 to
47, with the congestion map), and its flow three steps of its own: scan chains
stitched after the final global placement (with a buffer at each scan
output), scan-enable buffers that follow the clock gates that the tree moves,
and a hold ECO on the routed wires
([runs/derivative_closure.rst](runs/derivative_closure.rst), runs 49 to 56,
with the worst ten endpoints before and after). Release 1.0's layout does not
move: each step is set in `flow/buyo_cfr_i2.mk` alone. The first pass is in
[runs/derivative_first_pass.rst](runs/derivative_first_pass.rst), the loop at
two iterations in [runs/loop_cases.rst](runs/loop_cases.rst) and the views in
[runs/handoff_views.rst](runs/handoff_views.rst).

## Open and estimated

- ECO 1: `make i2-signoff` has since run uninterrupted at the release's
  build scripts (run 77, fresh clone of c4e2119, exit 0, both DEFs byte for
  byte, SIGNOFF PASS for both levels). At one place a new wire keeps the
  technology's spacing but not the clock tree's wider rule beside a clock
  wire, which the route holds as it is (router warning DRT-9933). The review's
  expectation that hold can only improve did not hold at two ends: iteration
  2's `y_sat` went from +65.1 to +47.0 ps at FF and `store_word[4]` from
  +61.3 to +47.1 ps, over the new paths from registers
  ([runs/eco1.rst](runs/eco1.rst)). Sign-off's mutant draw reached none of
  the ECO's lines, so `make BLOCK=buyo_cfr_i2_eco1 eco1-mutant-demo` shows
  the bench failing without the flag's term and without the clip.

- The derivative's placement before the clock tree misses by 57.0 ps
  (8% of the period, against about 5% aimed at), on detector 1's peak
  comparison, which the placer splits across the die; the repair after the
  tree meets it. Fences that keep each iteration's logic beside its lanes took
  the placement within 5% but cost 37 to 42 ps after the tree, and were not
  kept ([runs/derivative_closure.rst](runs/derivative_closure.rst)). Release
  1.0's placement misses by 96.0 ps (iteration 1's lane 0 into the combiner).
- Release 1.3, the low-power layout: its placement before the tree misses by
  201.2 ps (28% of the period, against about 5% aimed at), from iteration 1's
  allocator into the register file's port-1 selects over weakly driven nets
  with slews up to 204 ps; the repair after the tree meets it, but the cause
  in placement was not removed ([runs/power_recovery.rst](runs/power_recovery.rst)).
  The flow times `scan_en` with 100 ps less than the other levels' flow
  budget, so that the 446 gates' early-clocked SE pins meet it; sign-off's
  constraints are unchanged. Mutants 3, 99, 102 and 109 survive within the
  bars (17 of 20 control mutants); 102 (the overrun select loaded when no
  word is accepted) is caught by the project's bound check
  (`make i2lp-lp-operand-demo`), which sign-off's mutant runs do not load,
  and the other three are release 1.2's survivors. Sign-off's rtl check
  rests on random cycles for 311 compare points. The tree grew to 2,606
  buffers (release 1.2: 1,467), each of the 436 gates with sinks being the
  root of a branch, and sign-off's skew over the tree reads 49.1 ps. The
  reset's bound in shift has +91.6 ps against release 1.2's +150.9 ps
  (+102.6 ps in release 1.4's run 86). CI's three levels run side by side
  on 8, 7 and 7 threads and oversubscribe the 15 cores; release 1.4's CI
  took 1,938 s beside two sign-off runs.
- Release 1.4: the routed hold ECO (`flow/eco_hold.tcl`) runs without the
  flow's dont-use list, so it inserts `HB1xp67_ASAP7_75t_R`, an RVT xp cell
  that the list bars, on every level (1,765 cells on release 1.0, 2,357 on
  the derivative); this brought the RVT layers into release 1.0's abstract.
  Release 1.0's top-level read has its thinnest figure at `scan_out`, hold
  4.0 ps at FF (runs 84 and 88). ECO 1's setup at SS is +1.8 ps, through
  an OR of the ECO whose nearest free site is 69 um from its target
  ([runs/eco1.rst](runs/eco1.rst)). No `--release` run was made on release
  1.4's layouts, and `runs/signoff.csv` still holds run 79's row for the
  low-power layout (run 86's record was lost with its machine).
- The SRAMs have a typical-only Liberty view, derated by 10% either way: its
  delays by 0.90 early and 1.10 late, and its setup and hold checks by 1.10,
  so that its input pins need 55 ps of setup and of hold where the view gives
  a flat 50 ps. Their paths, the power and the static drop are estimates.
- Sign-off's DRC deck reads a share of the die's windows a run (62 of 308 on
  release 1.0, 80 of 400 on the derivative). Twelve draws on each final
  layout found no violation. On release 1.0 they read 265 windows and left
  43 unread, 28 of them over and between the pulse SRAMs; on the derivative
  they read 338 and left 62 unread, 29 of them over the pulse SRAMs
  ([runs/drc_windows.rst](runs/drc_windows.rst)).
- Three mutants survive within the bars on release 1.0, each unobservable at
  the ports: a reset of a register that reloads every cycle
  (`u_adapter.select_square`), a stray store strobe of output queue entry 12,
  which the queue never reaches with a word waiting, since it holds at most
  30 of its 32 entries (interface specification, Packet input;
  [runs/queue_fill.rst](runs/queue_fill.rst)), and an extra clock edge to an
  idle SRAM (`ce | rst` inverted). The queue bound is argued and simulated,
  not proved formally. The derivative keeps the same three.
- Three iterations would miss the 640-cycle loop (687 + g cycles, g the input
  gap across a swap), because the first sample that every iteration cancels
  with the new pulse must pass all three iterations after the swap. Meeting it
  would take a swap 51 cycles earlier, for which the pulse builder would have
  to write two taps a cycle (specification, Timing constants).
- Sign-off takes at most twelve bench runs, and the design files list twelve.
  Two more runs of each block's own cases, `gap_worst` (the worst loop at the
  sustained cadence, 453 cycles at two iterations) and `reset_cut` (a weight
  change cut off by a reset before it takes effect), run only in the
  project's bench targets (`make bench`, `make i2-bench`), so sign-off's
  coverage, mutants and gate-level runs do not see them. A count of weight
  changes that falls short fails only on a bad case
  (`make bench-loop-count-demo`).
- The views' timing models are written by the layout tool, and the hand-off
  constraints count from the layout tool's choice of reference flip-flop, a
  neighbour of sign-off's ([runs/handoff_views.rst](runs/handoff_views.rst)).
  The views timing check and the worst-endpoint report run in OpenROAD, since
  the layout tool's timer read some paths otherwise than sign-off's. The
  top-level read times the boundary on estimated wires with an ideal clock at
  the neighbours. Its thinnest figure is the hold at FF into a register right
  at the pins: 9.4 ps on release 1.0's `scan_out` and 9.3 ps on the
  derivative's `out_*` (runs 57 and 58).
- Sign-off's rtl check rests on random cycles for 238 of 51,913 compare
  points on release 1.0 (run 57; 1,854 in run 36 and in the release run)
  and for 307 of 66,081 on the derivative (run 58). The equivalence check
  proves both hand-off netlists against the RTL.
- The scan-shift simulation (`make scan-sim`, part of `make signoff`, not of
  CI) runs the part of the final netlist that shifting depends on, with a
  zero-delay model of the scan flip-flop of its own.
- RTL freeze is at commit 2c85090. Since then the RTL changed only to let a
  build choose the iteration count (`CFR_ITERATIONS`); release 1.0's
  synthesized netlist is unchanged byte for byte.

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
sign-off's early checks, the abstract check of its views with its demo,
and the equivalence check of its hand-off netlist against the RTL at two
iterations.
CI then runs ECO 1 on the derivative's routed database: the patched model's
tests and cases, the function's sign-off and the mutant demo on the patched
RTL, the layout script, sign-off's early checks on its DEF and the
equivalence check of its hand-off netlist against the patched RTL. Each
placed level's steps compare its placed pins with its kept pin file
(`flow/buyo_cfr_pins.txt`, `flow/buyo_cfr_i2_pins.txt`), and the
derivative's show that check failing on a pin moved by one track. Beside them run the low-power layout's steps (`make test-lp`):
release 1.2's fourteen bench runs on the low-power RTL, the gate-window,
register-select and limit-operand checks with their demos, the reset check,
its function sign-off, its flow through detailed routing and GDS with the
project's checks, sign-off's early checks, the abstract check of its views
with its demo, and the equivalence checks of its hand-off and routed
netlists against the low-power RTL; and the check of the frozen releases'
synthesized netlists against their recorded sums, with its demo.
`make signoff` builds the whole flow to GDS and the scan-shift simulation,
runs the full sign-off, then builds every hand-off view from sign-off's
extraction with the constraints for each mode and corner, checks them (the
abstract and hand-off constraint checks, the views' timing against that run
and the top-level read, with their demos, and the equivalence check) and
reports the register-file read paths and the worst ten setup and hold
endpoints with sign-off's parasitics, each report ending with the worst path
into the SRAMs' pins and its 55 ps requirement (`worst-paths-demo` shows it
failing without the SRAM's check derates); it runs outside CI. `make i2-signoff`
does the same for the derivative, with its whole run on four cores, and then
for ECO 1 on it, with the ECO's slack report (`eco-paths`) and the
comparison of its abstract with the derivative's (`eco-abstract`).
`make i2lp-signoff` does the same for the low-power layout, with its power
census, the gate-path tables and the comparison of its abstract with
release 1.2's (`lp-abstract`). On a
machine of 47 GB, run one whole sign-off at a time, or give each `-j 4`
(`make signoff SIGNOFF_RUN_JOBS="-j 4"`): two at full width ran out of
memory. `make help` lists the stages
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
| `designs/` | the design files of the derivative and of its ECO 1 |
| `eco/` | functional ECO 1: patches of RTL, model, cases and bench, the layout script and its make rules |
| `lp/` | release 1.3's low-power build: RTL patches after ECO 1's, gate-window and operand checks, make rules |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts and settings |
| `scripts/` | the project's own checks, outline and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `tools/` | tool command lines and notes |
