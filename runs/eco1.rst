Functional ECO 1 on the derivative
==================================

ECO 1 gives ``buyo_cfr_i2`` a symmetric output range: a combiner result that
rounds to -32768 leaves as -32767 and counts as saturated, in both
iterations, and ``ID`` reads revision 1 in bits [7:4]. The change is a
patch to a copy of the sources (``eco/eco1_*.patch``) and a script on the
derivative's routed database (``eco/eco1_layout.tcl``), which the frozen
flow rebuilds byte for byte first. The specification's section Functional
ECO 1 says how the logic is built. This record covers the layout runs.

Runs 61 to 63 were made on the database of run 60 (the same final DEF as
run 56, sha256 e4b006a5...). Each took about a minute for the script and
half a minute for the GDS merge.

The change
----------

The final plan (run 63, ``make BLOCK=buyo_cfr_i2_eco1 eco-plan``) adds 46
cells. The full list with sites, the 69 fill cells removed and the 145 nets
routed again is in ``runs/eco1_plan.txt``, a copy of the plan that the script
writes. The cells by kind:

=======================  =====  ==========================================
Cells                    Count  Function
=======================  =====  ==========================================
AND4x1, AND3x1           16     bits 14 to 0 of a rounded result are zero
AND4x1                   4      join of the four above
OR3x1                    8      bits 20 to 15 are not all ones
NOR3x1, NOR2x2           8      result is -32768 or less (``min``)
OR2x2                    4      ``y[0]`` gets ``min``
INVx1, AO221x1           4      ``y_sat`` gets ``min`` of I or Q out of reset
INVx1, AO21x1            2      ``store_word[4]`` gets ``select_id`` (``ID``)
=======================  =====  ==========================================

Each cell lies within 0.7 to 12.9 um of the centre of its inputs. The cells
of iteration 1's detects sit beside its ``total`` registers at x = 31 to
48 um, its two OR2 beside ``y_i[0]`` and ``y_q[0]`` at x = 194 um, and
iteration 2's cells within x = 204 to 225 um. The fill cells removed were 33
DECAPx2, 10 DECAPx4, 3 FILLER and 23 FILLERxp5 cells, which the new cells
cover exactly. Of the 145 nets, 99 existed and get new pins (88 register
outputs of ``total``, the four ``y[0]`` inputs, the two flag inputs, two
reset nets and three nets of the ``ID`` path) and 46 are new.

Route
-----

The router's own session compares every net's wires before and after the
route (``routed.txt`` beside the plan): 145 nets changed, all of them in the
plan, and no cell of the start moved. Sign-off's frozen check gives the same
figures (below). The route left no violation, and a check with every net
routed found none.

What failed on the way
----------------------

Run 61 read the result bits at the ``y`` registers' inputs: three NOR4 and
a NOR3 on bits 14 to 0 and an AND5 with bit 15, for each of I and Q in each
combiner, 30 cells in all. Three faults came up.

- With every other net under ``dont_touch``, the router still moved four
  nets beside the new wires (small detours of 0.3 to 0.5 um on M2 to M5),
  and with those four routed first and giving way last it moved three
  others. Holding every other net as special wiring while the router runs
  left them all as they were, with no violation.
- Sign-off's frozen check could not read the netlist, because each new cell
  had the name of its output net (``eco1_c0_flag``). The nets now end in
  ``_out``.
- Setup at SS failed by 85.9 ps into iteration 1's ``y_sat`` and by 79.6 ps
  into its ``y_i[0]``. The NOR4 on bits 8 to 11 hung on a hold delay cell
  (HB1xp67) beside a ``y_i`` register, which then drove 26.9 fF of wire to
  the NOR4 and took 275 ps.

Run 62 read the bits ahead of the buffers and delay cells, at the result
logic's own outputs, with stronger gates (NOR4xp75, AND5x2). Iteration 1's
result bits are spread over 140 um of the die, because its ``y`` registers lie
near their loads in iteration 2, so the wires only grew: -165.0 ps into
``y_sat``, -146.2 ps into ``y_i[0]``.

Run 63 reads the ``total`` registers, which hold the unclipped rounded
result and sit together (iteration 1's within 8 x 24 um). The detect then
starts at the registers' clock-to-output instead of at the end of the
result logic. One cell of that plan lay in the rows under the register
file's fence, which the floorplan keeps free for the placer, so the site
search now also keeps out of placement blockages and fences; the final plan
is run 63's with that cell elsewhere.

Sign-off's frozen check at first failed on its exception: ``except =
["FILLER_*"]`` matched no change, because the check does not count fill
cells as removed. The configuration has no exception now, and a goal holds
the removed cells at 0.

Slack before and after
----------------------

Setup at SS and hold at SS and FF at the register inputs that the ECO
changes, in the functional mode with each build's own sign-off parasitics
(``make BLOCK=buyo_cfr_i2_eco1 eco-paths``). Before is the derivative (run
60), after is run 63. The ``y`` rows give the worst of the 16 bits, all of
which are fed by the ``total`` registers that the detect now loads.

================================  ========  ========  ========  ========  ========  ========
Endpoint                          Setup SS  Setup SS  Hold SS   Hold SS   Hold FF   Hold FF
                                  before    after     before    after     before    after
================================  ========  ========  ========  ========  ========  ========
iteration 1 ``y_i[0]``              +189.9    +152.2    +169.0    +201.0     +91.1    +112.5
iteration 1 ``y_q[0]``              +221.4    +185.9    +160.8    +197.3     +76.0     +93.6
iteration 1 ``y_sat``               +237.8    +209.9    +131.6    +163.2     +59.4     +74.9
iteration 1 ``y_i``, worst bit      +171.2    +152.2     +60.9     +74.8     +21.0     +27.9
iteration 1 ``y_q``, worst bit      +161.2    +150.6     +61.0     +79.2     +21.0     +29.6
iteration 2 ``y_i[0]``              +217.0    +180.9     +73.8    +103.6     +31.5     +47.8
iteration 2 ``y_q[0]``              +323.0    +284.1     +54.8     +86.7     +22.8     +38.6
iteration 2 ``y_sat``               +285.7    +193.1    +130.0    +101.3     +65.1     +47.0
iteration 2 ``y_i``, worst bit      +213.2    +180.9     +42.6     +49.5     +19.2     +22.6
iteration 2 ``y_q``, worst bit      +300.8    +284.1     +47.9     +54.0     +19.0     +22.0
``store_word[4]`` (``ID``)          +113.8     +88.4    +132.0    +117.9     +61.3     +47.1
================================  ========  ========  ========  ========  ========  ========

Every changed end keeps at least 88.4 ps of setup at SS and 22.0 ps of hold
at FF, with no exception. Setup fell by 11 to 93 ps where the detect joins a
path or loads the ``total`` registers. Hold rose at most ends, but not at
all: iteration 2's ``y_sat`` fell from +65.1 to +47.0 ps at FF, and
``store_word[4]`` from +61.3 to +47.1 ps, because the new paths from the
``total``, ``select_id`` and ``status_write`` registers are shorter than the
old ones into those inputs. The whole block's worst figures moved by 0.2 ps at most
(setup +7.7 ps at SS, hold +8.9 ps at FF against +8.7 ps, both on paths that
the ECO does not touch).

In runs 61 and 62 the same endpoints read, at SS:

==========================  ========  ========
Endpoint, setup at SS       Run 61    Run 62
==========================  ========  ========
iteration 1 ``y_sat``       -85.9     -165.0
iteration 1 ``y_i[0]``      -79.6     -146.2
iteration 1 ``y_q[0]``      +85.5     -129.7
==========================  ========  ========

Release 1.4 (runs 85 and 89)
----------------------------

Release 1.4 lays the derivative out again under the SRAM's check derates
(release_1_4.rst), and ECO 1 runs on that database (final DEF e91e8af9...).
The plan keeps its 46 cells, 69 fill cells removed (33 DECAPx2, 10 DECAPx4,
3 FILLER, 23 FILLERxp5) and 145 nets routed again, with no cell of the start
moved; ``runs/eco1_plan.txt`` and ``runs/eco1_routed.txt`` are now run 89's
copies of the script's reports.

In run 85 the ECO put each ``y[0]`` OR beside its register's D pin, as
before, and sign-off failed one electrical item: the slew at
``eco1_c0_q_bit0/B`` read 320.5 ps against 320 ps at SS, since the minimum
detect of iteration 1's Q rail drove 185 um of wire to it alone. The script
now aims each OR at the centroid of the minimum detect's target, the old D
net's driver and the D pin (c490d0e). In run 89 iteration 1's two ORs stand
45.0 and 69.1 um from their targets, in the nearest free sites; every other
cell lies within 0.9 to 15.1 um of its target. Its final DEF, 62cc37d0...,
is the same in CI on a clean clone of c490d0e, and sign-off passes (29
checks).

Slack at the changed ends, from ``eco-paths`` in run 89 (before is run 89's
derivative, after is ECO 1; iteration 1 is ``g_iter[0]``):

================================  ========  ========  ========  ========  ========  ========
Endpoint                          Setup SS  Setup SS  Hold SS   Hold SS   Hold FF   Hold FF
                                  before    after     before    after     before    after
================================  ========  ========  ========  ========  ========  ========
iteration 1 ``y_i[0]``              +232.0     +59.1    +112.1    +214.5     +67.2    +123.9
iteration 1 ``y_q[0]``              +166.2      +1.8    +160.2    +259.7     +83.0    +144.8
iteration 1 ``y_sat``               +277.3    +230.4    +151.7    +110.6     +83.5     +46.8
iteration 1 ``y_i``, worst bit      +164.5     +59.1     +57.0     +67.9     +24.3     +29.3
iteration 1 ``y_q``, worst bit      +153.1      +1.8     +67.3     +77.2     +36.1     +38.9
iteration 2 ``y_i[0]``              +241.5    +203.2     +57.7     +92.2     +22.3     +39.4
iteration 2 ``y_q[0]``              +304.0    +252.5     +60.6     +95.7     +23.0     +40.7
iteration 2 ``y_sat``               +278.5    +242.2    +147.6    +130.6     +71.5     +59.6
iteration 2 ``y_i``, worst bit      +232.9    +203.2     +51.1     +56.9     +19.5     +22.3
iteration 2 ``y_q``, worst bit      +281.4    +252.5     +51.7     +60.1     +19.8     +23.5
``store_word[4]`` (``ID``)          +168.2     +60.7    +143.6    +132.0     +75.8     +58.8
================================  ========  ========  ========  ========  ========  ========

Iteration 1's ``y_q[0]`` is the block's worst setup path at SS, +1.8 ps
(``total[1][33]`` through the minimum detect and the OR), and ``y_i[0]`` has
+59.1 ps: the two ORs had no free site nearer their targets, and their wires
from the detects near x = 40 to 47 um reach sites at x = 117 to 122 um,
above the register file, and on to the registers at x = 194 um. The margin
is met but thin, and a layout with free sites kept near the ``y`` registers
was not tried.

Left open
---------

- The router reports two places where a new wire keeps less than the clock
  tree's non-default spacing beside a clock wire, which is held as it is
  (DRT-9933, "not kept at 2 places"). The technology's own spacing holds
  there, and sign-off's routing and DRC checks pass, but the clock wire's
  extra spacing is not kept. One of them is ``eco1_c0_q_min_out`` beside
  the lanes' gated clock trunk, whose added coupling moved the hand-off
  constraints' clock reference by up to 1.0 ps (integration notes).
- The ECO's new logic is proved by the equivalence checks and exercised by
  the bench on the patched RTL. The mutant draw of sign-off reached none of
  the new lines, so the mutant demo of the flag and of the clip stands in
  for it.
