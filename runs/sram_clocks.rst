SRAM clocks on the register tree
================================

Each SRAM is clocked by a clock gate of its own, and the gate is a sink of the
register tree. ``make check-clock`` follows each SRAM's clock up the tree from
its gate, counts the buffers that serve SRAM gates and no register, and
compares the SRAM's clock arrival with the registers' mean.

On the first layout of both RTL fixes (run 24), five of the eight pulse SRAM
gates sat under one level-5 buffer, each behind a BUFx3 leaf of its own::

    clkbuf_5_11__f_clk -> 5: clkbuf_leaf_70_clk ... clkbuf_leaf_74_clk (BUFx3)
    clkbuf_leaf_70_clk -> 1: u_store.g_carrier[2].u_sram.u_gate.u_icg

The tree builder clusters sinks by place, and these gates stand side by side
along the north edge, where few registers lie, so two levels of buffers serve
them alone. Their branch leaves the registers' tree at level 4, and the SRAMs
are clocked 8 to 17 ps after the registers' mean at SS.

We tried to keep the gates out of the builder's hands: off the clock while the
tree was built, then each hung on the nearest net one level above the leaves
of the ungated tree. Both tries clocked the SRAMs far too late, because the
nets near the north row are few and their wires grew long:

=====================================  =========================  ==============
Run                                    SRAM clocks from the mean  SRAM clock slew
=====================================  =========================  ==============
24  gates in the tree builder's hands  +8.0 to +17.3 ps (SS)      22 ps (TT)
25  hung on the nearest branch net     +49.9 to +88.8 ps (SS)     155 ps (TT)
26  hung on the net with the nearest   +54.6 to +87.4 ps (SS)     155 ps (TT)
    cell
=====================================  =========================  ==============

The hanging also left the gate's clock output unbuffered, which the tree
builder had seen to before, so the delay line's SRAM got a clock slew of
155 ps. The flow keeps the builder's tree. What a separate macro tree would
do, clock the SRAMs apart from the registers around them, does not happen
here, and the check now holds each SRAM to that: at most two buffers of its
own above its gate, and a clock within 30 ps of the registers' mean at every
corner. Run 27 passes both at all three corners (SRAM clocks +1.7 to
+17.3 ps from the mean).

Branches of their own (run 83)
------------------------------

Run 83, release 1.0 laid out again with the SRAM's check derates and its
released pins kept, failed the first check at all three corners: the pulse
SRAM gates of carriers 0, 2 and 3, side by side along the north edge, hung
under ``clkbuf_5_4_0_clk`` (BUFx3), which the tree builder had placed among
them and which served them alone, with a level-6 buffer and a leaf buffer of
their own under it, three buffers in all. Their clocks were still within
-1.4 to +11.2 ps of the registers' mean.

After the tree the flow now takes out the topmost such buffer wherever a gate
has more than two of its own, and hangs its loads on the net that drove it
(``flow/sram_branches.tcl``, before the repair after the tree). In run 84 it
took out ``clkbuf_5_4_0_clk`` alone; the check passes at all three corners,
with at most two buffers of a gate's own and the SRAM clocks -16.1 to
+10.6 ps from the registers' mean. The derivative and the low-power layout
had no such branch, and the step took out nothing there.
