First routed layout
===================

Run 18's tree went through global route with repair, detailed route, fill
cells and the final report, on today's placement (run 10's RTL). Detailed
routing took 10 to 15 seconds on 8 threads and left no violation. The antenna
steps after both routes ran and found nothing, since the ASAP7 technology LEF
states no antenna rules; that check says nothing about antennas in silicon.

Global route overflow
---------------------

The first global route ended with 48 tracks of overflow, 37 of them on M6::

    M6              413041        160077           38.76%             2 /  0 / 37
    Total          3374786        976694           28.94%             4 /  0 / 48

The router counted them against the capacity less its reserve, and every one
of the 46 edges still had free tracks.

Every gcell edge over the capacity lay over the north SRAM row, most of them
along the pin edges of the east pair (x = 141.4 and 157.9 um), and the nets
on them were the builder's and the store's, crossing the pairs east to west.
Over a macro M6 is the only layer that runs east-west, the M6 straps already
take part of it, and the stock reserve of 25% for the detailed router's pin
access took another quarter, though there are no pins there. With M6 at 10%
the overflow fell to 12; with no reserve on M6 it was 0, and detailed routing
stayed clean. The reserve stays 25% on M2 to M5 and M7.

========================  ========  ==========  ===========  ===============
Global route              Overflow  WNS (ps)    DRC after    Area (um2)
========================  ========  ==========  ===========  ===============
M6 reserve 25% (run 19)   48        +11.3       0            16,015
M6 reserve 10% (run 20)   12        +9.6        not routed   16,015
M6 reserve 0 (run 21)     0         +8.8        0            16,015
========================  ========  ==========  ===========  ===============

Area is the design area that the flow reports, SRAMs included (3,160 um2).
The router's report still names the corner over the east pair as the
tightest area (116% of what detailed routing can fill, over 0.6% of the
die), which detailed routing cleared.

Sign-off's timing on the routed layout
--------------------------------------

``signoff run --only slack,electrical,clocks`` on run 19's final DEF
(``build/signoff/slack``), with parasitics extracted afresh:

=========================  ===========  ===========  ===========
Figure                     SS           TT           FF
=========================  ===========  ===========  ===========
Setup, func (ps)           +21.6        +170.5       +198.0
Hold, func (ps)            +16.9        +13.9        +2.0
Removal, shift (ps)        -45.1        -35.2        -29.7
Clock latency (ps)         246          184          150
=========================  ===========  ===========  ===========

Clock skew 26.8 ps, port skew 13.8 ps and clock-pin slew 29.1 ps passed the
clocks check (10 of 10), and electrical passed 13 of 13. The one failure is
the removal check from ``rst_n`` into the reset synchronizer in the shift
mode: the shift constraints give every input, ``rst_n`` included, a minimum
input delay of 0 and no exception, where the functional constraints bound
``rst_n`` as asynchronous (``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``). That is a matter for the shift constraints, not
for the layout.

The flow's own drop analysis in the final report gave 50.9 mV on VDD at SS
(0.63 V), with the supply taken at the M9 pins; sign-off's ir check, which
feeds the grid at its own sources, was not run.
