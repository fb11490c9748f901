Clock tree, scan_en tree and repair after the tree
==================================================

These runs took today's placement (run 10, one iteration, placed WNS -123 ps
at SS) through the tree and the repair after it. Nothing in the placement
changed between them but the pin of ``scan_en``. Figures are setup at SS and
hold over SS and FF, with estimated wires, after the flow's own repair.

First tree
----------

The first tree came from ``clk`` with the SDC read again after it, a skew
bound of 30 ps and clock wires at M5's values. It ended far worse than the
placement::

    tns max -91363.20
    wns max -87.78

The worst path ran from ``scan_en`` to the SE pin of the clock gate of
``u_rf.g_bank[1].g_word[37]``. Of the 5,213 ends that missed, 4,062 were SE pins (169 of them clock gates)
and 1,151 were D pins. Repair had grown ``scan_en`` into chains of inverters,
16 deep at the worst flop (274 ps), and the last leaf drove 32 pins at a slew
of 152 ps. The clock gates fared worse, because each gate's enable is checked
against the gate's own clock, which the tree brings 200 ps before the
registers' mean: an ICGx1 in RVT drives no more than a buffer, so the tree
builder hung two levels of buffers under every gate, even under a register
file word of 24 flops.

Fixes
-----

``flow/scan_enable.tcl`` takes out the repair's chains before the tree and
builds the enable's tree by location. Loads are split in halves across their
longer side until 32 fit one leaf (BUFx6f), then in eights and fours up to
two roots beside the port, one for the flip-flops and one for the clock
gates. The three frame gates, each with over a thousand flops below, get a
buffer of their own on the gates' root. The tree is dont_touch afterwards.

``flow/pins.tcl`` now puts ``scan_en`` beside ``clk`` at the centre of the
south edge. The pin placer had put it at x = 199 um, the east corner, so that
every branch started 100 um from the registers.

``flow/clock_gates.tcl`` sizes every clock gate for its load in LVT: ICGx2
for an SRAM, ICGx4 up to 32 flops (a register file word), ICGx5 above. The
gates then drive their flops directly and sit lower in the tree, and the
tree's latency fell from about 320 to 260 ps.

The dont_touch tree stopped setup repair altogether: it goes by the worst end,
and an SE end inside its margin that it can't mend made it take back every
round. A repair setting of the layout tool (``tools/repair.tcl``) has it
close the other ends.

=====================================================  ========  ==========  =========
Run                                                    WNS (ps)  TNS (ps)    Hold (ps)
=====================================================  ========  ==========  =========
11  first tree                                         -87.8     -91,363     0.5
12  scan_en tree by location, repair free on it        -97.2     -14,731     1.9
13  tree dont_touch, root at the port (east corner)    -221.0    -1,946,569  0.9
14  gates sized, tree in fours from the centre         -203.4    -461,632    1.4
15  scan_en pin at the centre, gates on a branch       -39.0     -1,901      6.3
16  frame gates on buffers of their own                -42.5     -4,573      3.1
17  two roots, flops and gates                         -32.8     -2,072      7.8
18  repair closes the ends within reach                -4.8      -4.8        9.2
=====================================================  ========  ==========  =========

In runs 15 to 17 the repair changed nothing for setup, so their figures are
those of the tree alone with hold repair.

The tree of run 18
------------------

From ``make check-clock`` on the post-tree database (estimated wires):

===========  ==============  ========  ==============  ====================
Corner       Insertion (ps)  Skew      Port registers  Clock-pin slew (ps)
===========  ==============  ========  ==============  ====================
typical      182 to 203      20.6 ps   -6.8 ps worst   34.8 worst
slow (SS)    243 to 270      27.1 ps   +10.2 ps worst
fast (FF)    147 to 167      19.4 ps   -5.5 ps worst
===========  ==============  ========  ==============  ====================

The 224 port registers lie within 11 ps of the mean at every corner, against
30 ps allowed. All nine SRAM clock gates hang on nets that also feed register
clocks, so no separate macro tree formed, and the SRAM clocks arrive within
15 ps of the registers' mean. The tree builder reports 61 ps between the
earliest and latest register by the timer with derates, against 22 ps of its
own skew.

Open
----

The SE ends of ``scan_en`` still sit within about 25 ps of their bound at SS.
They are timed only by the flow's constraints: the functional mode holds
``scan_en`` at 0 and the shift mode runs at 100 MHz.
