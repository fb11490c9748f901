Runs
====

Every full-size run of the layout flow, newest last. Slack is setup at SS
and hold at FF, with ideal clocks before the tree; from the tree on, hold is
the worst over SS and FF, and slack at the final stage comes from extracted
wires. Overflow is the global placer's final overflow up to placement and
the global router's tracks over capacity after it; DRC counts the detailed
router's violations. Area is the design area that the flow reports after the
stage, SRAMs included. Records of the runs that decided something are beside
this file.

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
11    first clock tree                     cts      -87.8     -91,363   +0.5                --               clock_tree.rst
12    scan_en tree by location             cts      -97.2     -14,731   +1.9                --               clock_tree.rst
13    scan_en tree dont_touch              cts      -221.0    -1.95M    +0.9                --               clock_tree.rst
14    clock gates sized by load            cts      -203.4    -461,632  +1.4                --               clock_tree.rst
15    scan_en pin beside clk               cts      -39.0     -1,901    +6.3                --               clock_tree.rst
16    frame gates on own buffers           cts      -42.5     -4,573    +3.1                --               clock_tree.rst
17    scan_en roots for flops and gates    cts      -32.8     -2,072    +7.8                --               clock_tree.rst
18    repair closes ends within reach      cts      -4.8      -4.8      +9.2                --               clock_tree.rst
19    first route, M6 reserve 25%          final    +15.0     0         +2.0      48        0     16,022     first_route.rst
20    M6 reserve 10%                       grt      +9.6      0                   12        --    16,015     first_route.rst
21    M6 reserve 0                         grt      +8.8      0                   0         --    16,015     first_route.rst
22    run 21 to the final report           final    +12.2     0                   0         0     16,015     first_route.rst
23    control-path RTL (2eb3015)           final    +19.2     0         +2.5      1         0     16,154     layout_after_rtl_fixes.rst
24    datapath RTL too (2c85090)           final    +9.8      0         +8.4      2         0     16,648     layout_after_rtl_fixes.rst
25    SRAM gates hung after the tree       final    +14.8     0         -4.2                0     16,670     sram_clocks.rst
26    same, on the nearest cell            final    +10.0     0         +2.5                0     16,663     sram_clocks.rst
27    run 24 again, SRAM check by branch   final    +9.8      0         +8.4      2         0     16,648     sram_clocks.rst
28    run 27 again, settings' comments     final    +9.8      0         +8.4      2         0     16,648
29    run 27 again, hook's comments        final    +9.8      0         +8.4      2         0     16,648
30    M8 both nets in every M6 gap         final    +10.4     0         +4.7      6         0     16,667     power_grid.rst
31    run 30 in build/flow, signed off     final    +13.1     0         +4.3      6         0     16,667     signoff.rst
32    lanes fenced over the RF's height    place    -76.3     -1,227                          --               lane_fences.rst
33    lane fence from the south edge       final    +1.4      0         +5.4      26        0     16,775     lane_fences.rst
34    lanes and combiner fenced            grt      +3.3      0                   34        --    16,726     lane_fences.rst
35    run 33 from a clean checkout         final    +9.8      0         +4.3      26        0     16,775     signoff.rst
36    release 1.0, clean checkout          final    +9.8      0         +4.3      26        0     16,775     release_1_0.rst
48    release 1.0 after the derivative     final    +9.8      0         +4.3      26        0     16,775     release_1_0.rst
57    release 1.0 in release 1.1           final    +9.8      0         +4.3      26        0     16,775     release_1_1.rst
59    release 1.0, release 1.1's commit    final    +9.8      0         +4.3      26        0     16,775     release_1_1.rst
====  ===================================  =======  ========  ========  ========  ========  ====  =========  ==============================

Runs 1 and 2 had earlier RTL than runs 3 to 6, which share one copy of it.
Runs 7 to 9 have the first committed RTL, and runs 10 to 22 the commit that
set one iteration, on the same placement from run 11 on (run 15 moved the
``scan_en`` pin). Run 23 has the control-path changes alone, and runs 24 to 27
both changes, with an outline of 211.41 x 132.30 um derived from their
netlist; runs 28 and 29 repeated run 27 because comments in the settings and
in a hook changed, and gave the same figures. Hold of run 19 is sign-off's at
FF (functional mode), that of runs 23, 24 and 27 to 30 the final report's at
FF; run 22's was not kept. Run 30 is run 29 with M8 straps every 5.4 um
and M9 straps every 10.8 um. Slack of runs 25 and 26 comes from the timing
views' sessions at SS and FF.
Run 31 is the committed flow of fb1af8d (4968c55's layout with a report step
added to the final stage) on the RTL of 2c85090; its slack and hold are
sign-off's (SS setup, FF hold, extracted afresh), and it gave SIGNOFF PASS,
as 4968c55's layout had with the same figures.
Runs 32 to 34 give the lanes a fence beside the register file's on the RTL
of 2c85090 and the same netlist; slack of 33 is the final report's (SS setup,
FF hold). Run 35 is commit 6e397f7 built by ``make signoff`` in a fresh clone
with an empty build folder; its final DEF equals run 33's byte for byte, and
its slack and hold are sign-off's.
Run 36 is release 1.0, commit 1473ea0, built by ``make signoff`` in a fresh
clone with an empty build folder and then judged by ``signoff run --release``
on the same build; its final DEF equals run 33's byte for byte, and its
slack and hold are sign-off's.
Run 48 is release 1.0 at commit 5e12ba5, once the derivative's scripts had
landed, built by ``make signoff`` in a fresh clone with an empty build folder:
SIGNOFF PASS, its final DEF equal to run 36's byte for byte, and the figures
it recorded equal to the committed ``runs/signoff.csv``.
Run 57 is release 1.0's block in release 1.1, at commit 6b765eb, built the
same way: SIGNOFF PASS, its final DEF equal to run 36's byte for byte, and
the same figures. Run 59 is the same at 03a96c9, whose build scripts are
release 1.1's.

Two-iteration derivative
------------------------

The derivative ``buyo_cfr_i2`` (release 1.0's RTL with ``CFR_ITERATIONS =
2``, outline 241.92 x 151.47 um) runs in ``build/buyo_cfr_i2`` on 7 threads.
Placed slack is the worst path at SS with ideal clocks but for those from
``scan_en``, whose tree the clock-tree stage rebuilds. Slack after the tree
and at global route is the flow's own, which the ``scan_en`` paths lead in
every run (they are timed at the functional period only in the flow's
constraints). Area is the design area after global route.

====  ====================================  ========  ========  ========  ========  ========  ====  =========  ==============================
Run   What changed                          Placed    Tree      Global    Final     Overflow  DRC   Area um2   Record
                                                                route
====  ====================================  ========  ========  ========  ========  ========  ====  =========  ==============================
37    release 1.0's rules                   -392.0    -143.8    -43.3               13              22,190     derivative_floorplan.rst
38    rows under the fence blocked,         -357.6                                                             derivative_floorplan.rst
      window
39    whole pocket blocked                  -96.9                                                              derivative_floorplan.rst
40    input register in its lane fence      -155.3                                                             derivative_floorplan.rst
41    lane fences inclusive                 -147.4                                                             derivative_floorplan.rst
42    top-level logic joins its fence       -172.7                                                             derivative_floorplan.rst
43    allocators in the RF fence            -280.0                                                             derivative_floorplan.rst
44    lane fences 20 um short of RF's top   -110.3    -116.3    -39.9               9               22,367     derivative_floorplan.rst
45    run 44, deeper scan_en tree           -110.3    -165.8    -84.8                                          derivative_floorplan.rst
46    run 44, stronger scan_en gate tree    -110.3    -182.2                                                   derivative_floorplan.rst
47    run 44 to the end, signed off         -110.3    -116.3    -39.9     +5.4      9         0     22,367     derivative_first_pass.rst
49    chains stitched after the final       -56.9                         -3.33     2         0                derivative_closure.rst
      placement; enable buffers follow
      their gates after the tree
50    49 with iteration fences, 50%         -44.0                         -42.05    18        0                derivative_closure.rst
51    49 with iteration fences, 65%         -36.5                         -36.80    11        0                derivative_closure.rst
52    49, large gate's enable buffer        -56.9                         +13.2     3         0                derivative_closure.rst
      halfway from the root
53    52 with a hold ECO after routing      -56.9     -92.1     -18.9     +14.5     3         0     22,409     derivative_closure.rst
54    run 53 from a fresh clone, whole      -56.9     -92.1     -18.9     +14.5     3         0     22,409     derivative_closure.rst
      sign-off: six scan outputs without
      a buffer
55    53, every scan port buffered after                                  +4.26     0         0                derivative_closure.rst
      stitching
56    53, scan outputs buffered after       -57.0     -92.9     -5.5      +7.7      1         0     22,225     derivative_closure.rst
      stitching
58    run 56 from a fresh clone             -57.0     -92.9     -5.5      +7.7      1         0     22,225     release_1_1.rst
60    run 56 at release 1.1's commit        -57.0     -92.9     -5.5      +7.7      1         0     22,225     release_1_1.rst
====  ====================================  ========  ========  ========  ========  ========  ====  =========  ==============================

Run 47's final slack is sign-off's at SS (functional mode); its hold at FF
is +7.0 ps, and sign-off gave SIGNOFF PASS. The final slack of runs 49 to 51
is the flow's own (its final report, ``scan_en`` included); that of runs 52
and 53 is sign-off's at SS from ``signoff run --only slack``, whose hold at FF
read -1.6 ps (run 52) and +9.6 ps (run 53). The tree and global-route slack
of runs 49 to 52 was not kept; each of them rebuilt the same build folder.
Runs 50 and 51 are commit 8130ffe, reverted in 500f962. Run 54 rebuilt run
53 byte for byte in a fresh clone, and its whole sign-off failed on the scan
outputs (electrical, ``port_buffers``). Run 55's final slack is the flow's
own, and its earlier figures were not kept; its whole sign-off failed the
structure check on the scan inputs. Run 56 is the derivative of release 1.1:
its final slack is that of its whole sign-off (SIGNOFF PASS, hold +8.7 ps at
FF), and its tree and global-route slack are the flow's own, read again in
run 58. Run 58 rebuilt run 56 byte for byte from a fresh clone of 6b765eb and
gave SIGNOFF PASS with the same figures, and run 60 did the same from one
of 03a96c9. Run 45 was stopped in detailed
routing and run 46 after the tree. Run 47 repeats run 44 exactly up to global
route.

Functional ECO 1 on the derivative
----------------------------------

Each run starts from the derivative's final database (run 56's layout, as
runs 60 and 65 rebuilt it) and changes it with ``eco/eco1_layout.tcl``.
Slack is sign-off's at SS, setup, at the worst register input that the ECO
changed, and then over the whole block; hold is at FF. "Other nets" counts
nets outside the plan whose wires the route changed.

====  ====================================  =====  ====  ======  ========  ========  =======  ====  ==============================
Run   What changed                          Cells  Nets  Other   ECO ends  Block     Hold FF  DRC   Record
                                                         nets    setup SS  setup SS
====  ====================================  =====  ====  ======  ========  ========  =======  ====  ==============================
61    detect at the ``y`` registers'        30     101   4, 3,   -85.9     -85.9     +8.7     0     eco1.rst
      inputs; other nets under                           then 0
      dont_touch, routed first, then held
62    61, bits read ahead of buffers and    30     103   0       -165.0    -165.0    +8.7     0     eco1.rst
      delay cells, stronger gates
63    detect on the ``total`` registers;    46     145   0       +88.4     +7.7      +8.9     0     eco1.rst
      sites out of blockages and fences
65    63 from a fresh clone, whole          46     145   0       +88.4     +7.7      +8.9     0     release_1_2.rst
      sign-off
====  ====================================  =====  ====  ======  ========  ========  =======  ====  ==============================

Run 61's slack is that of ``signoff run --only slack``; runs 62 and 63 were
timed in OpenROAD with the parasitics of ``signoff run --only parasitics``
(the same figures as sign-off's on run 61), and run 63's layout is the one
that run 65 rebuilt byte for byte and signed off. Release 1.0's block was
rebuilt from a fresh clone in run 64 (the same final DEF as run 36, SIGNOFF
PASS, release_1_2.rst).

Low-power layout of the derivative (release 1.3)
------------------------------------------------

``buyo_cfr_i2_lp``: release 1.2's function with register enables and
inferred clock gates, on release 1.1's floorplan. Runs 66 to 71 are the
layouts of the power recovery, whose record gives each one's power, hold
cells and cells placed; slack there is sign-off's at SS (setup) and FF
(hold) where a whole or partial sign-off ran, and the flow's own otherwise.

====  ====================================  =======  ========  ========  =====================================  ======================
Run   What changed                          Stage    Setup SS  Hold FF   Result                                 Record
====  ====================================  =======  ========  ========  =====================================  ======================
66    enables in the RTL, gates of 8 to 32  final    +21.2     +8.8      logic 33.85 mW, 123,116 cells placed   power_recovery.rst
      bits from every enable
67    66, chains stitched again by clock    final    flow:               hold cells 19,741 to 7,152             power_recovery.rst
      leaf after the tree                            -2.5 at
                                                     the SE
68    67, four gates to a scan enable leaf  final    flow:               the netlist failed the workload        power_recovery.rst
                                                     -20.1
69    68, scan enable branches in BUFx24    final    flow:               dropped (-47.4 at global route)        power_recovery.rst
                                                     -18.6
70    68 with the chain fix, the flow's     final    -6.6      +9.3      logic 32.12 mW, 111,803 cells          power_recovery.rst
      scan_en budget 100 ps shorter
71    70 and a setup ECO on the routed      final    +3.3      --        111,806 cells                          power_recovery.rst
      wires (flow's figure)
76    71 from a fresh clone, whole          final    +16.0     +10.7     SIGNOFF PASS, logic 31.92 mW; pins     release_1_3.rst
      sign-off                                                           not release 1.1's, abstract differs
79    pins placed and fixed from release    final    +12.6     +10.0     SIGNOFF PASS, logic 32.04 mW;          release_1_3.rst
      1.1's floorplan; fresh clone                                       abstract equal to release 1.2's
====  ====================================  =======  ========  ========  =====================================  ======================

Run 79's placement, with the pins where release 1.1 has them, misses by
201.2 ps before the tree (allocator of iteration 1 into the register file's
port-1 selects); the repair after the tree closes it. Its final DEF
(249578fb...) is the same in run 79, in a layout of the same commit in the
working build, and in CI on a clean clone of that commit.

SRAM check margin (release 1.4)
-------------------------------

Every level laid out again with the SRAM's setup and hold checks derated by
1.10 (release_1_4.rst). Slack is sign-off's (setup at SS, hold at FF over
both modes) where a sign-off ran, and the flow's own, after the routed hold
ECO, otherwise; "SRAM hold" is the worst hold at FF into an SRAM pin, with
the 55 ps requirement.

====  ====================================  ===========  ========  ========  =========  ================================
Run   What changed                          Level        Setup SS  Hold FF   SRAM hold  Result
====  ====================================  ===========  ========  ========  =========  ================================
81    the SRAM's check derates in every     release 1.0  --        --        -4.8       pins moved (168 of 235)
      constraint file                                                        (flow)
81    the same                              derivative   flow      flow      +13.5      pins moved; ECO 1 on it +13.5
                                                         +1.9      +10.0     (flow)     (flow)
81    the same                              low-power    flow      flow      +16.6      pins kept since release 1.3
                                                         +16.4     +10.5     (flow)
82    81 and the routed hold ECO            release 1.0  flow      flow      --         hold ECO -4.86 to +9.92 ps; pins
                                                         +7.5      +9.9                 still moved
83    pins kept from the released layouts   all four     --        --        --         release 1.0's clock check failed
                                                                                        (sram_clocks.rst)
84    an SRAM gate's own branch trimmed     release 1.0  +8.8      +8.8      +13.7      SIGNOFF PASS; abstract adds the
      after the tree; whole sign-off                                                    RVT layers
85    whole sign-off                        derivative   +5.9      +8.8      +8.8       SIGNOFF PASS; abstract equal
85    ECO 1 on run 85's derivative          ECO 1        --        --        --         SIGNOFF FAIL: slew 320.5 ps
                                                                                        against 320 at an ECO OR
86    whole sign-off                        low-power    +19.9     +10.4     +15.4      SIGNOFF PASS; abstract equal
87    ECO 1's OR between its drivers and    ECO 1        --        --        --         cut off by the machine's
      its load (c490d0e)                                                                replacement
88    fresh clone of c490d0e                release 1.0  +8.8      +8.8      +13.7      SIGNOFF PASS; DEF as run 84
89    the same                              derivative   +5.9      +8.8      +8.8       SIGNOFF PASS; DEF as run 85
89    the same                              ECO 1        +1.8      +8.8      +8.8       SIGNOFF PASS (29); DEF as CI
90    the same                              low-power    --        --        --         DEF as run 86; stopped before
                                                                                        its sign-off
====  ====================================  ===========  ========  ========  =========  ================================

The records of these runs are in release_1_4.rst.
