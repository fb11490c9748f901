Thresholds, effort and density, judged at placement
===================================================

The first full-size synthesis came to about 97,000 cells with LVT alone and
missed its own estimate by 31 ps, but only on the packet outputs, where the
estimate charges the whole clock tree to the port. The question was which
thresholds synthesis should get, at which effort, and how dense placement
should pack. Each idea was run once through detailed placement on the same
copy of the RTL, at 8 threads, and judged by placed setup slack at SS with
ideal clocks. Placement repairs design rules but not timing, so the slack
shows what the RTL and synthesis leave.

==========================  ======  ==========  ===========  ========  ========  =========
Run                         Cells   SLVT synth  SLVT placed  WNS (ps)  TNS (ps)  Endpoints
==========================  ======  ==========  ===========  ========  ========  =========
LVT, medium effort, 0.62    97,161  0.0%        12.2%        -45.8     -1,130    103
LVT and SLVT, medium, 0.62  91,299  22.1%       15.4%        -111.5    -47,915   2,748
LVT, high effort, 0.62      94,560  0.0%        14.0%        -75.9     -9,293    640
LVT, medium, density 0.70   97,161  0.0%        12.0%        -47.7     -3,535    350
==========================  ======  ==========  ===========  ========  ========  =========

With SLVT available, synthesis met its estimate with fewer and smaller cells,
but the layout lost much more than that, and the floorplan's timing repair
already takes SLVT where a path needs it (12% of cells after placement). High
effort traded the same way. A denser placement gained nothing. So synthesis
gets LVT alone at medium effort, and placement keeps a density of 0.62; the
remaining paths are for the RTL.

Worst paths of the first run, by module (start -> end):

==========  =========  ========  ==============================================
Worst (ps)  Endpoints  TNS (ps)  Start module -> end module
==========  =========  ========  ==============================================
-45.8       36         -442      u_adapter -> u_adapter.u_multiplier
-38.8       16         -262      u_builder -> u_builder
-29.0       2          -36       iteration 1 u_detector -> u_detector
-27.1       6          -72       u_adapter.u_multiplier -> u_adapter.u_multiplier
-25.6       10         -47       u_store -> u_builder
-20.2       3          -28       u_rf.g_port[2] -> iteration 1 g_lane[2]
==========  =========  ========  ==============================================

The worst endpoint is ``u_adapter.multiply_b[1]`` to
``u_adapter.u_multiplier.part[1][19]``: the multiplier's first stage takes its
operand registers from the adapter through a wide fan-out.
