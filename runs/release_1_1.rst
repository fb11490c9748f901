Release 1.1
===========

Release 1.1 of Buyo-CFR holds two blocks built from the same RTL, each with
its own design file, locked limits, sign-off configuration, flow settings
and hand-off views:

- ``buyo_cfr``, release 1.0's block at one iteration, unchanged: its layout
  is run 36's, byte for byte.
- ``buyo_cfr_i2``, the planned design at two iterations (``CFR_ITERATIONS =
  2``), whose outline (241.92 x 151.47 um) is now a goal of its locked limits.

The layouts and the views are not kept in the repository. They are rebuilt
from it.

Rebuilding
----------

From a fresh clone, beside the locked limits, with ``build/`` empty or a link
to an empty folder::

    make signoff
    signoff run signoff/buyo_cfr.toml --release -j 4 --out build/signoff/release
    make i2-signoff
    signoff run signoff/buyo_cfr_i2.toml --release -j 4 --out build/buyo_cfr_i2/signoff/release

The release was built from two fresh clones of commit 6b765eb, one for each
block, side by side on 15 cores and 47 GB. Two whole sign-off runs at full
width do not fit in that memory, so both builds got
``SIGNOFF="flock LOCKFILE signoff"`` on make's command line, which makes
their sign-off runs take turns, and release 1.0's whole run got ``-j 4``
(``SIGNOFF_RUN_JOBS``). The two ``--release`` runs took the same lock.
Neither changes what a run checks. Later commits of
the release change the CI target list (the derivative's equivalence check
joins it), remove the equivalence row from ``signoff/pending`` and add
records and documents, none of which the layouts or the checks read.

======================================  ===========  =====================
Step                                    Block        Result
======================================  ===========  =====================
``make signoff`` (run 57)               buyo_cfr     SIGNOFF PASS, 28 checks;
                                                     every later check passes
``make i2-signoff`` (run 58)            buyo_cfr_i2  SIGNOFF PASS, 28 checks;
                                                     every later check passes
``make signoff``, 03a96c9 (run 59)      buyo_cfr     the same as run 57
``make i2-signoff``, 03a96c9 (run 60)   buyo_cfr_i2  the same as run 58
``--release`` on run 57's build         buyo_cfr     SIGNOFF PASS, 29 checks,
                                                     nothing open, 2,244 s
``--release`` on run 58's build         buyo_cfr_i2  SIGNOFF PASS, 29 checks,
                                                     nothing open, 2,976 s
CI on a clean clone of 6b765eb          both         pass, 1,357 s
CI on a clean clone of 07a936b          both         pass, 1,447 s
======================================  ===========  =====================

Run 57's final DEF is run 36's byte for byte (sha256 5c67ff79...), and run
58's is run 56's (e4b006a5...). The record check is not applicable in the
``make`` runs, which write the figures; they wrote release 1.0's figures
unchanged and the derivative's as run 56 had. Both clones lay beside the
locked limits, so the lock check compared them. The times of the
``--release`` runs are those of their last check, from the start of the run.
CI ran with an empty HOME and no other environment than PATH, on 6b765eb
beside run 57's whole sign-off and on 07a936b beside the ``--release``
runs.

The build scripts were then final at 03a96c9, whose later commits change
only the README and the records. Fresh clones of 03a96c9, built the same way
with ``make signoff`` and ``make i2-signoff`` (runs 59 and 60), gave the same
final DEFs byte for byte, SIGNOFF PASS with the same figures, and every later
check passing. The ``--release`` runs were not repeated on those builds.

Two earlier attempts at this release were cut off with the machine they ran
on: a rebuild of release 1.0 whose whole run had passed its drop check, and
the derivative's ``--release`` run on run 56's build. Neither left a
verdict.

Results
-------

Slack in ps from sign-off's report of each run, with the parasitics it
extracted, worst over the endpoints of each mode:

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Release 1.0     Release 1.0     Derivative      Derivative
               setup (run 57)  hold (run 57)   setup (run 58)  hold (run 58)
=====  ======  ==============  ==============  ==============  ==============
func   SS      +9.8            +16.9           +7.7            +20.8
func   TT      +151.7          +12.3           +134.3          +14.8
func   FF      +184.9          +4.3            +172.8          +8.7
shift  SS      +287.2          +16.9           +151.1          +20.8
shift  TT      +289.1          +12.3           +191.3          +14.8
shift  FF      +291.9          +4.3            +215.5          +8.7
=====  ======  ==============  ==============  ==============  ==============

Release 1.0's shift setup figure is the reset's maximum delay, and the
derivative's the reset's recovery. The other figures are in the README's
table of targets and in ``signoff.csv`` beside this file.

===================================  ====================  ====================
Figure                               Release 1.0, run 57   Derivative, run 58
===================================  ====================  ====================
Die                                  211.41 x 132.30 um,   241.92 x 151.47 um,
                                     27,969.5 um2          36,643.6 um2
Cells, synthesized and placed        68,453, 81,358        97,108, 117,997
Utilization after routing            63.3%                 64.0%
Clock arrival SS, TT, FF             263, 194, 156 ps      290, 218, 177 ps
Skew, port skew, clock slew          35.4, 19.5, 32.1 ps   35.5, 19.9, 29.7 ps
Power at TT, workload (estimate)     64.9 mW               82.2 mW
Static drop (estimate)               0.83%, 5.8 mV         1.42%, 9.9 mV
Read ports at SS, routed             +82.6 ps (3 ports)    +56.6 ps (6 ports)
Bench                                491.52 Msps, 80       491.52 Msps, 159
                                     periods, loop 216     periods, loop 442
                                     (460 worst)           (618 worst)
Coverage, mutants                    100%, 29/30, 18/20    100%, 29/30, 18/20
rtl check, random compare points     238 of 51,913         307 of 66,081
DRC windows read (all draws)         265 of 308, 12 draws  338 of 400, 12 draws
Views' timing against sign-off       0.00 ps, 16 figures   0.00 ps, 16 figures
Equivalence, hand-off netlist        proved                proved
===================================  ====================  ====================

Release 1.0's rtl check rested 1,854 compare points on random cycles in run
36, 238 in run 57 and 1,854 again in the release run on run 57's build, on
the same netlists. The count changes from run to run, and the equivalence
check proves the hand-off netlist in each build.

Closure of the derivative
-------------------------

====================================  ======================  ======================
Item                                  Before (run 47)         Release (run 56, 58)
====================================  ======================  ======================
Outline in the locked limits          not a goal              die_area_um2 <= 36,644,
                                                              36,643.6 met
Flow check on ``scan_en``             -12.27 ps, open row     met, row removed (flow
                                                              setup +2.81 ps)
Placed timing before the tree         -110.3 ps               -57.0 ps (open)
Setup at SS, sign-off                 +5.4 ps                 +7.7 ps
Hold at FF, sign-off                  +7.0 ps (SRAM pin)      +8.7 ps (scan shift)
Global-route overflow                 9 tracks                1 track
Loop at two iterations                618 worst, no bound     450 + g, holds to g =
                                      stated for a gap        190; gap_worst 453
Hand-off views                        layout tool's SPEF      sign-off's extraction,
                                                              within 0.01 ps
Equivalence, hand-off netlist         no answer               proved
DRC windows read                      278 of 400              338 of 400
====================================  ======================  ======================

The flow check on ``scan_en`` and the placed timing were taken at their
cause: the chains were stitched before the final placement and tied modules
of a column together, so the derivative now stitches them after it, and the
enable's buffers follow the clock gates that the tree moves (derivative
closure record). The placement still misses by 57.0 ps, 8% of the period,
on iteration 1's peak comparison, which the placer splits across the die.
Fences that held each iteration together took it within 5% but cost 37 to
42 ps after the tree, and were reverted. The hold ECO on the routed wires
and the buffers at the scan outputs are the derivative's own steps. Release
1.0's layout did not move.

What was checked, and what was not
----------------------------------

Checked in this release: both whole sign-off runs and their ``--release``
runs; each block's project checks (floorplan, lanes, scan, routed tracks,
clock, SLVT, cell count, flow, exceptions, the scan-shift simulation and the
four-state reset check, each with its demo where it has one); the views of
both blocks with their abstract, hand-off constraint and timing checks and
demos; the top-level read of each block's views at SS and FF, with its demo;
the register-file read paths and the worst ten endpoints with sign-off's
parasitics; the equivalence check of both hand-off netlists; twelve DRC
draws on each final layout; CI on a clean clone.

Not checked, or not met:

- The derivative's placement before the tree misses by 57.0 ps, against
  about 35 ps aimed at (above).
- 43 of release 1.0's 308 DRC windows and 62 of the derivative's 400 were
  never read by a draw (DRC windows record).
- The SRAMs have a typical-only Liberty view, so every figure that rests on
  their paths, their power or their current is an estimate.
- The top-level read times the boundary on estimated wires with an ideal
  clock at the neighbours. Its thinnest figure is 9.3 ps of hold at FF into
  registers right at the derivative's ``out_*`` pins.
- The scan-shift simulation uses a zero-delay model of the scan flip-flop.
- Three mutants survive in each block, each unobservable at the ports
  (README, Open and estimated).
