Power recovery on the derivative
================================

``buyo_cfr_i2_lp`` is a new layout of release 1.2's function on release
1.1's floorplan. Its logic takes 32.1 mW at TT on the sustained workload
(run 71), against release 1.2's 45.2 mW (run 65) and the goal of 36.1 mW.
Two changes carry it: clock gates for the control path's registers that
loaded every cycle while nothing read them, and scan chains stitched again
by clock leaf after the tree, which removes the cause of most hold cells.
The figures below are sign-off's power check, summed by
``scripts/power_census.py`` (the power analysis record has release 1.2's
tables and the choice of the changes).

By module and class
-------------------

Figures in mW at TT on the workload; "before" is run 65, "after" run 71.

==========================  =======  =======
Part                        Before   After
==========================  =======  =======
Flip-flops                  25.64    14.93
Clock gates                 0.14     0.28
Clock-tree buffers          11.42    8.79
Hold cells                  1.06     0.91
Other buffers               2.10     2.18
Logic                       4.80     5.02
Logic power, all of it      45.16    32.12
SRAMs (Liberty and 3 mW)    37.07    37.07
Block                       82.23    69.19
==========================  =======  =======

==========================  =======  =======
Module (own cells)          Before   After
==========================  =======  =======
``u_builder``               3.94     0.34
``u_adapter``               4.36     1.00
``u_packet``                2.57     0.58
``u_store``                 3.49     2.08
``u_frame``                 0.52     0.53
``u_rf``                    1.79     1.83
iteration 1                 12.16    12.27
iteration 2                 9.81     9.87
top level (tree, hold)      13.57    10.69
==========================  =======  =======

The builder's flip-flops went from 1.86 to 0.08 uW each, the adapter's from
1.76 to 0.10, and the packet interface's and store's gated ones to 0.01.
Behind gates now stand 19,810 flip-flops, against 13,718; 613 are still
clocked every cycle with an enable (sets under eight bits and enables that
synthesis kept as multiplexers) and 1,392 without one (the register file's
read selects, the frame's threshold squares, the store's SRAM words and the
port registers). The iterations did not change: their 8,534 flip-flops sit
behind the frame gate, which opens for every sample.

The clock tree has 2,190 buffers against 1,467, and takes 8.79 against
11.42 mW. The leaves above the adapter, builder, store and frame fell from
3.70 to 1.62 mW, while the trunk, which now reaches 446 gates against 174,
grew from 222 to 695 buffers at about the same power (1.94 and 1.93 mW).

Changes and their gains
-----------------------

====  ============================================  =====  =====  =======  ======  =========================
Run   Change                                        Logic  Tree   Hold     Cells   Timing (sign-off, SS)
                                                    mW     mW     cells    placed
====  ============================================  =====  =====  =======  ======  =========================
65    release 1.2 (start)                           45.16  11.42  15,132   118,053 setup +7.7, hold FF +8.9
66    enables in the RTL, gates of 8 to 32 bits     33.85  10.00  19,741   123,116 setup +21.2, hold FF +8.8
      from every enable (272 inferred, 446 in all)
67    66, and each chain stitched again by clock    (no    ..     7,152    ..      flow: scan_en -2.5 at the
      leaf after the tree                           power)                         gates' SE
68    67, four gates to a scan enable leaf          (fail) ..     ..       ..      flow: scan_en -20.1;
                                                                                   netlist failed workload
69    68, scan enable branches in BUFx24            (no    ..     ..       ..      flow: -18.6, dropped
                                                    power)
70    68 with the chain fix, the flow's scan_en     32.12  8.79   8,519    111,803 setup -6.6 (func), hold
      budget 100 ps shorter                                                        FF +9.3
71    70 and a setup ECO on the routed wires        32.12  8.79   8,522    111,806 see below
====  ============================================  =====  =====  =======  ======  =========================

Run 66 took 11.3 mW off the logic, nearly all in the flip-flops of the
builder (3.6 mW), adapter (3.4 mW), packet interface (2.0 mW) and store
(1.4 mW). Its hold cells rose to 19,741, because each gate's registers hang
on their own leaves, so more chain neighbours lie on different leaves.

Run 67 reorders each chain after the tree (``flow/lp_post_cts.tcl``): the
chain keeps its flip-flops and ports, and its flip-flops are grouped by
clock leaf in the order in which it first reaches each leaf. Links across
leaves fell from 15,659 to 2,632, and hold cells from 19,741 to 7,152. The
layout then lost 1,021 um2 (design area 22,850 to 21,829 um2), and, in run
70, 0.42 mW of hold power.

What failed on the way:

- Run 67 missed the flow's own budget of ``scan_en`` at the clock gates' SE
  pins by 2.5 ps. Those pins are checked against the early clock at the
  gate, and the 446 gates need a deeper tree. Sign-off holds ``scan_en`` at 0
  in the functional mode and times it at the 10 ns shift clock, so this is
  the flow's budget only; a slew of 95 ps at the far leaves raised the
  gate's setup from 46 to 60 ps.
- Run 68 gave each scan enable leaf four gates instead of eight, which
  fixed the slew, but the long wires of the branch above took 98 ps and the
  miss grew to 20.1 ps. Sign-off's power check then failed the workload on
  the netlist (output sample 290, I 0x0f60 for 0x0f61): the chain reorder
  had moved a buffer that placement put on the last flip-flop's output for
  its functional loads as well as the scan output. The reorder now moves the
  scan output's buffer alone, and run 70's netlist passes the workload and
  the equivalence check of its routed netlist.
- Run 69 drove the branches with BUFx24 and missed by 18.6 ps after routing
  and 47.4 ps at global route, so it was dropped.
- Run 70 took 100 ps off the flow's ``scan_en`` budget (290 to 190 ps,
  ``constraints/flow_lp.sdc``); the gates' SE pins then met. Its detailed
  routes left iteration 1's detector and combiner 9.9 ps short in the flow
  and 6.6 ps short in sign-off.
- Run 71 repairs setup on the routed wires, ahead of the hold ECO
  (``flow/lp_post_detail_route.tcl``): -9.91 ps to +3.28 ps with 154 cells
  new or resized and 487 nets routed again, +3.25 ps after the hold ECO. A
  first try at a margin of 0 ended at -0.40 ps in the flow's final report.

Placement
---------

Placed timing before the tree is not within 5% of the period. The placed
design of runs 70 and 71 misses by 210.5 ps at one end, iteration 1's peak
comparison (``magnitude[0][2]`` to ``peak_stage[0]``), and by 27.4 ps and less
at the others (45 failing ends, -960 ps in all). The comparison's last
gates and the nine-stage ``peak_stage`` register lie 125 to 165 um east of
the rest of that detector, beside iteration 2's ``peak_stage``, with which
they share a buffer on their reset term (``rebuffer4809``, 14 loads). The
derivative missed by 57.0 ps on the same comparison. The repair after the
tree and after global routing closes it, but the cause in placement was not
removed.

Cells and area
--------------

==========================  ==========  ==========
Class of added cell         Release     Run 71
                            1.2         
==========================  ==========  ==========
hold                        15,132      8,522
setup repair                4,888       4,986
clock tree                  1,467       2,190
scan enable tree            1,219       1,325
ports                       216         216
fanout and slew             48          81
copies of clock gates       29          301
functional ECO              46          0
all                         23,045      17,621
==========================  ==========  ==========

Synthesis gave 96,581 cells (release 1.1: 97,118 with the instantiated
macros and gates). The layout holds 111,806 (fill, taps and decap aside).
