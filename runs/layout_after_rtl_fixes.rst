Layout of the RTL with the short paths
======================================

The two RTL changes that shortened the paths which missed at placement went
through the whole flow as they landed: run 23 with the control path's
(commit 2eb3015) alone, runs 24 and 27 with the datapath's (2c85090) as well.
Nothing in the flow changed for them; the outline follows the new netlist.

=========================================  ================  ================
Figure                                     Run 23            Run 27
=========================================  ================  ================
Synthesized cells (registers)              66,739 (15,847)   68,453 (17,107)
Die (um)                                   207.79 x 130.14   211.41 x 132.30
Placed WNS, TNS (ps)                                         -12.3, -188
After the tree: WNS, TNS, hold (ps)        -19.6, -51, +10   -6.1, -12, +10.0
Global route: overflow, WNS (ps)           1, +10.2          2, +10.2
Detailed route: violations                 0                 0
Final: WNS, TNS, hold at FF (ps)           +19.2, 0, +2.5    +9.8, 0, +8.4
Design area after routing (um2)            16,154            16,648
SLVT share of the final cells              6.8%              5.8%
Whole flow, synthesis to GDS               4 min 16 s        4 min 10 s
=========================================  ================  ================

Hold is the worst over the corners by the flow's own reports. After the tree
and at global route the ends that miss are ``scan_en`` into the SE pins of the
packet queue's clock gates, which the dont_touch tree leaves to its own
design (see the record of the clock tree); at the final report nothing
misses at SS.
The placed misses of run 27 are the builder's ``part_low`` sum (-12.3 ps),
the adapter's error status (-8.0 ps) and ``scan_en`` into the detector's SE
pins (-10.7 ps), all of which the repair after the tree closed.

The equivalence check of run 27's final netlist against the RTL passed in
31 s, with the reset held for four edges. The same check without the reset
on run 23's netlist ended with no answer after 16 minutes.

The two edges over capacity after global route lie at x = 125.4 um,
y = 78 to 80 um, 8 um below the north SRAM row, one track each, with free
tracks left; detailed routing left no violation.

Sign-off's timing on run 27
---------------------------

``signoff run --only slack,electrical,clocks`` on run 27's final DEF
(``build/signoff/slack_run27``), with parasitics extracted afresh:

=========================  ===========  ===========  ===========
Figure                     SS           TT           FF
=========================  ===========  ===========  ===========
Setup, func (ps)           +14.5        +165.5       +196.1
Hold, func (ps)            +21.8        +14.0        +7.8
Removal, shift (ps)        -56.7        -42.6        -33.2
Clock latency (ps)         245          183          148
=========================  ===========  ===========  ===========

The worst setup path at SS runs from the detector's ``cross_product`` into
``square`` (+14.5 ps), the worst hold path at FF between two register-file
words (+7.8 ps). Clocks passed 10 of 10 (skew 24.4 ps, port skew 15.3 ps,
clock-pin slew 31.5 ps) and electrical 13 of 13. The removal misses from
``rst_n`` into the reset synchronizer in the shift mode are the same as on
the first routed layout: the shift constraints give ``rst_n`` a minimum input
delay of 0 and none of the functional mode's exceptions for it.
