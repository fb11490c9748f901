Derivative: first synthesis and outline
=======================================

The two-iteration derivative ``buyo_cfr_i2`` was synthesized once before any
layout, from release 1.0's RTL (commit 3b5574f) with ``CFR_ITERATIONS = 2``
and release 1.0's synthesis settings: SS, LVT, registers kept as written,
hierarchy kept for naming and the register file's border kept
(``make i2-synth``). The count is the project's (``scripts/cell_count.py``);
the unit rows split it by instance name.

=========================================  ===============  ============  ===============
Unit                                       Plan, each       Release 1.0   Derivative
=========================================  ===============  ============  ===============
Detector with reciprocal square root       8,000            9,741         9,855 / 9,784
Allocator                                  2,000            491           511 / 487
Lane                                       4,000            3,638 to      3,708 to 3,748
                                                            3,655
Combiner and delay-line control            1,500            1,380         1,355 / 1,360
Iteration's input and valid registers      (not listed)     447           417 / 441
Register file (storage, write, read)       4,000 + 1,700    8,383         13,360
                                           a port
Builder                                    10,000           13,414        13,254
Adapter                                    4,000            11,266        11,596
Packet interface and configuration         3,000            7,668         7,507
Pulse store                                (with packets)   2,917         2,661
Frame, reset and top                       (not listed)     1,815         2,159
Total                                      78,200           68,453        97,108
Flip-flops                                                  17,107        21,815
SRAMs                                      10               9             10
=========================================  ===============  ============  ===============

The plan gave each iteration with its three read ports about 28,600 cells,
and the derivative is 28,655 cells larger than release 1.0 (a second
iteration of 23,290, the register file 4,977 cells larger, the top 351). The
plan's expectation of 100,000 to 108,000 scaled release 1.0's whole count,
but the builder, the adapter and the packet interface do not double, so the
count lies 3% under that range. It is 12% under the 110,000 synthesized cells
that a sign-off run fits on this machine, so no synthesis setting was changed
and the derivative keeps release 1.0's. Synthesis estimates the clock missed by
29 ps on the output ``pkt_in_ready`` (its port budget), as it does for
release 1.0; layout repairs it.

The sign-off configuration takes ``patience = 5`` against release 1.0's 3,
for 1.42 times the synthesized cells, and the sign-off run uses four cores.

Outline
-------

``scripts/outline.py`` derives the outline from this netlist as it did
release 1.0's: the synthesized cell area with every flip-flop that the scan
swap replaces counted at its scan twin's size, plus the ten SRAMs, at 58%
starting utilization, in a 1.6:1 die with a margin of 2.16 um.

=================================  ==================================
Figure                             Value
=================================  ==================================
Cell area with scan flip-flops     16,768.2 um2
SRAM area                          10 x 8.36 x 42 = 3,511.2 um2
Core                               237.60 x 147.15 um (34,962.8 um2)
Utilization of the core            (16,768.2 + 3,511.2) / 34,962.8 = 58.0%
Die                                241.92 x 151.47 um (1.597:1)
Die area                           36,643.6 um2
=================================  ==================================

The outline is frozen in ``flow/buyo_cfr_i2.mk`` and in the specification
(Sizes and margins). It is 31% larger in area than release 1.0's (27,969.5
um2), and about 4,400 um2 under the plan's rough 256 x 160 um, which came from
the plan's cell estimate.
