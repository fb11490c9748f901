Power grid and static drop
==========================

The grid has M1 and M2 rails under every row, M5 straps at 5.376 um and M6
pairs at 5.4 um, and M8 and M9 straps on top, with the block's supply pins on
M9. M6 and M8 both run east-west, so M8 reaches the M5 straps through via
stacks that land on the free M7 tracks under each M5 strap. The
specification allows a static drop of 3% per rail (21 mV at 0.7 V), and we
aim at 2% so that the top level keeps some of the budget.

Figures here are at TT with the supply fed over the whole of the M9 straps
(``analyze_power_grid -source_type FULL``), which is how sign-off feeds a
block at its pins. The power is that of ``report_power`` at TT on the routed
design with the default activity and extracted wires: 214 mW, of which the
nine SRAMs' Liberty power is 24.9 mW, plus 3 mW for each SRAM, so 241 mW in
all. The final report's own analysis runs at SS without the SRAM allowance
and models the sources as bumps, so its figures are given apart.

Cause
-----

On run 29's layout the worst drop was 46.6 mV on VDD and 52.5 mV on VSS, 6.7%
and 7.5%. The voltage map put the worst VDD cells along the south edge of the
core and the worst VSS cells along the north edge, with 12 to 18 mV in the
middle of the core. We then made one layer or via level at a time ideal and
ran the analysis again:

==================  ====================
Made ideal          Worst VDD drop (mV)
==================  ====================
nothing             46.6
M1 or M2            38.7
M5                  16.9
M6                  42.5
M8                  44.5
any via level       45.2 to 46.4
==================  ====================

M5 carried 30 mV of the 47. It is the only north-south layer between the
rails and M8, and M8 fed it once every 21.6 um for each net. Each M5 strap
collects about 70 uA per um of its length, so a 0.12 um strap (3.9 ohm/um)
drops J r L^2 / 8, about 16 mV, halfway between two feeds. Worse, the first
VDD strap on M8 sat 14 um above the south edge of the core and the last VSS
strap 16 um below the north edge, so the rows there hung from one end of the
M5 straps. The via stacks themselves (20 cuts each) and M8 cost little.

Change
------

``flow/pdn.tcl`` now puts a VDD and a VSS strap on M8 into every gap between
M6 pairs, so each M5 strap is fed every 5.4 um on both nets and no row is
more than about 4 um from a feed. The M8 straps are 0.64 um wide with 1.0 um
between them, the technology's M8 spacing for straps 1 um wide and more.
Width buys little here (1.6 um straps gave 12.8 mV against 14.1 mV), and the stacks' M6 landings cut the M6 tracks beneath the straps,
so narrow straps keep about a quarter of M6 under them, against 15% before.
M9 straps moved from 21.6 um to 10.8 um, which shortens the M8 runs and gives
the top level twice as many pins to land on. The stacks keep one via column
on a free M7 track, so the reserved tracks stay empty.

We tried the candidates on run 29's routed database, with the grid ripped up
and laid again, before the flow was run:

=========================================  ============  ============
M8 and M9 straps                           VDD (mV)      VSS (mV)
=========================================  ============  ============
1.6 um every 21.6 um, M9 21.6 (before)     46.6          52.5
1.6 um, one per gap (10.8 um), M9 10.8     23.4          17.1
1.6 um, both nets per gap, M9 21.6         13.4          12.0
1.6 um, both nets per gap, M9 10.8         12.8          11.5
0.64 um, both nets per gap, M9 10.8        14.1          12.6
=========================================  ============  ============

Result
------

Run 30 took the new grid through the whole flow (``build/pdn``):

==========================================  ============  ============
Figure                                      Run 29        Run 30
==========================================  ============  ============
Worst drop, VDD, TT, fed at M9 (mV)         46.6 (6.7%)   13.5 (1.9%)
Worst drop, VSS, TT, fed at M9 (mV)         52.5 (7.5%)   13.1 (1.9%)
Average drop, VDD (mV)                      15.6          3.5
Final report, VDD at SS, as bumps (mV)      43.6          12.9
Final report, VSS at SS, as bumps (mV)      40.9          12.1
Global route overflow (tracks)              2             6
Detailed route violations                   0             0
Setup WNS at SS, extracted (ps)             +9.8          +10.4
Hold WNS at FF, extracted (ps)              +8.4          +4.7
Design area (um2)                           16,648        16,667
==========================================  ============  ============

The worst VDD cells are now in the first iteration's detector at the south
edge (x = 108 um) and in the adapter's multiplier, and the SRAMs come close
behind them. The global router's M6 capacity fell by 2%, and the overflow of
6 tracks lies on M4 (5) and M2 (1), none on M6. Hold at FF lost 3.7 ps on a
write-data path into a pulse SRAM, which moves from run to run with
placement. The project's checks passed on the placed and routed design,
including the reserved M7 tracks (20,837 M7 shapes, none within 48 nm of a
reserved track).

Sign-off
--------

``signoff run --only power,ir`` on run 30's final DEF, netlist and GDS passed
both checks. Its power comes from the testbench's sustained workload rather
than a default activity, so it is far below our estimate, and the SRAMs
make up half of it::

    power_mw=64.159 macro_power_mw=31.316 clock_power_mw=8.413
    PASS  ir  2 of 2 items passed
    note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
    ir_drop_pct=0.876 ir_drop_mv=6.135

The worst drop is 6.1 mV (0.88%), against the limit of 3%. The whole
sign-off run on run 29 stopped before power and ir, because its netlist could
not be flattened, so there is no sign-off figure from before the change. Timing, DRC and LVS were not checked by sign-off on run 30, and the
figures above come from the flow's final report.
