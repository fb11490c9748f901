Power analysis of release 1.2
=============================

Release 1.2's block (``buyo_cfr_i2`` with ECO 1, run 65) takes 82.2 mW at TT
on the sustained workload. The ten SRAMs are 37.1 mW of it (7.1 mW of Liberty
power and the 3 mW each that the requirements add), and the logic is
45.2 mW. Sign-off's power check lists every instance of the final netlist;
``scripts/power_census.py`` sums that list by module and cell class, walks
each flip-flop's clock pin back through the tree to a clock gate or the
clock port, and compares the placed cells with the synthesized netlist. The
tables below are its output on run 65's sign-off (``make power-census`` reads
the same files after a whole sign-off run).

By module and class
-------------------

Figures in mW. Cells that layout adds carry no module name, so the clock
tree, hold cells and most repair buffers sit on the top-level row.

==========================  =========  ====  ===========  ====  ========  =====  =====  =====
Module                      Flip-flop  Gate  Clock tree   Hold  Buffers   Logic  SRAM   Total
==========================  =========  ====  ===========  ====  ========  =====  =====  =====
top level                   0          0     11.42        1.06  0.95      0.14   0      13.57
iteration 1                 5.91       0.00  0            0     0.65      2.80   2.80   12.16
iteration 2                 5.08       0.00  0            0     0.44      1.49   2.80   9.81
``u_adapter``               4.32       0     0            0     0.01      0.04   0      4.36
``u_builder``               3.85       0     0            0     0.01      0.08   0      3.94
``u_store``                 2.02       0.01  0            0     0.00      0.00   1.47   3.49
``u_packet``                2.54       0.02  0            0     0.00      0.01   0      2.57
``u_rf``                    1.42       0.09  0            0     0.04      0.24   0      1.79
``u_frame``                 0.49       0.02  0            0     0.00      0.01   0      0.52
all                         25.64      0.14  11.42        1.06  2.10      4.80   7.07   52.23
==========================  =========  ====  ===========  ====  ========  =====  =====  =====

Sign-off's own groups give sequential 25.64 mW, clock 11.56 mW and
combinational 7.96 mW, with 1.57 mW of leakage in them, which agrees with
the plan's first figures. The control path (adapter, builder, store,
packet interface and frame) spends 14.9 mW, nearly all of it in flip-flops.

Flip-flops by clocking
----------------------

A flip-flop whose clock comes from the port is clocked every cycle; "with
an enable" means that the RTL loads it under a condition, which synthesis
built as a multiplexer in front of it.

======================  ====================  ======================  =========================
Module                  Behind a gate (uW)    Every cycle, enable     Every cycle, no enable
======================  ====================  ======================  =========================
iteration 1             4,267 (1.38)          0                       3 (1.80)
iteration 2             4,267 (1.19)          0                       3 (1.78)
``u_adapter``           0                     1,055 (1.73)            1,392 (1.79)
``u_builder``           0                     7 (1.78)                2,066 (1.86)
``u_store``             0                     816 (1.78)              319 (1.78)
``u_packet``            2,080 (0.01)          994 (1.76)              435 (1.79)
``u_rf``                3,072 (0.01)          0                       768 (1.80)
``u_frame``             32 (1.08)             0                       235 (1.94)
``u_reset_sync``        0                     0                       4 (1.85)
all                     13,718 (0.81)         2,872 (1.75)            5,225 (1.83)
======================  ====================  ======================  =========================

A flip-flop clocked every cycle costs 1.75 to 1.94 uW whether or not its
data move, so the clock pin is most of it. Behind a gate that is nearly
always shut (the register file's words, the packet queue's entries) it
costs 0.01 uW, not the plan's 0.4. The iterations' flip-flops sit behind the
frame gate, which opens for every sample, so they stay at 1.2 to 1.4 uW.

The control path holds 8,102 flip-flops that are clocked every cycle, and
no module reads most of them between one build or update and the next. At
1.8 uW that is 14.6 mW, of which gates that stay shut outside their window
can take nearly all. The clock tree then loses the buffers that drive them:
the tree's leaves above the adapter, builder, store and frame take 3.7 mW.

Clock tree
----------

Each leaf buffer is counted with the module of most of its flip-flops, and
the buffers above the leaves as the trunk.

==========================  =======  =====
Module                      Buffers  mW
==========================  =======  =====
trunk                       222      1.94
``u_rf``                    452      1.70
iteration 2                 150      1.54
iteration 1                 148      1.51
``u_adapter``               128      1.48
``u_builder``               114      1.34
``u_packet``                172      1.04
``u_store``                 64       0.67
``u_frame``                 17       0.21
all                         1,467    11.42
==========================  =======  =====

Cells that layout adds
----------------------

Synthesis gave 97,118 cells. The final layout holds 118,053 (fill, taps and
decap aside): 95,008 from the netlist and 23,045 that layout added, by the
names that the layout tool gives them.

======================  ======  =====  ==================================================
Class                   Cells   mW     Cause
======================  ======  =====  ==================================================
hold                    15,132  1.06   12,103 of them on scan shift paths between
                                       flip-flops on different clock leaves
setup repair            4,888   0.92   rebuffered and remapped paths
clock tree              1,467   11.42  the tree and its gated branches
scan enable tree        1,219   0.01   ``scan_en`` to every SE pin
ports                   216     0.03   input, output and scan output buffers
fanout and slew         48      0.03   long nets
functional ECO          46      0.00   ECO 1
other                   29      0.00   copies of clock-gate cells made by the tree
======================  ======  =====  ==================================================

The hold class is the one to cut at its cause. Of the shift links between
chain neighbours, 8,553 join flip-flops on different clock leaves and carry
12,103 hold cells; the 8,393 links within one leaf carry 382. The chains are
stitched by location before the tree exists, so a chain crosses a leaf at
two links in three.

Changes chosen
--------------

1. Gates from every enable of eight bits or more, and enables in the RTL
   for the builder pipeline outside a build, the adapter's schedule and
   multiplier outside an update, and the event, command, queue, counter and
   request registers outside their events (3,891 bits). Expected: most of
   the control path's 14.6 mW and part of its 3.7 mW of leaves.
2. The scan chains stitched again by clock leaf after the tree, which takes
   the cause of four hold cells in five away.
3. Goals in ``signoff/buyo_cfr_i2_lp.toml`` before the first layout: logic
   power at most 36.1 mW, cell area at most 18,729 um2.

The results are in the power recovery record.
