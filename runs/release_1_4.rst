Release 1.4 record: the SRAM's setup and hold checks at 55 ps
=============================================================

The SRAM's Liberty view (fakeram7_256x32) is typical only, and the
constraints derate it by 10% either way. Up to release 1.3 they derated only
its delays (``-cell_delay``); its setup and hold checks, a flat 50 ps at
every pin and corner, took no margin, and sign-off's rule for typical-only
views reads the delay derate alone. On release 1.0's layout (run 36) the
worst hold at FF, +4.3 ps, ends at a pulse SRAM's write-data pin, so the
margin was missed there by about 0.7 ps.

Release 1.4 derates the checks by 1.10 on both sides (``-cell_check``, early
and late) in all four constraint files (the flow's, the low-power flow's,
``func`` and ``shift``), so every SRAM input pin needs 55 ps of setup and of
hold at every corner, and lays out every level again under them. The RTL,
the floorplans and the limits do not change; the synthesized netlists of
releases 1.0 and 1.1 keep their sums, and ECO 1's reference netlist takes a
new one (below). The layouts and checks are those of commit c490d0e; the
commits after it change records, pictures and documents.

What the layouts needed
-----------------------

The constraint change alone (run 81, every level laid out at be93eca) left
two faults:

- Release 1.0's routes took the pulse SRAMs' address and write-data pins to
  -4.8 ps of hold at FF in the flow's extraction (``u_store.sram_tap[3]`` to
  ``g_carrier[5]``'s ``addr_in[3]``, over one inverter and 28 ps of wire),
  under the margin that hold repair after global routing had met on
  estimated wires. The derivative's flow has had a hold ECO on the routed
  wires since run 53; release 1.0's flow now has it too
  (``flow/outline.mk``, ``ROUTED_HOLD_ECO``). In run 82 it read -4.86 ps
  before, changed 1,801 cells and read +9.92 ps after.
- The new constraints changed the timing-driven placement, and the pin
  placer, which places pins near their loads, moved 168 of release 1.0's
  235 pins and some of the derivative's (``pin-file-check`` failed). Every
  placed level now places and fixes its signal pins from the pin file of its
  released layout before the pin placer runs (``flow/kept_pins.tcl``, the
  low-power layout's hook of release 1.3 made general): release 1.0's,
  written from its placed layout at f352c82, whose final DEF is run 36's
  (5c67ff79...), as ``flow/buyo_cfr_pins.txt``, and release 1.1's
  ``flow/buyo_cfr_i2_pins.txt``.

With the pins kept (run 83, b83e11a), release 1.0's clock check failed: three
pulse SRAM gates hung under a branch of three buffers that serve no register
(sram_clocks.rst, Branches of their own). After the tree the flow now takes
out the topmost buffer of such a branch (``flow/sram_branches.tcl``); on
release 1.0 it took out one buffer, on the other levels none.

ECO 1's sign-off on the new derivative (run 85) failed one electrical
item: the slew at ``eco1_c0_q_bit0/B``, 320.5 ps against 320 ps at SS. The
ECO had put each ``y`` register's OR beside the register's D pin; on the new
layout the minimum detect of iteration 1's Q rail lies 185 um away, and that
net crossed the die with one driver. The ECO now places each OR at the
centroid of the minimum detect's target, the old D net's driver and the D pin
(``eco/eco1_layout.tcl``, c490d0e), which splits the distance. On run 85's
database a check of slack and electrical alone then passed, with setup at SS
+1.8 ps on iteration 1's ``total[1][33]`` to ``y_q[0]/D`` through that OR
(its site 69 um from its target, the nearest free one). The plan is still 46
cells in the sites of 69 fill cells, 145 nets routed again and no cell of
the start moved.

Runs
----

Runs 84 to 86 ran in a clone of e65d650 whose build folder was seeded with
run 83's synthesis and flow folders; make found the stamps changed and ran
every layout stage again from the floorplan. Run 87 (ECO 1's sign-off at
c490d0e) and a CI run of c490d0e were cut off when the machine was replaced,
with no verdict. Runs 88 to 90 ran on the new machine, in one fresh clone of
c490d0e with an empty build folder. In both groups the whole sign-off runs
took turns through ``SIGNOFF="flock ... signoff"``, since two at once do not
fit in the machine's 47 GB.

===== ================================== ========= ==============================================
Run   Command (commit)                   Time (s)  Result
===== ================================== ========= ==============================================
81    ``make final``, ``i2-final``,      --        all four levels laid out; release 1.0's SRAM
      ``i2-eco1``, ``i2lp-final``                  pins -4.8 ps of hold at FF; pins moved on
      (be93eca)                                    release 1.0 and the derivative
82    ``make final`` (205e550)           157       release 1.0 with the routed hold ECO: +9.92 ps
                                                   after it; pins still moved
83    all four layouts, then ``make      --        pins kept on every placed level; stopped at
      signoff`` (b83e11a)                          ``check-clock`` (SRAM branch)
84    ``make signoff`` (e65d650)         4,477     exit 0; SIGNOFF PASS ``buyo_cfr`` (28); views,
                                                   hand-off, views timing, top read, read paths,
                                                   worst paths with their demos and equivalence
                                                   passed
85    ``make i2-signoff`` (e65d650)      9,301     exit 2; SIGNOFF PASS ``buyo_cfr_i2`` (28) and
                                                   every hand-off check after it; then ECO 1's
                                                   SIGNOFF FAIL, electrical: slew 320.5 ps at
                                                   ``eco1_c0_q_bit0/B`` at SS
86    ``make i2lp-signoff`` (e65d650)    7,425     exit 0; SIGNOFF PASS ``buyo_cfr_i2_lp`` (28);
                                                   lp-abstract equal; views, hand-off, views
                                                   timing, top read, gate paths, read paths,
                                                   worst paths with their demos and both
                                                   equivalence checks passed
87    ``make BLOCK=buyo_cfr_i2_eco1      --        cut off by the machine's replacement; no
      signoff`` (c490d0e)                          verdict
88    ``make signoff`` (c490d0e)         8,768     exit 0; SIGNOFF PASS ``buyo_cfr`` (28), final DEF
                                                   and figures as run 84; every hand-off check
                                                   passed; much of the time went in waiting
                                                   for the sign-off lock
89    ``make i2-signoff`` (c490d0e)      18,245    exit 0; SIGNOFF PASS ``buyo_cfr_i2`` (28),
                                                   final DEF and figures as run 85, and every
                                                   hand-off check; then ECO 1: SIGNOFF PASS
                                                   ``buyo_cfr_i2_eco1`` (29), eco-abstract
                                                   equal, eco-paths, views, top read and
                                                   equivalence passed
90    ``make i2lp-signoff`` (c490d0e)    --        final DEF as run 86, then stopped by hand
                                                   while it waited for the sign-off lock, to
                                                   leave the machine to ECO 1's sign-off
CI    ``.ci/run`` on a clean clone of    2,346     exit 2 at ``frozen-netlist``: ECO 1's
      1eb76f6                                      reference netlist had a new sum (below); the
                                                   release and low-power steps passed
CI    ``.ci/run`` on a clean clone of    1,938     exit 0, empty HOME, beside runs 85 and 86;
      7fd6b94                                      final DEFs as runs 84 to 86
CI    ``.ci/run`` on a clean clone of    4,373     exit 0, empty HOME, beside runs 88 and 89;
      c490d0e                                      final DEFs as runs 88 to 90
===== ================================== ========= ==============================================

Final DEFs (sha256): release 1.0 f7ce17ade2ab5095... (runs 84 and 88), the
derivative e91e8af9dbbdbda9... (runs 85 and 89), ECO 1 62cc37d06aba25a9... (run 89;
run 85's, 5221b02b8ae5b860..., failed sign-off), the low-power layout
fb259248deb4e8dc... (runs 86 and 90).

Abstracts
---------

- The derivative's, ECO 1's and the low-power layout's LEFs are release
  1.1's byte for byte (sha256 72d2ac2954a102fb...), so a top that integrates
  ``buyo_cfr_i2`` keeps its floorplan.
- Release 1.0's LEF keeps every pin, the outline and the routing
  obstructions, and gains two obstruction layers over the whole block,
  ``RVTN`` and ``RVTP`` (four lines): the routed hold ECO inserts
  ``HB1xp67_ASAP7_75t_R`` hold cells (1,765 in runs 84 and 88), whose Vt layers the
  abstract covers. The derivative's abstract has carried the same two layers
  since release 1.1, from the same ECO. The routed hold ECO's stage does not
  apply the flow's dont-use list, which bars RVT and the xp cells; this has
  been so since run 53 and is left as it is (below).

ECO 1's reference netlist
-------------------------

ECO 1 is checked against a synthesis of its patched RTL, which reads the
flow's constraints. Synthesized at f352c82 with and without the new SRAM
lines, that netlist changes from af656e26... to 66cda7e1... (98,223 cells
either way), so the frozen sum takes the new value. Release 1.0's and 1.1's
netlists are unchanged (f0a3a1b7..., e8837444...). The ECO's layout script
does not read that netlist: it places the same 46 cells in the sites of 69
fill cells and routes the same 145 nets again.

Figures
-------

Sign-off of runs 88, 89 and 86; runs 84 and 85 gave release 1.0's and the
derivative's figures to the last digit reported. Setup is the functional
mode's unless marked; hold is the worst over both modes. The SRAM pins' figures are the worst path
into any SRAM input pin, from ``make worst-paths`` with sign-off's
parasitics, whose report shows the 55 ps requirement at that pin.

=================================== ============== ============== ============== ==============
Figure                              Release 1.0    Derivative     ECO 1 (run 89) Low-power (run
                                    (run 88)       (run 89)                      86)
=================================== ============== ============== ============== ==============
Setup SS / TT / FF, ps              +8.8 / +136.6  +5.9 / +123.9  +1.8 / +123.2  +19.9 / +148.1
                                    / +175.1       / +164.1       / +163.7       / +182.1
Setup SS, shift, ps                 +279.4         +172.3         +170.3         +102.6
Hold SS / TT / FF, ps               +21.2 / +14.9  +19.2 / +14.8  +19.2 / +14.8  +28.0 / +16.8
                                    / +8.8         / +8.8         / +8.8         / +10.4
SRAM pins: hold at FF, ps           +13.7          +8.8           +8.8           +15.4
SRAM pins: setup at SS, ps          +213.9         +236.9         +236.9         +246.3
Power at TT, workload, mW           65.55          83.11          83.13          68.79 (logic
                                                                                 31.72)
Static drop, worst rail             0.98 %         1.74 %         1.74 %         1.48 %
Cells synthesized / placed          68,453 /       97,108 /       98,223 /       96,571 /
                                    83,234         118,412        118,458        108,849
Cell area, um2                      13,610.2       18,764.1       18,768.8       18,014.8
Clock skew / slew / port registers  31.1 / 29.0 /  31.4 / 29.4 /  31.4 / 29.4 /  42.3 / 30.5 /
to mean, ps                         19.1           18.9           18.9           25.0
DRC, router                         0, 0           0, 0           0, 0           0, 0
=================================== ============== ============== ============== ==============

Before, from the last release runs of the same levels: release 1.0 setup
+9.8 ps and hold at FF +4.3 ps (run 57); the derivative +7.7 ps and +8.7 ps
(run 58); ECO 1 +7.7 ps and +8.9 ps (run 65); the low-power layout +12.6 ps
and +10.0 ps, logic power 32.04 mW (run 79). Those hold figures were read
with a 50 ps requirement at the SRAM pins.

Checked after sign-off
----------------------

After each whole sign-off, ``make signoff`` (and its ``i2-`` and ``i2lp-``
forms) writes the views from sign-off's extraction and runs the hand-off
checks. In runs 88, 89 and 86:

- The abstract and hand-off constraint checks passed, and their demos failed
  as they must.
- The views' timing sessions read sign-off's 8 figures (setup and hold, SS
  and FF, both modes) within 1 ps on every level, and the demo on the layout
  tool's own parasitics failed.
- The top-level read met every port group at SS and FF in both modes on every
  level; the demo with a slow ``out_valid`` failed. Thinnest figure, hold at
  FF across the boundary: release 1.0 4.0 ps at ``scan_out``, the derivative
  6.1 ps and ECO 1 6.0 ps at ``out_*``, the low-power layout 11.4 ps at the
  ``pkt_*`` outputs.
- ECO 1's abstract equals the derivative's (``eco-abstract``, 72d2ac29...),
  and the low-power layout's equals release 1.2's (``lp-abstract``).
- Register-file read paths at SS with sign-off's parasitics (read data /
  read address): release 1.0 +49.6 / +60.3 ps, the derivative and ECO 1
  +61.1 / +67.9 ps, the low-power layout +60.3 / +70.7 ps.
- The equivalence check of each hand-off netlist (and of the low-power
  layout's routed netlist) ended EQUIVALENT, exit 0.

The worst-path report ends with the worst path into any SRAM input pin and
fails unless that pin's requirement reads 55 ps; ``worst-paths-demo``, on
the constraints without the check derates, fails on the 50 ps requirement.
Release 1.0's hold report at FF in run 88 (``build/flow/worst_hold_FF.txt``),
in part::

    SRAM input pins (378 on 9 SRAMs): worst hold slack 13.7 ps at u_store.g_carrier[5].u_sram.u_macro/wd_in[17]
    hold requirement at that pin: 55.00 ps (expected 55 ps)
    Startpoint: u_store.sram_wdata[17]$_DFF_P_
    Endpoint: u_store.g_carrier[5].u_sram.u_macro
     162.03  162.03   clock network delay (propagated)
      41.54  203.57 ^ u_store.sram_wdata[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      13.33  216.90 v u_store._2267_/Y (INVx5_ASAP7_75t_L)
      42.30  259.20 v u_store.g_carrier[5].u_sram.u_macro/wd_in[17] (fakeram7_256x32)
     188.48  188.48   clock network delay (propagated)
       8.00  196.48   clock uncertainty
      -5.94  190.53   clock reconvergence pessimism
      55.00  245.53   library hold time
              13.67   slack (MET)

The derivative's and ECO 1's (run 89) read ``SRAM input pins (420 on 10
SRAMs): worst hold slack 8.8 ps at u_store.g_carrier[7].u_sram.u_macro/wd_in[20]``
and ``hold requirement at that pin: 55.00 ps``; setup at SS reads 55.00 ps at
every level too. Release 1.0 has one iteration, so one delay-line SRAM
fewer.

Not run, or open
----------------

- No ``signoff run ... --release`` was run on these layouts; the release
  runs of releases 1.1 to 1.3 compared the record of their own layouts.
- ``runs/signoff.csv`` holds the rows that runs 88 and 89 recorded for
  ``buyo_cfr``, ``buyo_cfr_i2`` and ``buyo_cfr_i2_eco1``. The low-power row is
  still run 79's: run 86's record stayed on the machine that was replaced, and
  run 90 was stopped before its sign-off.
- ECO 1's setup at SS is +1.8 ps, on iteration 1's ``y_q[0]`` through the
  ECO's own OR, whose site is 69 um from its target (eco1.rst, Release 1.4).
  It is met, with the least margin of the four levels.
- CI took 4,373 s beside two sign-off runs, over the 30 minutes aimed at and
  within the 180 allowed.
- The routed hold ECO (``flow/eco_hold.tcl``) runs without the flow's
  dont-use list, so it inserts ``HB1xp67_ASAP7_75t_R``, an RVT xp cell that
  the list bars, on every level (1,765 on release 1.0, 2,357 on the
  derivative and ECO 1, 1,012 on the low-power layout); sign-off does not
  judge the list. The derivative's layouts also hold four RVT ``BUFx2``
  cells and the low-power layout one, with two ``HB2xp67``; the stage that
  placed them was not traced.
- Release 1.0's top-level read: its thinnest figure is hold at FF at
  ``scan_out``, 4.0 ps (run 57: 9.4 ps).
- The items of release 1.3's record stand: placed timing before the tree on
  the low-power layout, mutants 3, 99, 102 and 109, the random cycles of the
  rtl check, the SRAM power estimate and the shorter ``scan_en`` budget of
  the low-power flow.
