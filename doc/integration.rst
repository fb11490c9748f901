Integration notes
=================

Buyo-CFR is hardened flat as one block, ``buyo_cfr``, for one transmit path.
The radio unit carries eight instances, one per path, each in the transmit
path's row with the sample input on its west edge and the sample output on its
east edge. This page gives what the top level needs beyond the interface
specification.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/flow/views/``:

===================  ========================================================
View                 Contents
===================  ========================================================
GDS                  the merged layout, cells and SRAMs included
LEF                  the abstract, with pins on M4 to M6 and power on M9, and
                     every reserved M7 track left open
Liberty, SS and FF   timing models written one corner a session, from
                     constraints without a driving cell
Netlist              the routed netlist with scan stitched
SPEF                 parasitics of the routed nets
SDC, by mode         hand-off constraints, ``func`` and ``shift``, at SS and at
and corner           FF, which stand alone (Hand-off constraints below)
===================  ========================================================

Figures that rest on the SRAMs' typical-only Liberty view are estimates.

Clock and reset
---------------

The block has one clock, ``clk``, at 1.41 GHz (709 ps) in functional use and
100 MHz in scan shift. Its tree is built inside the block, and the Liberty
views carry its insertion delay, so the top balances the port's arrival
against the views' latency. ``rst_n`` is asynchronous and can be driven from
any domain. It is synchronized inside, and its timing is bounded by a
maximum delay of 300 ps from the port. The specification gives the edges at
which the ports stop and start accepting around a reset (Reset section).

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
they are:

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
and the output slack is 0.1 to 11.6 ps smaller, because the sign-off
constraints share the clock path with the reference flip-flop and recover
its common pessimism (run record on the hand-off constraints).

Routing and power
-----------------

The block routes signals on M2 to M7. Every third M7 track, counted from the
die's west edge and starting with the first (64 nm pitch), is reserved for
the SoC buses that cross the block, and the block draws nothing on it. M8 and
M9 carry the block's power straps, and the power pins are M9 straps 1.6 um
wide, each net's at a 10.8 um pitch, with VDD and VSS alternating. The static
drop inside the block is held to the 3% a rail of the specification, so the
top's own share of the drop budget must be agreed with it, because the two
add.

Scan
----

Every flip-flop except the four of the reset synchronizer is a scan
flip-flop, stitched into 16 chains of equal length by location, from
``scan_in[k]`` to ``scan_out[k]``. The scan flip-flop (SDFH) has only an
inverted output, so data inverts at every stage of a chain. ``scan_en`` is
held at 0 in functional use, and it also enables every clock gate in shift.
