Faults found while the layout scripts were brought up
=====================================================

Each of these was found by reading the database or the project's floorplan
check, not by the flow, which ran through without an error in every case.

Full M7 track grid
------------------

The platform's ``config.mk`` sets ``MAKE_TRACKS`` with a plain assignment
after the design's, so the floorplan read the platform's tracks and every
reserved M7 track kept its grid. The check on the DEF showed it::

    reserved M7 track grid       FAIL  1 M7 grids, one at x = 0.016

``flow/config.mk`` now overrides the variable, and the DEF has two M7 grids
at three times the pitch, offsets 0.080 and 0.144 um. The routing blockages on
the reserved tracks were there in both cases.

No path from M5 to M8
---------------------

The first grid had M8 straps over M6 straps of the other net, and pdngen left
out every M5 to M8 via stack without a message; the power analysis then found
the whole lower grid cut off from the M9 pins (PSM-9098). The M5 and M8 offsets
were also taken as strap edges, where pdngen reads strap centres. The M8 straps
now lie in the middle of the gaps between M6 pairs, and the M5 straps are
centred between reserved M7 tracks, so that each stack lands on M7 with one
column of cuts on a free track (0.080 um past a reserved one). The check
counts 1,144 M7 shapes, none within 48 nm of a reserved track.

RVT flip-flops after the floorplan
----------------------------------

The floorplan step repairs timing before any later step bars cells, and it
turned 15,439 of 17,901 LVT flip-flops into RVT ones. The first placement
then missed by 217 ps, with 82 ps from clock to output on RVT scan flops.
``flow/pre_floorplan.tcl`` bars the list from the start:

======================  ========  =========  ===================
Run                     WNS (ps)  TNS (ps)   Flip-flops after
======================  ========  =========  ===================
Barred list too late    -217.5    -21,437    15,846 RVT
Barred from the start   -68.5     -3,773     0 RVT
======================  ========  =========  ===================

Register-file read ports outside the fence
------------------------------------------

Synthesis keeps modules only to name cells, with optimisation across their
borders, and it moved the read ports' AND-OR trees into the lanes: the
register file came out with 4,549 cells, 3,456 of them flip-flops, and its
fence would have held the storage alone. ``cfr_pulse_rf`` now keeps its
border, and the register file has about 12,600 cells, its read ports
included. The total fell by 500 cells.
