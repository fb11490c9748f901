Lane fences
===========

The floorplan check now measures each lane's distance from the register
file's fence (specification, Sizes and margins). On run 31's placement lanes 0
and 1 lay against the fence's east side, but lane 2 lay east of them, beside
the combiner, with 2% of its cells within the reach of 41.5 um and its median
cell 62.2 um away. Its read paths closed, so the miss was one of arrangement:
the placer pulled lane 2 toward the combiner and the outputs, past the other
two lanes.

We gave the lanes an exclusive fence of their own against the register
file's east side (``flow/macros.tcl``), sized for 58% utilization, and let the
buffers that drive it join it before each legalization as those of the
register file's fence do (``flow/region.tcl``). Three placements were tried
from the same netlist:

====  =============================================  ===========  ==========  ============  ===========
Run   Lane fence                                     Placed WNS   After tree  Global route  GR overflow
====  =============================================  ===========  ==========  ============  ===========
31    none (lanes left to the placer)                -15.1 ps     -9.6 ps     +7.1 ps       6
32    lanes, over the register file's height         -76.3 ps     not run     not run       not run
33    lanes, from the south core edge up             -96.0 ps     -5.2 ps     +4.7 ps       26
34    lanes and the combiner, from the south edge    -82.0 ps     -26.0 ps    +3.3 ps       34
====  =============================================  ===========  ==========  ============  ===========

Slack is setup at SS from the flow's reports (after the tree, the repair's
last line). Overflow is the total over the global route's congestion report,
in tracks; every edge over capacity has free tracks left. In run 32 the combiner settled in the 8 um strip under the lane
fence, and the worst paths ran from lane 2's product registers into the
combiner (-76.3 ps, 26 ends). Run 33 takes the lane fence down to the south
core edge, so the combiner settles east of the lanes, toward the outputs. Its
placement misses further before repair, but the tree stage's repair ends
better than run 31's, and global route meets setup. Putting the combiner into
the fence as well (run 34) left more to repair and more overflow, so the flow
keeps run 33's fence. Run 33's lanes, at placement:

=====  ===================  ===============  ==========================
Lane   Cells within reach   Median distance  Farthest operand register
=====  ===================  ===============  ==========================
0      100% of 3,600        20.2 um          32.3 um
1      100% of 3,609        19.5 um          34.9 um
2      99% of 3,613         22.2 um          38.1 um
=====  ===================  ===============  ==========================

The lane fence is 39.6 x 73.7 um, 58.6% full at placement and 60.3% after
routing. Run 33 routed with 0 router violations, and the flow's final report
gave +1.4 ps of setup at SS and +5.4 ps of hold at FF. The sign-off figures
of the layout are in the record of the sign-off from a clean checkout.

``make check-floorplan-demo`` squeezes lane 0 into the north-west corner of a
copy of the placed DEF, and the check fails on it::

    lane g_iter[0].g_lane[0]     FAIL  0% of 3600 cells within 41.5 um of the fence (50% needed), median 89.5 um, operand register at most 111.5 um
    check-floorplan-demo: the check failed on the moved lane, as it must

Not tried: a lane fence on the north side of the register file, where the
gap under the pulse SRAMs is 12 um, and fences at other utilizations.
