Power recovery on the derivative
================================

``buyo_cfr_i2_lp`` is a new layout of release 1.2's function on release
1.1's floorplan, pins included. Its logic takes 32.0 mW at TT on the
sustained workload (run 79, the release layout), against release 1.2's
45.2 mW (run 65) and the goal of 36.1 mW. Two changes carry it: clock gates for the control path's registers that
loaded every cycle while nothing read them, and scan chains stitched again
by clock leaf after the tree, which removes the cause of most hold cells.
The figures below are sign-off's power check, summed by
``scripts/power_census.py`` (the power analysis record has release 1.2's
tables and the choice of the changes).

By module and class
-------------------

Figures in mW at TT on the workload; "before" is run 65, "after" run 79
(``make i2lp-power-census`` in that run).

==========================  =======  =======
Part                        Before   After
==========================  =======  =======
Flip-flops                  25.64    14.61
Clock gates                 0.14     0.29
Clock-tree buffers          11.42    9.53
Hold cells                  1.06     0.62
Other buffers               2.10     2.12
Logic                       4.80     4.88
Logic power, all of it      45.16    32.04
SRAMs (Liberty and 3 mW)    37.07    37.07
Block                       82.23    69.12
==========================  =======  =======

==========================  =======  =======
Module (own cells)          Before   After
==========================  =======  =======
``u_builder``               3.94     0.31
``u_adapter``               4.36     0.98
``u_packet``                2.57     0.58
``u_store``                 3.49     2.07
``u_frame``                 0.52     0.52
``u_rf``                    1.79     1.77
iteration 1                 12.16    12.06
iteration 2                 9.81     9.67
top level (tree, hold)      13.57    11.15
==========================  =======  =======

The builder's flip-flops went from 1.86 to 0.08 uW each, the adapter's from
1.76 to 0.10, and the packet interface's and store's gated ones to 0.01.
Behind gates now stand 19,810 flip-flops, against 13,718; 613 are still
clocked every cycle with an enable (sets under eight bits and enables that
synthesis kept as multiplexers) and 1,392 without one (the register file's
read selects, the frame's threshold squares, the store's SRAM words and the
port registers). The iterations did not change: their 8,534 flip-flops sit
behind the frame gate, which opens for every sample.

The clock tree has 2,606 buffers against 1,467, and takes 9.53 against
11.42 mW (run 71, with the pins where its own placement put them: 2,190
buffers and 8.79 mW). The leaves above the adapter, builder, store and frame
fell from 3.70 to 1.68 mW, while the trunk, which now reaches 436 gates with
sinks against 174, grew from 222 to 781 buffers and from 1.94 to 2.12 mW.
The leaves of the register file and the iterations took 5.22 mW against
4.75.

Changes and their gains
-----------------------

===  ============================================  ======  =====  ======  =======  ===========================
Run  Change                                        Logic   Tree   Hold    Cells    Timing (sign-off, SS)
                                                   mW      mW     cells   placed
===  ============================================  ======  =====  ======  =======  ===========================
65   release 1.2 (start)                           45.16   11.42  15,132  118,053  setup +7.7, hold FF +8.9
66   enables in the RTL, gates of 8 to 32 bits     33.85   10.00  19,741  123,116  setup +21.2, hold FF +8.8
     from every enable (272 inferred, 446 in all)
67   66, and each chain stitched again by clock    (no     ..     7,152   ..       flow: scan_en -2.5 at the
     leaf after the tree                           power)                          gates' SE
68   67, four gates to a scan enable leaf          (fail)  ..     ..      ..       flow: scan_en -20.1;
                                                                                   netlist failed workload
69   68, scan enable branches in BUFx24            (no     ..     ..      ..       flow: -18.6, dropped
                                                   power)
70   68 with the chain fix, the flow's scan_en     32.12   8.79   8,519   111,803  setup -6.6 (func), hold
     budget 100 ps shorter                                                         FF +9.3
71   70 and a setup ECO on the routed wires        32.12   8.79   8,522   111,806  see below
76   71 from a fresh clone, whole sign-off         31.92   ..     ..      ..       setup +16.0, hold FF +10.7;
                                                                                   abstract not release 1.2's
79   76 with every pin placed and fixed where      32.04   9.53   6,162   109,590  setup +12.6, hold FF +10.0;
     release 1.1's floorplan has it                                                abstract release 1.2's
===  ============================================  ======  =====  ======  =======  ===========================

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
- Run 76, run 71's layout from a fresh clone, signed off, but its abstract
  differed from release 1.2's in 184 lines: the pin placer had put the pins
  near this netlist's own placement, along the same edges but at other
  places. Run 79 places and fixes every signal pin from the pin file of
  release 1.1's floorplan (``flow/buyo_cfr_i2_pins.txt``) before the pin
  placer runs, and its LEF equals release 1.2's byte for byte. Against run
  76's sign-off the new placement costs 0.12 mW of logic power and 3.4 ps of
  setup at SS. Against run 71's census (run 76's was not taken) its tree
  takes 0.74 mW more, with 416 more buffers, and its hold cells 0.29 mW
  less, with 2,360 fewer.

Placement
---------

Placed timing before the tree is not within 5% of the period. Run 79's
placed design misses by 201.2 ps, from iteration 1's allocator
(``position[3][0]``) into 128 of the register file's port-1 select
registers, and by 104.9 ps from iteration 1's lane 1 into its combiner (183
failing ends, -20.4 ns in all). The allocator's register stands at (88.8,
10.0) um, at the lower left corner of the register file's fence, and the
selects at about (133, 44) um; the path runs through seven gates of the
allocator's select logic and two of the port's, whose nets carry slews of
145 to 204 ps before any repair for timing (an SDFHx1 output with six
loads, OR3x1, INVx1 and AO221x1 cells). The allocator's 342 cells are spread
over x = 41 to 92 um and y = 10 to 91 um. Runs 70 and 71, with their own
pins, missed by 210.5 ps on iteration 1's peak comparison, and the
derivative missed by 57.0 ps on the same comparison. The repair after the
tree and after global routing closes every end, but the cause in placement
was not removed.

Cells and area
--------------

==========================  ==========  ==========  ==========
Class of added cell         Release     Run 71      Run 79
                            1.2
==========================  ==========  ==========  ==========
hold                        15,132      8,522       6,162
setup repair                4,888       4,986       5,209
clock tree                  1,467       2,190       2,606
scan enable tree            1,219       1,325       1,325
ports                       216         216         216
fanout and slew             48          81          47
other                       29          301         29
functional ECO              46          0           0
all                         23,045      17,621      15,594
==========================  ==========  ==========  ==========

Synthesis gave 96,581 cells (release 1.1: 97,118 with the instantiated
macros and gates). Run 79's layout holds 109,590 (fill, taps and decap
aside), 93,996 of them from the netlist. The hold class fell at its cause,
the chains' links across clock leaves; the tree grew with the 436 gates that
have sinks, each the root of its own branch. "Other" counts the cells whose
names the census does not place in a class; in run 71 it held copies of
clock-gate cells that the tree made, in run 79 and release 1.2 29 cells
named after detector flip-flops. Sign-off counts 109,580 placed cells in
run 79 (its own rule for what a cell is), against 118,043 for release 1.2.
