Derivative: first full pass
===========================

Run 47 took the derivative ``buyo_cfr_i2`` from its first synthesis through
the floorplan of run 44 (derivative floorplan record), scan, the clock tree,
routing and the GDS merge, on release 1.0's flow settings with 7 threads
(``make i2-final``, 5 minutes 45 seconds), and then through the whole
sign-off (``signoff run signoff/buyo_cfr_i2.toml -j 4 --record``, 53
minutes). Its scripts were those of commit 31c0b74 but for a log message and
an unused procedure of the floorplan; the flow rebuilt on 31c0b74 gave the
same final DEF and netlist byte for byte.

Sign-off
--------

Sign-off ended in **SIGNOFF PASS**, 28 checks passed, with frozen, antenna,
rebuilt, levels, faults and record not applicable (the run wrote its figures
to ``runs/signoff.csv``). No check failed, so sign-off has no pending row.
The derivative is still not released: its outline is not yet a goal of its
locked limits, and it has no hand-off views.

=================================  ===============================================
Figure                             Run 47, sign-off
=================================  ===============================================
Setup, functional                  +5.4 ps SS, +137.3 ps TT, +175.4 ps FF
Setup, shift (10 ns)               +6,560 ps SS, +6,719 ps FF (``scan_en`` into
                                   the frame gate); reset recovery +100.4 ps SS
Hold, both modes                   +18.7 ps SS, +7.0 ps FF (an SRAM write-data
                                   pin, estimate)
Clock                              arrival 304 / 231 / 190 ps SS / TT / FF,
                                   skew 30.0 ps, port skew 16.6 ps, slew 28.4 ps
Cells                              97,108 synthesized, 116,774 placed,
                                   21,815 registers
Die and utilization                241.92 x 151.47 um, 36,643.6 um2; 64.0%
Power at TT, workload              83.7 mW (SRAMs 37.1, estimate)
Static drop                        9.4 mV, 1.35% (VDD); 8.8 mV, 1.25% (VSS)
DRC, LVS, router                   0 markers judged (80 of 400 windows), LVS
                                   pass, 0 router violations
Coverage, mutants                  100% lines and branches; 29 of 30, 18 of 20
Bench                              491.52 Msps, latency 159 periods (79.5 an
                                   iteration), loop 442 (618 worst), spread 0
=================================  ===============================================

Sign-off's rtl check proves the routed netlist against the RTL with
``scan_en`` at 0, but for 297 of 66,081 compare points, which rest on 20,000
random cycles (lane slices of the products); the equivalence check of the
hand-off netlist comes with the views.

Sign-off's worst setup path at SS is inside the frame unit (the threshold
square, ``u_frame.square_base[5]`` to ``square_part[1][18]``, +5.4 ps), the
same multiplier stage that led the placed report.

Register file and iteration boundary
------------------------------------

``make i2-rf-read-paths`` times the routed block at SS in the functional mode
with sign-off's extracted parasitics; it reads +5.3 ps for the whole block
against sign-off's +5.4 ps. The placed column is from ``make
i2-place-report`` on run 47's placement (placement parasitics, ideal
clocks).

=========================================  ==========  ==========
Path                                       Placed      Routed
=========================================  ==========  ==========
Read port 0 (iteration 1, lane 0)          +12.1 ps    +61.2 ps
Read port 1 (iteration 1, lane 1)          +61.2 ps    +78.7 ps
Read port 2 (iteration 1, lane 2)          +1.9 ps     +47.1 ps
Read port 3 (iteration 2, lane 0)          +72.6 ps    +86.7 ps
Read port 4 (iteration 2, lane 1)          +43.5 ps    +62.9 ps
Read port 5 (iteration 2, lane 2)          +50.0 ps    +81.7 ps
Read address into the port selects                     +72.0 ps
Combiner 1 into iteration 2's input        +384.7 ps   +388.8 ps
Iteration 2's input into detector 2                    +27.6 ps
=========================================  ==========  ==========

Every read port closes in one cycle with no exception. The worst read runs
from port 2's select register through its tree into lane 2's operand
register, the lane of iteration 1 that lies farthest from the fence. The
boundary's wire, about 140 um over the fences, leaves 389 ps.

Bench
-----

The derivative's bench has twelve runs on cases that the model writes for two
iterations (``tests/cases_i2``; ``make i2-bench`` takes 1.8 s for all). Every
run checks each output sample and packet against the model, and each weight
change against the loop bound as it happens. ``reset_mid`` asserts reset in
the middle of traffic, with six slots of iteration 1 busy and words in flight,
and then offers a sample at the fifth edge after reset ends and a packet word
that is taken at the sixth, the first edges the interface specification
allows; eleven runs do the same after the power-on reset. In sign-off's runs
the workload gave 491.52 Msps, a latency of 159 periods (79.5 an iteration)
in every run, and a loop of 442 cycles; the worst loop, 618 cycles, is in
``close_169``, whose input gap lies across a swap. ``make i2-bench-loop-demo``
fails the workload at a bound of 420 cycles. Coverage is 100% of lines and
branches, and the mutants' bars are met with the same three survivors as
release 1.0, none of them visible at the ports (README, Open and estimated).

The project's checks
--------------------

``make i2-checks`` and the derivative's other checks, on run 47:

- Floorplan and lanes (placed and routed): pass. The register file's fence is
  15.7% of the core; all six lanes lie beside it (74% to 87% of each lane's
  cells within the reach of 32.1 um, medians 18.6 to 23.1 um, operand
  registers at most 29.7 um away); macro halos, pin edges, routing layers
  and the reserved M7 tracks (33,577 M7 shapes, none within 48 nm of one)
  pass.
- Scan: 21,811 scan flip-flops in 16 chains of 1,363 to 1,364, every one
  shifting its pattern through in the scan-shift simulation
  (``make i2-scan-sim``), which fails on a copy with chain 5 cut
  (``make i2-scan-sim-demo``).
- Clock: port registers within 7.9 ps of the mean arrival at every corner
  (at most 30), clock-pin slew at most 40.0 ps, the ten SRAM clocks within
  8.0 ps of the registers' mean.
- SLVT: 10.6% placed, 9.9% routed (at most 25%). Cell count: 97,108 (at most
  110,000). Exceptions: only the reset bound. Four-state reset check: pass.
- Flow check: the router's violations, hold, placement, supply and routing
  pass; setup fails in the flow's own constraints at -12.27 ps, listed in
  ``signoff/pending`` (below).

The flow's constraints leave ``scan_en`` free at the functional period, so
that the shift paths get hold repair. There the enable reaches the frame
gate (clocked second from the root, 79 ps after the clock port) 12.27 ps
late against its 290 ps budget, which counts from the reference register's
clock arrival of 320 ps. Sign-off holds ``scan_en`` at 0 in the functional mode and
times the same path at 10 ns in shift (+6.56 ns), so no signed-off path
misses. The release 1.0 layout meets this path in the same constraints, and
the derivative's closure must either move the frame gates lower in the tree
or budget the enable in the flow's constraints as sign-off does.

Global route and detailed routing
---------------------------------

The global router ended with 9 tracks of overflow (2 on M2, 7 on M4), the
tightest gcell at 111% at the lower edge of the pulse SRAM pairs, and
detailed routing cleared them with no violation, in 17 seconds on 7 threads.
The map of usage and the reasons for keeping the register file's fence as it
is stand in the derivative's floorplan record.

CI
--

``.ci/run`` on a fresh clone of 5e562f6 with an empty HOME and an empty build
folder passed in 17 minutes 17 seconds, with release 1.0's steps and the
derivative's side by side on 8 and 7 threads (``make test``). The plan had
expected 25 to 34 minutes; the layout tool's detailed routing, 17 seconds for
the derivative, is far shorter than the estimate assumed.

Open after the first pass
-------------------------

- Placed timing before the tree reaches -110.3 ps inside the builder and
  -94.3 ps inside detector 1 (multiplier stages before repair), above the 5%
  of the period aimed at. The tree's repair met them.
- The flow's setup on ``scan_en`` into the frame gate (-12.27 ps, above).
- Setup at SS is +5.4 ps (release 1.0: +9.8 ps) and hold at FF +7.0 ps
  (+4.3 ps). The hold path ends at an SRAM pin, so it rests on the SRAMs'
  typical-only view.
- The loop's worst run (``close_169``, 618 cycles) leaves 22 cycles under the
  bound of 640.
- The DRC deck read 80 of the die's 400 windows. Five further draws brought
  it to 278 windows without a violation; 122 were never read, 35 of them over
  the pulse SRAMs (``runs/drc_windows.rst``).
- Hand-off views, the equivalence check of the hand-off netlist and the
  outline as a locked goal come with the derivative's closure.
