Integration notes
=================

Buyo-CFR is hardened flat as one block, ``buyo_cfr``, for one transmit path.
The radio unit carries eight instances, one per path, each in the transmit
path's row with the sample input on its west edge and the sample output on its
east edge. This page gives what the top level needs beyond the interface
specification.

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
``build/flow/views/``. None of them is kept in the repository, since they are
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
SPEF, SS and FF      parasitics of the routed nets
SDC, by mode         hand-off constraints, ``func`` and ``shift``, at SS and at
and corner           FF, which stand alone (Hand-off constraints below)
===================  ========================================================

Each Liberty model is written with only its own corner loaded, because with
several corners loaded the fast model takes the slow corner's clock-to-output
and would hide hold misses at the top. The constraints that the models are
written from have no driving cell on the ports, so that no driver delay is
counted into the model's arcs.

The parasitics of the views come from the layout tool's extraction, with
the platform's rules. On this layout it gives about 10% more wire capacitance
than the extraction that sign-off uses, so the views' own timing sessions
read +1.4 ps of setup slack at SS where sign-off reads +9.8 ps, and +2.7 ps
of hold slack at FF where sign-off reads +4.3 ps. The Liberty models and the
hand-off constraints' clock arrivals are written from these parasitics.

The abstract check (part of ``make views``) fails unless the abstract, the
netlist and both Liberty models name the same pins with the same directions,
the abstract has M9 power pins for VDD and VSS, and no M7 shape of the
abstract comes near a reserved track. ``make check-abstract-demo`` shows it
failing on a model with one pin's direction turned round. The equivalence
check (``make equivalence``) proves the hand-off netlist equal to the RTL,
with ``scan_en`` at 0.

The SRAMs have a typical-only Liberty view, which the constraints derate by
10% either way at every corner. Every figure on this page that depends on
paths through the SRAMs, their power or the static drop is therefore an
estimate, and so are the SRAM arcs of the Liberty models. Each model says so
in its header.

Clock and reset
---------------

The block has one clock, ``clk``, at 1.41 GHz (709 ps) in functional use and
100 MHz in scan shift. Its tree is built inside the block from the ``clk``
port on the south edge, and the SRAMs' clock pins hang on the same tree as
the flip-flops. The insertion delay from the port to the registers, on the
extracted layout of run 36, is:

======  ========================  =============================
Corner  Mean arrival at the       Arrival at the reference
        registers, ps             flip-flop, early to late, ps
======  ========================  =============================
SS      263                       239.8 to 279.0
TT      194
FF      156                       142.5 to 165.0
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
SS      239.8              279.0
FF      142.5              165.0
======  =================  ================

At SS, for example, the functional input budget of 290 ps becomes an input
delay of 569.0 ps at most and 239.8 ps at least against ``clk`` at the port.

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
