Derivative: floorplan decisions
===============================

The derivative's first placements (runs 37 to 47) took release 1.0's
scripts, which already place one to three iterations by rule, onto the
frozen outline, and changed them only where a placement showed a fault. Every
change applies only where lanes lie on both sides of the register file, so
release 1.0's layout does not move. Slack is setup at SS from the placed
report (``make i2-place-report``: scan flip-flops, clock gates, 5% OCV, 21 ps
uncertainty, ideal clocks), with the paths from ``scan_en`` counted apart
from run 39 on, because its tree is rebuilt with the clock tree. After the
tree and at global route the figures are the flow's own.

====  ==================================================  ==============================  ================
Run   Floorplan                                           Worst placed paths              After the tree,
                                                          (scan_en aside from run 39)     global route
====  ==================================================  ==============================  ================
37    release 1.0's rules on the derivative               -392.0 frame, -345.5 lane 0 to  -143.8, -43.3
                                                          combiner 1; 1,467 ends
38    rows under the register file blocked, but a 16 um   -357.6 allocator 1 to port 2    not run
      window at the pins
39    the whole pocket blocked                            -96.9 iteration 2's input to    not run
                                                          detector 2, -71.6 allocator 1
                                                          to port 2; 7 ends
40    iteration 2's input register in its lane fence      -155.3 allocator 1 to port 2,   not run
                                                          128 ends
41    lane fences inclusive                               -147.4 allocator 1 to port 2    not run
42    top-level logic that drives a fence joins it        -172.7 inside detector 2,       not run
                                                          -86.1 allocator 1 to port 1
43    allocators in the register file's fence             -280.0 allocator 1 to lane 2,   not run
                                                          -229.1 inside allocator 1
44    allocators free, lane fences 20 um below the        -110.3 inside the builder,      -116.3, -39.9
      register file's top, exclusive                      -94.3 inside detector 1
45    run 44 with a deeper scan-enable tree               as run 44                       -165.8, -84.8
46    run 44 with stronger scan-enable gate buffers       as run 44                       -182.2
47    run 44's settings, taken to the end                 as run 44                       see the first
                                                                                          full pass
====  ==================================================  ==============================  ================

Run 37 is the derivative under release 1.0's rules. The rows under the
register file's fence (64.9 x 8.1 um) had become a pocket, walled by the
register file's fence and both lane fences, and the placer filled it with the
cells that wanted the middle of the die: 428 of the frame unit's 1,088 cells
and 351 of combiner 1's 1,166. Combiner 1 then lay on both sides of iteration
1's lanes, and its adder tree ran across them (-345.5 ps from lane 0's
products), and the frame unit's threshold squares were stretched from the
pocket to the east fence's edge (-392.0 ps). Run 38 blocked the rows but for
a window at the clock, reset and scan-enable pins. A hard blockage stopped the
legalizer on the 31 tap cells in those rows, so the blockage is soft, which
the global placer obeys and the legalizer may use. The window then drew half
of allocator 1, and run 39 blocks the whole pocket.

That left two causes. Iteration 2's input register settled beside combiner
1, so the 140 um wire to detector 2 lay inside the detector's first multiplier
stage (-96.9 ps). In run 40 the register joins iteration 2's lane fence and
lies beside its detector. The second cause is the read taps. Each allocator
drives its three ports' select registers through about twelve levels of
logic, half of them top-level cells that synthesis made across module borders.
In release 1.0 the allocator lies against the register file's west side and
the lanes on its east side. In the derivative iteration 1's lanes stand
between its allocator and the register file, and the top-level logic could
settle only on the fences' edges (in run 41 on the register file's top edge
and the lane fence's west edge, 85 um apart), since neither fence admits it.
An inclusive lane fence (run 41) changed nothing at global placement. Joining
that logic to the fence it drives (run 42; 301 cells to the register file's,
45 and 37 to the lanes') brought it beside the port selects, but the
allocator itself stayed 32 um away behind its lanes. Putting the allocators
into the register file's fence (run 43) spread them over it, and their paths
to the lanes then missed by 280 ps. Run 44 stops the lane fences 20 um below
the register file's top instead, and each allocator settles in that room
against the register file and above its lanes, as in release 1.0. The lane
fences grow to 40.7 um deep for the same 58%.

In run 44 no path between units misses by more than 40 ps at placement. The
worst are inside the builder (-110.3 ps, a digit multiplier's partial
product), the detectors (-94.3 and -79.5 ps) and the frame unit (-86.1 ps),
all multiplier stages whose full adders drive placed wires before any repair.
Release 1.0 placed at -96.0 ps in the same way (lane fences record) and the
tree's repair closed it. These are above the 5% of the period (35 ps) aimed at
before the tree and are left to the repair, which met them: after the tree's
repair no path misses but those from ``scan_en``, and the last repair at
global route ends at +2.3 ps.

``scan_en`` in the flow's constraints is a port like any other at 709 ps,
where the clock gates' enables check against their early clock (about 240 ps
against the port budget's 330 ps reference). Its tree is built by location
and then kept from repair. On the derivative's die its gate branch reached
the delay-line gate in the south-west corner 116 ps late after the tree. A
deeper tree (run 45) made every flip-flop's enable late instead, and
stronger gate buffers (run 46) made it worse, because the level buffers'
wires, not their drive, take the time (165 ps on one 40 fF star). Neither is
kept. These paths exist only in the flow: sign-off's functional mode holds
``scan_en`` at 0, and its shift mode times them at 10 ns. Run 47 therefore
takes run 44's settings to the end, and repeats run 44 exactly up to the tree
(-116.322 ps on the same path).

Congestion
----------

The global router's reports of runs 37 and 44, on M2 to M7 with the flow's 25%
reserve and none on M6 over the SRAMs:

=====  ======  ======  ======  ======  ======  ======  ========  ==================================
Run    M2      M3      M4      M5      M6      M7      Overflow  Tightest gcell
=====  ======  ======  ======  ======  ======  ======  ========  ==================================
37     22.9%   33.4%   37.4%   24.6%   24.9%   25.4%   13        110% at (158.5, 109.4) um
44     23.8%   32.1%   38.8%   23.4%   25.7%   24.1%   9         111% at (96.9, 109.4) um
=====  ======  ======  ======  ======  ======  ======  ========  ==================================

Overflow is in tracks over the whole die, 0.1 to 0.2% of it above 100%, and
the tightest gcells lie at the lower edge of the pulse SRAM pairs, not over
the register file.

The congestion map after the tree (``make i2-congestion-picture``, which
routes the tree-stage DEF globally with OpenROAD's own router on the same
layers and reserves, no overflow there) shows where the usage lies. The file
now holds run 56's map, the release layout (derivative closure record); the
figures below were read on run 47's, which looked alike in the fence and
under the SRAMs:

.. figure:: buyo_cfr_i2_congestion.png

   Routing usage of run 56 after the tree, all layers.

The register file's fence is plainly warmer than the lanes and the logic
around it, and the SRAM channels and the band under the SRAMs are warmer
still. The map's values by region, as mean usage and the share of gcells above
90%:

=========================  ===========  ===========  ===========  ===========  ===========
Region                     All layers   M3           M4           M5           M6
=========================  ===========  ===========  ===========  ===========  ===========
Register-file fence        76%, 4.2%    79%, 32%     65%, 12%     62%, 3.8%    41%, 5.5%
Lane fences                56%, 0.1%    60%, 6%      46%, 1%      33%, 0.2%    20%, 2.2%
Logic west and east        55%, 0%      59%, 6%      37%, 0.2%    32%, 0%      18%, 1.9%
Band under the SRAMs       77%, 8.1%    56%, 8%      79%, 31%     43%, 1.6%    57%, 16%
SRAM channels              82%, 22%     90%, 72%     76%, 61%     70%, 13%     38%, 2.5%
=========================  ===========  ===========  ===========  ===========  ===========

M7 reads about 70% everywhere on this map, the reserved tracks counting as
used. The read ports' fabric loads M3 and M4 in the fence, where the trees'
gates and their short wires lie, far more than M5 to M7, which the statement
of work named as the risk. M5 to M7 over the fence stay below 90% but for 4%
of gcells, and no gcell there overflows at global route. The fence therefore
keeps release 1.0's 50% and its rectangle for the first full pass, and the
detailed router's result over it (first full pass record) decides whether it
must open further. A lower density would also widen the fence and lengthen
every read.
