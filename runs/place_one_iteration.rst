First placement with one iteration
==================================

The first synthesis count (97,399 cells with two iterations) set
``ITERATIONS`` to 1. This run takes the RTL of that commit through synthesis,
floorplan and placement with the settings decided before: LVT synthesis at
medium effort, density 0.62, scan flops free for repair. Figures are at SS
with ideal clocks; placement repairs design rules, not timing.

========================================  ===================================
Synthesized cells                         70,851 (14,459 flip-flops), 9 SRAMs
Synthesis area                            13,722.9 um2
Die, core                                 208.12 x 129.87 um (1.602:1), 203.80 x 125.55 um
Utilization at the start, after placing   58.0%, 60.1%
Fence                                     14.7% of the core, 52.3% full
SLVT                                      0% synthesized, 9.6% placed
Placed WNS, TNS, failing endpoints        -123.0 ps, -4,422 ps, 362
Hold WNS before the tree                  -14.1 ps
Global placement overflow                 0.098
Cell area after placement                 15,383 um2
Floorplan and scan check                  PASS, all 20 checks
========================================  ===================================

===========  =========  ========  ===================================================
Worst (ps)   Endpoints  TNS (ps)  Start module -> end module
===========  =========  ========  ===================================================
-123.0       40         -715      u_adapter -> u_adapter
-62.2        2          -81       u_packet -> u_packet
-51.1        20         -321      u_builder -> u_builder
-41.1        16         -212      g_iter[0] g_lane[1] -> g_lane[1]
-38.1        117        -1,393    u_store -> u_builder
-37.8        16         -328      u_frame -> g_iter[0] u_detector
-32.5        64         -775      u_adapter -> u_builder
-30.4        9          -126      (top) -> u_store (scan_en into SE pins)
-30.3        5          -84       u_frame -> u_frame
-24.8        1          -25       u_rf.g_port[1] -> g_iter[0] g_lane[1]
===========  =========  ========  ===================================================

The worst path runs from ``u_adapter.issue[2]`` through ten levels of the
multiplier's operand choice into ``u_adapter.multiply_a[11]``, with two AND4x1
cells driving 11 and 8.5 fF (92 and 104 ps). The packet path goes from
``u_packet.command_data[38]`` to ``u_packet.store_word[13]``; the builder's
from ``quarter_high`` into ``total``; the lane's from the operand register
``word[15]`` into ``ii_low``. ``scan_en`` is timed only because the flow leaves
it free; sign-off holds it at 0 in the functional mode.

The flow's optional repair after placement, tried on this run as a measure of
logic depth, left -67.3 ps, so the adapter's operand choice needs an RTL
change, such as a registered one-hot select.
