Runs
====

Every full-size run of the layout flow, newest last. Slack is setup at SS
and hold at FF, with ideal clocks before the tree; overflow is the global
placer's final overflow, area the standard cells' after the stage. Records of
the runs that decided something are beside this file.

====  ===================================  =======  ========  ========  ========  ========  ====  =========  ==============================
Run   What changed                         Stage    WNS (ps)  TNS (ps)  Hold WNS  Overflow  DRC   Area um2   Record
====  ===================================  =======  ========  ========  ========  ========  ====  =========  ==============================
1     first placement, LVT synthesis       place    -217.5    -21,437                         --                flow_bringup.rst
2     barred cells from the floorplan on   place    -68.5     -3,773                          --                flow_bringup.rst
3     LVT, medium effort, density 0.62     place    -45.8     -1,130    -11.4     0.098     --    19,745     placement_thresholds.rst
4     LVT and SLVT in synthesis            place    -111.5    -47,915   -13.4     0.099     --    19,344     placement_thresholds.rst
5     high synthesis effort                place    -75.9     -9,293    -12.9     0.099     --    19,611     placement_thresholds.rst
6     placement density 0.70               place    -47.7     -3,535    -13.9     0.098     --    19,701     placement_thresholds.rst
7     first RTL commit, two iterations     place    -103.9    -7,583    -14.1     0.099     --    19,793     scan_flop_sizing.rst
8     scan flops free for repair           place    -72.6     -151                          --               scan_flop_sizing.rst
9     FAx1 barred in synthesis             place    -53.7     -658      -13.0     0.098     --    21,178     scan_flop_sizing.rst
10    one iteration                        place    -123.0    -4,422    -14.1     0.098     --    15,383     place_one_iteration.rst
====  ===================================  =======  ========  ========  ========  ========  ====  =========  ==============================

Runs 1 and 2 had earlier RTL than runs 3 to 6, which share one copy of it.
Runs 7 to 9 have the first committed RTL, and run 10 the commit that set one
iteration.
