Integration notes
=================

Buyo-CFR is hardened flat as one block, ``buyo_cfr``, for one transmit path.
The radio unit carries eight instances, one per path, each in the transmit
path's row with the sample input on its west edge and the sample output on its
east edge. This page gives what the top level needs beyond the interface
specification. The last section gives what differs for the two-iteration
derivative, ``buyo_cfr_i2``.

Outline and pins
----------------

The block is a rectangle of 211.41 x 132.30 um (27,969.5 um2, run 36), with
its origin at the lower-left corner. The samples enter on the west edge from
the upconverter, 46 to 66 um above the south edge, and leave on the east edge
towards predistortion, 46 to 49 um above it, so the sample buses of the
transmit path's row run straight across the block. The packet channel is also
on the west edge, and the clock, reset and scan ports are on the south edge. Signal pins are 24 nm wide and reach 84 nm into the block.

The table is written by ``scripts/pin_table.py`` from the abstract of run 36.
Positions are the pin centres along their edge, from the die's south edge for
the west and east edges and from its west edge for the south edge.

==================  =========  =====  =====  =================
Port                Direction  Edge   Layer  Position, um
==================  =========  =====  =====  =================
in_valid            input      west   M4     46.188
in_q[15:0]          input      west   M4     63.084 to 64.524
in_i[15:0]          input      west   M4     64.620 to 66.060
pkt_in_data[63:0]   input      west   M4     66.156 to 130.188
pkt_in_ready        output     west   M4     68.460
pkt_out_data[63:0]  output     west   M4     68.556 to 74.604
pkt_out_last        output     west   M4     74.700
pkt_out_ready       input      west   M4     74.796
pkt_out_valid       output     west   M4     74.892
pkt_in_valid        input      west   M4     121.740
pkt_in_last         input      west   M4     123.180
out_i[15:0]         output     east   M4     46.188 to 47.628
out_q[15:0]         output     east   M4     47.724 to 49.164
out_valid           output     east   M4     49.260
scan_in[15:0]       input      south  M5     12.588 to 195.372
scan_out[15:0]      output     south  M5     17.772 to 200.748
clk                 input      south  M5     106.668
scan_en             input      south  M5     109.740
rst_n               input      south  M5     110.700
==================  =========  =====  =====  =================

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/flow/views/``. The two-iteration derivative's views come from ``make
i2-views`` in ``build/buyo_cfr_i2/flow/views/``, with the cell name
``buyo_cfr_i2`` in every file and file name, although its layout keeps the
top module's name. None of them is kept in the repository, since they are
rebuilt from it.

===================  ========================================================
View                 Contents
===================  ========================================================
GDS                  the merged layout, cells and SRAMs included
LEF                  the abstract, with signal pins on M4 and M5, power pins
                     on M9, and every reserved M7 track left open
Liberty, SS and FF   timing models, each written in a session that loads only
                     its own corner, from constraints without a driving cell
Netlist              the routed netlist with the scan chains stitched, without
                     taps, fill and decap cells
SPEF, SS and FF      parasitics of the routed nets, as sign-off extracts them
SDC, by mode         hand-off constraints, ``func`` and ``shift``, at SS and at
and corner           FF, which stand alone (Hand-off constraints below)
===================  ========================================================

Each Liberty model is written with only its own corner loaded, because with
several corners loaded the fast model takes the slow corner's clock-to-output
and would hide hold misses at the top. The constraints that the models are
written from have no driving cell on the ports, so that no driver delay is
counted into the model's arcs.

The parasitics of the views are sign-off's own extraction of the final
layout, from a run of its parasitics check alone. The Liberty models and the
hand-off constraints' clock arrivals are written with them loaded. ``make
views-timing`` times the hand-off netlist with the views' SPEF under the
sign-off constraints, in both modes at SS and FF, and fails unless every
worst setup and hold slack lies within 1 ps of the figure of the last whole
sign-off run. On release 1.0 (run 57) and on the derivative (run 58) all
sixteen figures agree within 0.01 ps (run record on the hand-off views).

The abstract check (part of ``make views``) fails unless the abstract, the
netlist and both Liberty models name the same pins with the same directions,
the abstract has M9 power pins for VDD and VSS, and no M7 shape of the
abstract comes near a reserved track. ``make check-abstract-demo`` shows it
failing on a model with one pin's direction turned round. The equivalence
check (``make equivalence``) proves the hand-off netlist equal to the RTL,
with ``scan_en`` at 0. For the derivative it compares the netlist with the
RTL built with ``CFR_ITERATIONS = 2``, and proves it too (run 58).

The SRAMs have a typical-only Liberty view, which the constraints derate by
10% either way at every corner: its delays by 0.90 early and 1.10 late, and
its setup and hold checks by 1.10, so that its input pins need 55 ps of setup
and of hold where the view gives a flat 50 ps. Every figure on this page that
depends on paths through the SRAMs, their power or the static drop is
therefore an estimate, and so are the SRAM arcs of the Liberty models. Each
model says so in its header.

Clock and reset
---------------

The block has one clock, ``clk``, at 1.41 GHz (709 ps) in functional use and
100 MHz in scan shift. Its tree is built inside the block from the ``clk``
port on the south edge, and the SRAMs' clock pins hang on the same tree as
the flip-flops. The insertion delay from the port to the registers, on run
36's layout with sign-off's extraction, is:

======  ========================  =============================
Corner  Mean arrival at the       Arrival at the reference
        registers, ps             flip-flop, early to late, ps
======  ========================  =============================
SS      263                       242.3 to 283.7
TT      194
FF      156                       144.7 to 167.6
======  ========================  =============================

The reference flip-flop is the one nearest the mean arrival, from which the
port budgets are counted (Hand-off constraints below). The skew over every
register is 35.4 ps at TT, and the port registers lie within 19.5 ps of the
mean. The Liberty models carry the insertion delay as the latency of their
clock pin.

The top balances the block like any macro with a built tree. It delivers
``clk`` to the block's pin earlier than to its own registers by the block's
insertion delay at each corner, so that the block's port registers and the
top's registers on the other side of each port see the same arrival. Any
skew that the top leaves between the two comes off the port budgets below.

``rst_n`` is asynchronous and can be driven from any domain. It sets two
synchronizer flip-flops at once and is released on the clock, and a maximum
delay of 300 ps from the port bounds its wire. At the ports, a reset that
falls between edges 0 and 1 looks like this (specification, Reset):

- ``pkt_in_ready`` is low from edge 2 on, and a word or sample accepted at
  edge 1 or 2 is discarded.
- From edge 3 on, ``out_valid`` and ``pkt_out_valid`` are low and every
  control register holds its reset value.
- When ``rst_n`` rises between edges ``R`` and ``R+1``, the first sample is
  accepted at edge ``R+5`` and the first packet word at edge ``R+6``.

The data registers, the register file and the SRAMs are not reset, so a
pulse must be written again in full after a reset before cancellation
resumes.

Port budgets
------------

=====================  =====  ======  ===========================================
Ports                  Input  Output  Neighbour
=====================  =====  ======  ===========================================
``in_*``               290            upconverter
``out_*``                     320     predistortion
``pkt_*``              390    390     packet router, which is distant
``scan_*`` (func)      290    320     test controller
All ports (shift)      30%    30%     of the 10 ns shift period
=====================  =====  ======  ===========================================

Delays are in ps at the slow corner, counted from the mean clock arrival at
the block's registers. Every input goes straight into a flip-flop and every
output comes from one, except ``pkt_out_ready``, which also reaches the next
state of the ``pkt_out_valid`` register (interface specification, Packet
output). The ports are driven by BUFx4_ASAP7_75t_R and loaded with 4 fF.

Hand-off constraints
--------------------

The block's sign-off constraints count each port budget from the clock's
arrival at one of its own flip-flops, the one nearest the mean arrival, and
they need a helper of the sign-off tool to find it. The top has neither the
helper nor the block's registers, so ``make views`` writes four files that
need nothing else, ``buyo_cfr_func_slow.sdc``, ``buyo_cfr_func_fast.sdc``,
``buyo_cfr_shift_slow.sdc`` and ``buyo_cfr_shift_fast.sdc``. Each holds the
same clock, uncertainty, derates, drivers, loads and reset bound as the
sign-off constraints of its mode, and gives every port budget as a plain
delay against ``clk`` at the block's ``clk`` port.

To turn a budget into a plain delay, the generator adds the clock's arrival
at that flip-flop to each input delay and subtracts it from each output
delay. The arrival is measured on the routed layout at each corner, early and
late, and each bound takes the one that is harder on it. The header of each
file names the flip-flop and the two figures. For the layout of this release
(run 36) they are:

======  =================  ================
Corner  Early arrival, ps  Late arrival, ps
======  =================  ================
SS      242.3              283.7
FF      144.7              167.6
======  =================  ================

At SS, for example, the functional input budget of 290 ps becomes an input
delay of 573.7 ps at most and 242.3 ps at least against ``clk`` at the port.

The top uses these files in two ways. When it times the block from its
Liberty views, the views already carry the same insertion delay, and the
files serve as the budget that the top's own paths to and from the block's
pins must meet, with the top's clock at the block's ``clk`` pin as the
reference. When the top is timed flat, the files are not read, and the top's
own constraints replace them. In both cases the top must deliver ``clk`` to
the block's port with the skew it allows against its own registers.

``make views`` reads each file alone against the routed block, with the
extracted wires of its corner, and fails unless it is read without error and
every port path meets. On the released layout the input slack under the
hand-off files equals that under the sign-off constraints (within 0.1 ps),
and the output slack is 3.7 to 11.6 ps smaller, because the sign-off
constraints share the clock path with the reference flip-flop and recover
its common pessimism (run record on the hand-off constraints).

Top-level read
--------------

``make top-read`` reads the views the way a top would. The block sits as a
macro in a small die, a register stage for each neighbour sits beside the edge
that carries its pins, and every port is timed across the boundary against
the block's Liberty model. The layout tool runs one session for each corner,
SS and FF, and times both modes in it. ``scripts/top_wrapper.py`` writes the
wrapper netlist from the port list of the hand-off netlist, and the wrapper's
constraints from the hand-off constraint files, into ``build/top_read/``.
``scripts/top_read.tcl`` places and times it.

Each session reads the platform's technology LEF and RVT cell LEF, the
block's abstract, the corner's RVT register and buffer libraries, and the
block's model of that corner. The wrapper ``buyo_cfr_top`` holds the block as
``u_block`` and one DFFHQNx2_ASAP7_75t_R register for every bit of every port
except ``clk`` and ``rst_n``:

==========  ===============  ==========================================
Ports       Stand-in for     Registers
==========  ===============  ==========================================
``in_*``    upconverter      33, each driving an input of the block
``out_*``   predistortion    33, each taking an output of the block
``pkt_*``   packet router    67 driving the block's inputs, 67 taking
                             its outputs
``scan_*``  test controller  17 driving ``scan_en`` and ``scan_in``, 16
                             taking ``scan_out``
==========  ===============  ==========================================

``clk`` and ``rst_n`` come straight from the wrapper's own ports. A BUFx4
buffer stands for the top's clock tree and clocks the registers, so that their
clock pins do not load the block's ``clk`` net.

The die is the block with a margin of 10.368 um to the west and east and
10.800 um to the south and north, 232.146 x 153.900 um for release 1.0.
``place_macro`` puts the block at (10.368, 10.800) um, a point of a grid of
1.728 x 2.16 um. In x that grid steps by whole sites, M5 tracks and periods of
the reserved M7 tracks, and in y by whole rows and M4 tracks, so the block's
pins and its open M7 tracks keep their place on the track grid. Each register
starts 1 um outside the edge of the pin that it drives or takes, level with
that pin, and detailed placement then legalizes it in the rows. The read fails
if a register ends up inside the block or beside another edge. On release 1.0
every register lies within 3.0 um of its pin. Nothing is routed. The data
wires are estimated from the placement with the platform's resistance and
capacitance per micron.

Clocking follows Clock and reset above. The wrapper's ``clk`` port has the
driving cell of the hand-off constraints (BUFx4_ASAP7_75t_R) and feeds the
block's pin directly. That pin is a propagated clock pin, so the model adds
its own insertion delay, as it did for the hand-off constraints. The
registers are ideal clock pins without slew, with the reference arrival from
the header of each hand-off file as their latency (the early arrival for hold
and the late one for setup, 242.3 and 283.7 ps at SS and 144.7 and 167.6 ps at
FF). That is the clock that a top which balances the block delivers. Note that
the block's ``clk`` pin must not be an ideal clock pin. The timer then takes
the model's own tree off the pin, and every boundary path moves by 200 to 250
ps at SS.

For each hand-off file the generator writes wrapper constraints with the same
clock, uncertainty, derates and driving cell on ``clk``. In the functional
mode they also hold ``scan_en`` at 0 on the block's pin. The derates apply to
the model's arcs as to any cell's, and read that way the model gives the
netlist's port slack (below). The port delays are not applied in the
wrapper. Each one becomes the budget of its port group instead, the delay
less the reference arrival for an input and plus it for an output, which
gives back the budgets of Port budgets above.

For every port group in each mode, the read reports:

- The worst setup and hold slack across the boundary, from the neighbour's
  registers into the model's setup and hold arcs for inputs, and from the
  model's clock-to-output arcs into the registers for outputs.
- The top's use of the setup budget. For an input it is the late delay from
  the register's clock pin to the block's pin, and for an output the wire from
  the pin plus the register's setup time.

A group is met when both slacks are at least 0 and the use is within the
budget. Hold is judged on the slack alone, because every hold budget is 0.
The read fails on a missed group, on a pin that no setup or no hold path
crosses, on a missing or unreadable view, on an instance without a timing
model, and on a line of a hand-off file that the generator cannot read.

The same ``make top-read`` also reads each hand-off file unchanged on the
model alone, in a second wrapper (``buyo_cfr_through``) whose ports reach the
block's pins without wires, and reports the worst port slack of each group.
This repeats the check of ``make views`` with the model in place of the
routed netlist.

``scan_en`` is timed in neither mode. The models are written in the
functional mode with ``scan_en`` held at 0, so they have no arc on it, and
the shift mode's paths from ``scan_en`` are not checked here. ``rst_n`` passes
straight through untimed, because it is asynchronous and its bound lies
inside the block, where the views check it.

On the views of release 1.0 (the layout of run 36), ``make top-read`` gave the
figures below, in under 2 s for the four sessions. Slack and use are in ps, at
SS and at FF, in the functional mode.

==============  =====  ===============  ======  ============  =============  ============
Ports           Edge   Neighbour        Budget  Top's use     Setup slack    Hold slack
==============  =====  ===============  ======  ============  =============  ============
``in_*``        west   upconverter      290     125.0, 56.2   391.9, 532.1   118.3, 47.1
``out_*``       east   predistortion    320     28.1, 15.3    439.6, 560.2   43.1, 17.9
``pkt_*`` in    west   packet router    390     153.0, 69.3   356.7, 520.4   119.0, 47.3
``pkt_*`` out   west   packet router    390     31.6, 15.5    420.3, 539.4   31.5, 13.6
``scan_*`` in   south  test controller  290     144.8, 65.5   362.0, 522.5   117.3, 48.0
``scan_*`` out  south  test controller  320     37.5, 15.0    400.3, 544.6   21.4, 9.4
==============  =====  ===============  ======  ============  =============  ============

In the shift mode every group has at least 9,647.7 ps of setup slack at SS
and 9,811.4 ps at FF, with the same hold slack as above. The top's use is
largest at the heaviest pins. For example, ``pkt_in_data[35]`` presents
16.2 fF at SS, and its register takes 153.0 ps to reach it. The thinnest
figure is the hold slack into the test controller's registers on
``scan_out`` at FF. The block leaves 20.1 ps of output hold there under the
hand-off constraints (below), and a register right at the pin takes about 11
ps of it for its own hold time, which leaves 9.4 ps. A top that captures the
block's outputs in registers right at the pins has 9.4 to 17.9 ps of hold
slack at FF.

Read unchanged on the model, the hand-off files give the worst port slack of
the check on the routed netlist in ``make views`` within 2.2 ps:

=================  ========  ==========  ========  ==========
Port paths         SS model  SS netlist  FF model  FF netlist
=================  ========  ==========  ========  ==========
Inputs, setup      83.8      82.4        190.4     189.8
Inputs, hold       32.0      32.9        9.4       11.2
Outputs, setup     53.3      55.2        159.9     162.1
Outputs, hold      41.2      39.8        20.1      18.5
=================  ========  ==========  ========  ==========

A session by hand on the same views, which left the model's arcs without
derates, read the outputs 11 to 20 ps better than the netlist. That is why
the wrapper keeps the derates on the model.

``make top-read-demo`` adds 500 ps to every delay table of ``out_valid`` in
a copy of the SS model (``scripts/slow_arc.py``) and reads it at SS. It passes
only when the read fails on ``out_*`` in the functional mode and on no other
group. On release 1.0 it printed::

    func   out_*       east   predistortion        320       28.1    -24.2     49.3  missed
    TOP-READ FAIL buyo_cfr at SS: a port group misses its budget or the boundary
    top-read-demo: the read failed on the slow out_valid, as it must

The 500 ps cost 525 ps of slack, because the late derate applies to the
model's arcs.

Not checked: routed wires, the top's own clock tree and its skew (the
registers see exactly the reference arrival), crosstalk, and the paths of the
wrapper's own ports, which have no delays.

Routing and power
-----------------

The block routes signals on M2 to M7. Every third M7 track, counted from the
die's west edge and starting with the first (64 nm pitch, so a 192 nm period
starting at x = 0.016 um), is reserved for the SoC buses that cross the
block, and the block draws nothing on it. The abstract blocks every layer
that the block uses over its whole area, except that on M7 the blockage is
cut into stripes with a 96 nm gap centred on each reserved track (half a
wire and the spacing on each side), so the top's router sees those tracks
open and nothing else.

The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps.
The power pins are the M9 straps, 1.6 um wide, 19 for VDD and 19 for VSS,
each net's at a 10.8 um pitch, with VDD and VSS alternating every 5.4 um and
running the full height of the core. The top connects to them from above M9,
or with its own M9 straps on the same tracks.

The specification allows a static drop of 3% a rail (21 mV at 0.7 V) from the
top's supply to the cells, and the drops of the two levels add. Fed at its M9
pins, the block drops 5.8 mV (0.83%) at TT with the workload's activity (run
36, estimate, because the SRAMs' share rests on their typical-only view and 3
mW each on top). That leaves 15.2 mV (2.17%) for the top's grid from its bumps
to the block's M9 pins, for each instance.

Power
-----

At TT, with the activity of the testbench's sustained workload, the block
takes 64.9 mW (run 36), of which the nine SRAMs take 31.3 mW. The SRAMs'
figure, and so the total, is an estimate: their Liberty power plus 3 mW each,
as the specification allows. Eight instances take about 519 mW. Only TT was
computed, so leakage at SS and FF is not in these figures.

Scan
----

Every flip-flop except the four of the reset synchronizer is a scan
flip-flop, stitched into 16 chains of 1,068 or 1,069 flip-flops by location,
from ``scan_in[k]`` to ``scan_out[k]``. The scan flip-flop (SDFH) has only an
inverted output, so data inverts at every stage of a chain. The SRAMs are not
scanned.

The test controller drives the chains as follows:

#. Hold ``rst_n`` high, so the reset synchronizer stays released, and set
   ``scan_en`` to 1. This also enables every clock gate, so every flip-flop
   sees ``clk``.
#. Shift at up to 100 MHz for 1,069 cycles, with ``scan_in`` and
   ``scan_out`` timed to 30% of the shift period at each side (the shift
   constraints).
#. Set ``scan_en`` to 0 and give the capture edge, then shift again.

In functional use ``scan_en`` must be held at 0. The scan-shift simulation of the final
netlist (``make scan-sim``, run 36) shifted a pattern through every chain and
returned it.

Two-iteration derivative
------------------------

``buyo_cfr_i2`` is the same RTL built with ``CFR_ITERATIONS = 2``. Its two
cancellation iterations run in series, so it has six lanes on all six read
ports of the register file, two delay lines and ten SRAMs, on an outline of
its own. The ports, their budgets, the hand-off constraints and the way a top
uses the views are those of release 1.0 above. The views carry the cell name
``buyo_cfr_i2`` (Views above). This section gives what differs.

The layout described here is run 56, the derivative of release 1.1. Run 58
built it again from a fresh clone with ``make i2-signoff``, with the same
final DEF byte for byte, and its whole sign-off ended in SIGNOFF PASS. The
figures below are run 58's.

Outline and pins
^^^^^^^^^^^^^^^^

The block is a rectangle of 241.92 x 151.47 um (36,643.6 um2), with its
origin at the lower-left corner. Each port group keeps its edge. The samples
enter on the west edge 46 to 58 um above the south edge (``in_valid`` at 76
um) and leave on the east edge 46 to 49 um above it (``out_valid`` at 79 um),
so the sample buses of the row still cross the block straight. The packet
channel takes the upper part of the west edge, 110 to 149 um up. The clock,
reset and scan enable sit near the middle of the south edge, and the scan
pins between the two delay lines. Signal pins are 24 nm wide and reach 84 nm
into the block, as for release 1.0.

Within its part of an edge, each pin is placed by the layout tool near its
loads, so the bits of a bus are not in order along the edge. The abstract
gives every bit's position. The table is written by ``scripts/pin_table.py``
from the abstract of run 58, with positions counted as in the table of
release 1.0.

==================  =========  =====  =====  ==================
Port                Direction  Edge   Layer  Position, um
==================  =========  =====  =====  ==================
in_q[15:0]          input      west   M4     46.380 to 49.452
in_i[15:0]          input      west   M4     50.220 to 58.092
in_valid            input      west   M4     75.660
pkt_in_data[63:0]   input      west   M4     109.548 to 148.620
pkt_out_data[63:0]  output     west   M4     125.292 to 149.292
pkt_out_valid       output     west   M4     139.020
pkt_out_last        output     west   M4     139.212
pkt_in_ready        output     west   M4     145.548
pkt_in_last         input      west   M4     147.180
pkt_in_valid        input      west   M4     147.276
pkt_out_ready       input      west   M4     149.388
out_i[15:0]         output     east   M4     46.188 to 47.628
out_q[15:0]         output     east   M4     47.724 to 49.164
out_valid           output     east   M4     78.828
scan_in[15:0]       input      south  M5     12.588 to 229.356
scan_out[15:0]      output     south  M5     30.444 to 38.028
clk                 input      south  M5     117.996
scan_en             input      south  M5     125.772
rst_n               input      south  M5     125.868
==================  =========  =====  =====  ==================

Power grid and static drop
^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid follows the rules of release 1.0. The power pins are 22 VDD and 22
VSS straps on M9, 1.6 um wide, each net's at a 10.8 um pitch, with VSS and
VDD alternating every 5.4 um. The first VSS strap is centred 7.16 um from the
west edge and the first VDD strap 12.56 um from it. Every strap runs from
2.151 to 149.319 um, the full height of the core (abstract of run 58).

Fed at its M9 pins, the block drops 9.7 mV (1.39%) on VDD and 9.9 mV (1.42%)
on VSS at TT with the workload's activity (run 58, estimate for the same
reason as for release 1.0). That leaves 11.1 mV (1.58%) of the 21 mV for the
top's grid to each instance, 4.1 mV less than release 1.0 leaves.

Clock and reset
^^^^^^^^^^^^^^^

The tree is built as for release 1.0, from the ``clk`` port on the south edge
with the ten SRAMs on the same tree. Its insertion delay is longer:

======  ========================  =============================
Corner  Mean arrival at the       Arrival at the reference
        registers, ps (run 58)    flip-flop, early to late, ps
======  ========================  =============================
SS      290                       267.6 to 313.1
TT      218
FF      177                       164.7 to 190.3
======  ========================  =============================

The reference flip-flop is ``u_builder.tap_triple[1][0][6]`` at SS and
``u_store.region_energy[0][0][3]`` at FF (headers of the hand-off
constraints). The skew over every register is 35.5 ps at TT, and the clock
pins' slew is at most 29.7 ps at TT (run 58). The 234 port registers of the
functional mode lie within 12.4 ps of the mean arrival at SS and within 7.7
ps at TT and FF. In shift, where every scan flip-flop counts as a port
register, they lie within 19.9 ps of it. The top balances the block as for
release 1.0, with these arrivals.

The reset is the same as release 1.0's (Clock and reset above), with the same
synchronizer, the same 300 ps bound on ``rst_n`` and the same edges at the
ports. The derivative's bench checks those edges in its ``reset_mid`` run.

Power
^^^^^

At TT, with the activity of the sustained workload, the block takes 82.2 mW
(run 58), of which the ten SRAMs take 37.1 mW and leakage 1.6 mW. As for
release 1.0, the SRAMs' figure is their Liberty power plus 3 mW each, so it
and the total are estimates. Glitches are not counted, because the activity
comes from a simulation without cell delays. Eight instances take about 658
mW.

Scan
^^^^

Every flip-flop except the four of the reset synchronizer is a scan
flip-flop, 21,811 in all. They are stitched by location after the final
global placement into 16 chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 2 hold 1,364 flip-flops and chains 3 to 15 hold 1,363. Since
every stage inverts, a chain of 1,364 returns its data as shifted in and a
chain of 1,363 returns it inverted. The test controller drives the chains as
for release 1.0, but shifts for 1,364 cycles.

On the south edge, ``scan_in[3:0]`` and ``scan_in[15:10]`` sit at its west end
(12.6 to 13.5 um), ``scan_in[9:4]`` at its east end (228.9 to 229.4 um), and
all sixteen ``scan_out`` pins between 30.4 and 38.0 um.

In functional use ``scan_en`` must be held at 0. The functional constraints,
sign-off's equivalence checks and the Liberty models all take it at 0, so the
models have no arc on it. The scan-shift simulation of run 58's final netlist
shifted a pattern through every chain and returned it.

Top-level read
^^^^^^^^^^^^^^

``make i2-top-read`` reads the derivative's views as ``make top-read`` does
for release 1.0 (Top-level read above), in a die of 262.656 x 173.070 um with
the block at (10.368, 10.800) um. On run 58's views every port group met its
budget and the boundary in both modes at SS and FF. Slack and use are in ps,
at SS and at FF, in the functional mode:

==============  =====  ===============  ======  ============  =============  ============
Ports           Edge   Neighbour        Budget  Top's use     Setup slack    Hold slack
==============  =====  ===============  ======  ============  =============  ============
``in_*``        west   upconverter      290     123.1, 55.3   358.6, 521.9   144.2, 63.1
``out_*``       east   predistortion    320     26.6, 14.5    456.0, 575.0   30.6, 9.3
``pkt_*`` in    west   packet router    390     116.8, 52.4   347.1, 518.5   137.7, 61.2
``pkt_*`` out   west   packet router    390     26.5, 15.5    467.7, 569.5   26.0, 10.3
``scan_*`` in   south  test controller  290     216.4, 98.5   288.9, 462.0   122.4, 54.9
``scan_*`` out  south  test controller  320     25.7, 14.9    353.1, 498.8   47.1, 15.9
==============  =====  ===============  ======  ============  =============  ============

The thinnest figure is the hold slack at FF into predistortion's registers
on ``out_*`` (9.3 ps), where release 1.0's was on ``scan_out``. The scan
inputs take the largest share of their budget, because ``scan_in[12]``
presents 26.2 fF at SS (SS model), so its register takes 180.6 ps to drive it.
Read unchanged on the model, the hand-off files give at least 57.5 ps of
setup and 45.7 ps of hold slack at SS, and 173.4 and 18.0 ps at FF.
``make i2-top-read-demo`` fails on the slowed ``out_valid`` alone, as on
release 1.0 (``out_*`` setup -68.9 ps).

Differences from release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every port keeps its edge, but the outline and the pins' positions are the
derivative's own (Outline and pins of this section).

The derivative's flow has three steps of its own (specification,
Two-iteration derivative). The chains are stitched after the final global
placement, the scan enable's buffers follow the clock gates after the tree,
and a hold ECO runs on the routed wires. None of them changes the interface,
but the order of the flip-flops in the chains is the derivative's own.

The loop is at most ``450 + g`` cycles for an input gap ``g`` across a swap
(specification, Loop), so the derivative meets the 640-cycle bound for gaps
of up to 190 cycles, against 427 for release 1.0. The latency is fixed at 159
sample periods, 79.5 an iteration.

The equivalence check proves the hand-off netlist equal to the RTL at two
iterations (run 58), as it does for release 1.0.

=============================  ========================  ======================
Figure                         Release 1.0 (run 57)      Derivative (run 58)
=============================  ========================  ======================
Iterations                     1                         2
Outline, um                    211.41 x 132.30           241.92 x 151.47
Lanes and read ports used      3                         6
SRAMs                          9 (8 pulse, 1 delay       10 (8 pulse, 2 delay
                               line)                     lines)
Cells, synthesized and placed  68,453 and 81,358         97,108 and 117,997
Latency                        80 periods                159 periods
Loop, workload and worst run   216 and 460 cycles        442 and 618 cycles
Clock arrival, SS, TT, FF      263, 194, 156 ps          290, 218, 177 ps
Power at TT, workload          64.9 mW (estimate)        82.2 mW (estimate)
Static drop, worst rail        5.8 mV, 0.83%             9.9 mV, 1.42%
Power pins on M9               19 VDD, 19 VSS            22 VDD, 22 VSS
Scan chains                    16 of 1,068 to 1,069      16 of 1,363 to 1,364
Views                          ``buyo_cfr``              ``buyo_cfr_i2``
Hand-off netlist against RTL   proved                    proved
=============================  ========================  ======================

The worst loop of each block is in its ``close_169`` run, whose input gap
lies across a swap.

Functional ECO 1 (release 1.2)
------------------------------

Release 1.2 replaces the derivative's layout by the same layout with
functional ECO 1 made on it. A top that integrates ``buyo_cfr_i2`` swaps the
views (GDS, netlist, Liberty, SPEF and constraints) for those of the ECO
under the same cell name, ``buyo_cfr_i2``, with no edit.

What changes for the top:

- ``out_i`` and ``out_q`` never carry -32768 (0x8000) on a sample with
  ``out_valid`` high. A combiner result that rounds to -32768 leaves as
  -32767 and counts in ``SAT_COMB_i`` (interface specification, Ports).
  Before the first output sample after power-up, a reset or a scan shift
  the ports' value is undefined, as before.
- ``ID`` reads 0xCF120012: bits [7:4] hold the revision, 1 after the ECO and
  0 in releases 1.0 and 1.1, so software can tell the blocks apart.
- The timing figures of the views are the ECO's own (below). The ports'
  budgets are unchanged, but the port delays in the ECO's hand-off
  constraints differ from release 1.1's by up to 1.0 ps, because they count
  from another reference flip-flop (below). Take them from the ECO's files.

What does not change: the outline, every pin's shape, layer and position,
the power pins, the abstract (``make i2-eco1-views`` compares the ECO's LEF
with release 1.1's byte for byte: sha256 72d2ac2954a102fb... for both, run 65), latency, loop, packets
and every other register. No cell of release 1.1 moved, and the clock
tree's cells and wires are the same (sign-off's frozen check). Its extracted
load is not (below).

The figures below are run 65's, in which ``make i2-signoff`` rebuilt the
derivative byte for byte and made the ECO on it.

=================================  ========================  ========================
Figure                             Release 1.1               Release 1.2 (ECO 1)
=================================  ========================  ========================
Output range, valid samples        -32768 to +32767          -32767 to +32767
``ID``                             0xCF120002                0xCF120012
Cells placed                       117,997                   118,043
Setup at SS, func and shift        +7.7, +151.1 ps           +7.7, +150.9 ps
Hold at FF (worst mode)            +8.7 ps                   +8.9 ps
Clock arrival, SS, TT, FF          290, 218, 177 ps          291, 218, 178 ps
Top-level read, thinnest figure    hold 9.3 ps at FF,        hold 8.3 ps at FF,
                                   ``out_*``                 ``out_*``
Views against sign-off             within 0.01 ps            within 0.01 ps
                                   (8 figures)               (8 figures)
Power at TT, workload              82.2 mW (estimate)        82.2 mW (estimate)
Static drop, worst rail            9.9 mV, 1.42%             9.9 mV, 1.42%
Abstract (LEF)                     release 1.1's             the same, byte for byte
Hand-off netlist against RTL       proved                    proved (patched RTL)
=================================  ========================  ========================

The read of the ECO's views at a small top (``make top-read`` in
``BLOCK=buyo_cfr_i2_eco1``) met every port group at SS and FF in both modes.
Its thinnest figure is the hold at FF into the registers at the ``out_*``
pins, 8.3 ps against 9.3 ps on release 1.1's views. The block's
clock-to-output on those pins did not move (212.4 ps on ``out_i[2]`` in both
FF models). The change is in the clock arrival that the hand-off constraints
count from, which the read also gives the neighbours' registers.

One of the ECO's new nets (``eco1_c0_q_min_out``) runs on M6 beside the
lanes' gated clock trunk (``_2520_``, behind ``u_frame.u_gate_frame``) for
about 23 um at the layer's minimum spacing, where the trunk's non-default
rule asks for twice that, and 10.5 um beside one of its branches. The
trunk's wires are unchanged, but the extraction gives it 1.35 fF more (9.53
to 10.87 fF, 2.60 fF of it coupling to the new net), so the 3,294 lane
registers of both iterations are clocked 0.9 to 1.8 ps later at FF. The mean
arrival over all registers moves from 177.50 to 177.67 ps, and the
flip-flop nearest it is another one (``u_packet.g_queue[11].entry_word[35]``
for ``u_store.region_energy[0][0][3]``), whose early and late arrivals lie
further apart (27.2 against 25.7 ps). Neither register's own arrival changed.
The constraints therefore count from 164.1 and 191.3 ps instead of 164.7 and
190.3 ps, and every port group's hold at FF moves by 0.6 to 1.0 ps. Read
with release 1.1's constraints, the ECO's models give 9.3 ps again, and
release 1.1's models with the ECO's constraints give 8.3 ps. At SS the
reference flip-flop changed too, and ``out_*`` hold rose from 30.6 to
31.6 ps.

Low-power layout (release 1.3)
------------------------------

Release 1.3 is a new layout of release 1.2's function, ``buyo_cfr_i2_lp``,
whose register enables gate the clocks of the control path's idle registers
(specification, Low-power build). A top that integrates ``buyo_cfr_i2``
swaps the views of release 1.2 for those of this layout, under the same cell
name ``buyo_cfr_i2``, with no edit (``make i2lp-views``, in
``build/buyo_cfr_i2_lp/flow/views/``).

What does not change for the top:

- The abstract. ``make i2lp-lp-abstract`` compares the layout's LEF with
  release 1.2's byte for byte and passes (sha256 72d2ac2954a102fb... for
  both, run 79): the outline, every pin's shape, layer and position, the
  pin order, the M9 power pins and the open M7 tracks. The pins are placed
  and fixed from the pin file of release 1.1's floorplan
  (``flow/buyo_cfr_i2_pins.txt``), which CI compares with the derivative's
  placed pins.
- The ports' behaviour, cycle for cycle: release 1.2's fourteen bench runs
  pass bit-exact on the new RTL, ``ID`` reads 0xCF120012, and the loop,
  latency (159 sample periods) and packets are release 1.2's.
- The port budgets and the hand-off constraints' form. The port delays in
  the files count from this layout's own clock arrival (below), so take them
  from its files, as for any new layout.
- The supply: the same grid and M9 straps, with a static drop of 1.37 %
  (9.6 mV) at TT on the workload, against 1.42 % (estimate, as before).

What changes:

- Power. At TT on the sustained workload an instance takes 69.1 mW against
  82.2 mW, and eight take about 553 mW against 658 mW. The logic takes
  32.0 mW against 45.1 mW; the ten SRAMs' 37.1 mW (estimate) do not change
  (run 79; the power recovery record has the parts).
- The clock tree. The mean arrival at the registers is 297, 223 and 182 ps
  at SS, TT and FF, against 291, 218 and 178 ps, and the Liberty models carry
  it as their clock pin's latency. A top that balanced its tree to release
  1.2's insertion delay moves the block's ``clk`` earlier by about 6 ps at
  SS and 4 ps at FF, or takes the difference off the port budgets.
- The reference flip-flop of the hand-off constraints is
  ``u_builder.digit_one[6][1][3]`` at SS (275.4 ps early, 318.0 ps late) and
  ``u_rf.g_port[1].select[4]`` at FF (169.2 and 194.6 ps).

Figures of run 79 (``make i2lp-signoff`` on a fresh clone) beside release
1.2's (run 65):

=================================  ========================  ========================
Figure                             Release 1.2 (ECO 1)       Low-power layout
=================================  ========================  ========================
Cells placed                       118,043                   109,580
Setup at SS, func and shift        +7.7, +150.9 ps           +12.6, +91.6 ps
Hold at SS, TT and FF              +20.8, +14.8, +8.9 ps     +19.6, +15.4, +10.0 ps
Clock arrival, SS, TT, FF          291, 218, 178 ps          297, 223, 182 ps
Port registers to the mean, SS     --                        18.1 ps (at most 30)
Top-level read, thinnest figure    hold 8.3 ps at FF,        hold 10.1 ps at FF,
                                   ``out_*``                 ``out_*``
Views against sign-off             within 0.01 ps            within 0.01 ps
                                   (8 figures)               (8 figures)
Power at TT, workload              82.2 mW (estimate)        69.1 mW (estimate)
Static drop, worst rail            9.9 mV, 1.42%             9.6 mV, 1.37%
Abstract (LEF)                     release 1.1's             the same, byte for byte
Hand-off netlist against RTL       proved (patched RTL)      proved (low-power RTL)
=================================  ========================  ========================

The read of the views at a small top (``make i2lp-top-read``, run 79) met
every port group at SS and FF in both modes. Slack and use are in ps, at SS
and FF, in the functional mode:

==============  =====  ===============  ======  ============  ============  ============
Ports           Edge   Neighbour        Budget  Top's use     Setup slack   Hold slack
==============  =====  ===============  ======  ============  ============  ============
``in_*``        west   upconverter      290     118.0, 52.9   344.5, 520.2  146.8, 64.6
``out_*``       east   predistortion    320     23.0, 14.1    471.4, 583.6  43.1, 10.1
``pkt_*`` in    west   packet router    390     156.9, 71.2   320.6, 501.0  126.5, 57.0
``pkt_*`` out   west   packet router    390     29.5, 15.6    400.7, 537.4  37.5, 14.5
``scan_*`` in   south  test controller  290     171.9, 78.5   291.9, 488.9  149.8, 66.7
``scan_*`` out  south  test controller  320     25.0, 14.1    377.1, 492.6  39.1, 15.7
==============  =====  ===============  ======  ============  ============  ============

The thinnest figure is again the hold at FF into the registers at the
``out_*`` pins, 10.1 ps against 8.3 ps on release 1.2's views (run 65) and
9.3 ps on release 1.1's (run 58). The full table of release 1.2's read was
not kept; release 1.1's is in the derivative's section above. Read unchanged
on the model, the hand-off files give at least 28.6 ps of setup and 46.4 ps
of hold slack at SS, and 157.1 and 18.2 ps at FF. ``make i2lp-top-read-demo``
fails on the slowed ``out_valid`` alone.

Inside the block, the flip-flops behind the new clock gates keep their
shift-mode hold checks: ``scan_en`` is left free in the flow and held only
by sign-off's modes, and ``make i2lp-lp-gate-paths`` lists the setup and
hold of the gates' enables and of the shift paths behind them at SS and FF.

SRAM check margin (release 1.4)
-------------------------------

Release 1.4 lays out all four levels again under constraints that derate the
SRAMs' setup and hold checks as well as their delays (Views above), so that
every SRAM input pin has 55 ps of hold and of setup at every corner. Its
views replace those of the earlier releases under the same cell names
(``buyo_cfr``, and ``buyo_cfr_i2`` for the derivative, ECO 1 and the
low-power layout), and the figures elsewhere on this page that name earlier
runs are those of the earlier layouts.

What does not change for the top:

- The ports' behaviour, the port budgets and the form of the hand-off
  constraints. The RTL is unchanged.
- The abstracts of ``buyo_cfr_i2``: the derivative's, ECO 1's and the
  low-power layout's LEFs are release 1.1's byte for byte (sha256
  72d2ac2954a102fb...). Release 1.0's LEF keeps its outline, every pin and
  its routing obstructions, and adds obstructions on the RVT implant layers
  (``RVTN``, ``RVTP``) over the whole block, as the derivative's has, from
  the RVT hold cells of the hold ECO on its routed wires.
- The supply grid.

What changes:

- The clock tree, and with it the clock pins' latency in the Liberty
  models. Mean arrival at the registers at SS, TT and FF:

  ==================  =====================  =====================
  Level               Before                 Release 1.4
  ==================  =====================  =====================
  ``buyo_cfr``        263, 194, 156 ps (36)  285, 214, 175 ps (88)
  Derivative          291, 218, 178 ps (65)  313, 235, 192 ps (89)
  ECO 1               291, 218, 178 ps (65)  313, 235, 192 ps (89)
  Low-power layout    297, 223, 182 ps (79)  280, 211, 172 ps (86)
  ==================  =====================  =====================

  A top balanced to the earlier insertion delay moves the block's ``clk`` by
  the difference, or takes it off the port budgets. The port delays in the
  hand-off files count from each layout's own reference flip-flop, so take
  them from the new files.
- The top-level read (``make top-read``, ``make i2-top-read``,
  ``make i2lp-top-read``) meets every port group at SS and FF in both modes
  on each level. Its thinnest figure is hold at FF: 4.0 ps at ``scan_out``
  on ``buyo_cfr`` (run 88; 9.4 ps in run 57), 6.1 ps at ``out_*`` on the
  derivative (run 89; 9.3 ps in run 58), 6.0 ps at ``out_*`` on ECO 1
  (run 89), and 11.4 ps at
  the ``pkt_*`` outputs of the low-power layout (run 86; 10.1 ps at ``out_*`` in
  run 79).
- Power at TT on the workload (estimate): 65.5 mW for ``buyo_cfr``
  (64.9 mW), 83.1 mW for the derivative (82.2 mW), 83.1 mW for ECO 1 (82.2 mW) and 68.8 mW for
  the low-power layout (69.1 mW); the static drop stays under 1.8 %.
