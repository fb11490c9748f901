DRC windows
===========

Sign-off's drc check runs the flow's KLayout deck on 62 of the die's 308
windows of 10 um, drawn afresh for each ``--seed``. The whole sign-off of run
35 drew its own 62. Six further draws ran on the same routed layout, each in
a run of its own beside other work::

    signoff run signoff/buyo_cfr.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

=========  ==========  =======================  ==========  =============  ========
Draw       Windows     New to the earlier ones  Violations  Stock markers  Time
=========  ==========  =======================  ==========  =============  ========
sign-off   62          62                       0           32,063         1,326 s
seed 1     62          46                       0           32,716         1,743 s
seed 2     62          36                       0           33,353         1,698 s
seed 3     62          30                       0           33,316         1,732 s
seed 4     62          22                       0           32,226         1,155 s
seed 5     62          16                       0           34,110         1,207 s
seed 6     62          10                       0           33,079         1,147 s
=========  ==========  =======================  ==========  =============  ========

The seven draws above were counted again with ``scripts/drc_windows.py``,
which places each window file on the die's grid of 22 x 14 windows by the
wire ends clipped at its border (or, for a window over an SRAM that holds only
straps, by the centre of what it holds). It finds 220 windows in them; the
first count of 222, by the centre of each window's shapes, placed two windows
over the SRAMs differently.

Release 1.0 (run 36) has the same layout. Its whole sign-off drew the same
62 windows as run 35's, and six more draws ran on its build, four at a time
with three threads each:

=========  ==========  =======================  ==========  =============  ========
Draw       Windows     New to the earlier ones  Violations  Stock markers  Time
=========  ==========  =======================  ==========  =============  ========
seed 7     62          10                       0           31,340         1,041 s
seed 8     62          8                        0           33,523         1,068 s
seed 9     62          7                        0           32,482         1,112 s
seed 10    62          6                        0           32,563         1,083 s
seed 11    62          6                        0           32,826         1,090 s
seed 12    62          5                        0           30,839         1,056 s
=========  ==========  =======================  ==========  =============  ========

Together the thirteen draws read 262 of the 308 windows (85%), and none has
a marker outside the rules that stock blocks break too, which the check does
not judge. Every draw also held the GDS to the database (wires, vias, pins
and cells). The last line of the count::

    drc windows: 262 of 308 read, 46 never read

Each seed added fewer new windows than a uniform draw would, so the draws do
not favour the unread windows, and further seeds were not run.

Not covered: 46 windows, 15% of the die, were in no draw on the final layout,
so the deck has not read them. 33 of them lie in the four northern rows,
over the pulse SRAMs, whose own layout is a black box; the rest are scattered,
five of them along the west edge (column 0).

Release 1.0, five further draws
-------------------------------

Five more draws ran on release 1.0's layout (run 36's final DEF, byte for
byte) for release 1.1, two at a time with three threads each, beside the
derivative's flow runs::

    signoff run signoff/buyo_cfr.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

=========  ==========  =======================  ==========  =============  ========
Draw       Windows     New to the earlier ones  Violations  Stock markers  Time
=========  ==========  =======================  ==========  =============  ========
seed 13    62          8                        0           34,546         957 s
seed 14    62          7                        0           31,771         938 s
seed 15    62          8                        0           32,330         1,013 s
seed 16    62          8                        0           32,714         1,052 s
seed 17    62          3                        0           33,415         872 s
=========  ==========  =======================  ==========  =============  ========

The window files of seeds 1 to 6 are no longer on the machine, so the count
runs over the twelve draws whose files are: run 48's whole sign-off (the same
62 windows as runs 35 and 36), seeds 7 to 12 and seeds 13 to 17. The "new"
column counts against those. ``scripts/drc_windows.py --die 211.41 132.30``
over the twelve::

    drc windows: 265 of 308 read, 43 never read

Never read, as (column, row) from the south-west corner on the grid of 22 x
14 windows: 0,0 0,1 0,2 0,3 0,4 1,8 2,0 3,4 3,9 5,1 5,10 5,11 5,12 6,9 6,10
6,11 6,12 6,13 8,12 8,13 9,9 9,10 9,11 9,12 9,13 11,0 11,11 11,13 12,10 12,11
12,12 12,13 14,5 14,8 15,11 15,12 15,13 16,10 16,12 19,8 21,1 21,3 21,11.
Rows 9 to 13 (y above 85 um) hold 28 of them, over and between the pulse
SRAMs; column 0 (the west edge, the delay line and the input pins) holds five
more. The earlier count, with seeds 1 to 6 and without seeds 13 to 17, found
262; some of the 43 may be among the windows that seeds 1 to 6 read, but the
count above does not rest on them.

Two-iteration derivative
------------------------

The derivative's die (241.92 x 151.47 um) has 400 windows in a grid of 25 x
16, and the deck reads 80 a run. Its sign-off (run 47) drew 80, and five
further draws ran on the same routed layout, two or three at a time with
three threads each, beside other work::

    signoff run signoff/buyo_cfr_i2.toml --only drc --seed N -j 3 --out build/buyo_cfr_i2/signoff/drc_seedN

=========  ==========  =======================  ==========  =============  ========
Draw       Windows     New to the earlier ones  Violations  Stock markers  Time
=========  ==========  =======================  ==========  =============  ========
sign-off   80          80                       0           42,563         2,897 s
seed 1     80          58                       0           43,004         1,442 s
seed 2     80          48                       0           42,792         1,365 s
seed 3     80          33                       0           43,966         1,324 s
seed 4     80          36                       0           42,617         1,285 s
seed 5     80          23                       0           44,865         1,305 s
=========  ==========  =======================  ==========  =============  ========

``scripts/drc_windows.py --die 241.92 151.47`` counts 278 of the 400 windows
read without a violation and 122 never read: 35 over the pulse SRAMs, 12 over
the delay lines and 75 over logic. The sign-off draw's time is when the check
ended within the whole run; the seeds' are of runs of their own.

Derivative, release 1.1
-----------------------

The derivative's layout changed twice after run 47: run 53 (the closure's
flow) and run 56, the release layout, which adds a buffer at each scan
output and routes again (derivative closure record). Ten draws ran on run
53's layout, three at a time with three threads each, beside the flow runs::

    signoff run signoff/buyo_cfr_i2.toml --only drc --seed N -j 3 --out build/buyo_cfr_i2/signoff/drc_seedN

Seeds 6 to 15 each read 80 windows with no violation (39,923 to 42,250
stock markers, 1,417 to 1,590 s each), 333 of the 400 windows in all, 67
never read.

On run 56's layout, sign-off's own draw (run 56) and seeds 6 to 11 ran
first. Seeds 12 to 14 were stopped part-way then, because the machine ran
short of memory with the release runs beside them, and seed 15 did not start.
Seeds 12 to 15 ran later on run 58's build, which has run 56's final DEF byte
for byte, two at a time with three threads each beside its whole sign-off.

=========  ==========  =======================  ==========  =============  ========
Draw       Windows     New to the earlier ones  Violations  Stock markers  Time
=========  ==========  =======================  ==========  =============  ========
sign-off   80          80                       0           41,138         3,298 s
seed 6     80          64                       0           41,300         1,777 s
seed 7     80          50                       0           40,627         1,761 s
seed 8     80          30                       0           42,312         1,735 s
seed 9     80          28                       0           43,000         1,422 s
seed 10    80          29                       0           39,977         1,377 s
seed 11    80          16                       0           42,298         1,395 s
seed 12    80          15                       0           41,244         1,248 s
seed 13    80          10                       0           41,802         1,218 s
seed 14    80          8                        0           41,192         1,282 s
seed 15    80          8                        0           41,505         1,286 s
=========  ==========  =======================  ==========  =============  ========

``scripts/drc_windows.py --die 241.92 151.47`` over the first seven::

    drc windows: 297 of 400 read, 103 never read

Never read, as (column, row) on the grid of 25 x 16 windows of 9.68 x 9.47
um: 0,0 0,1 0,2 0,3 0,4 0,5 0,9 0,14 1,0 1,8 2,0 2,10 2,12 3,0 3,6 3,9 3,13
4,1 4,6 5,1 5,2 5,12 6,0 6,13 6,15 7,2 7,11 7,12 7,13 7,14 7,15 8,2 8,12
8,13 8,15 9,0 9,9 9,15 10,0 10,5 10,11 10,12 10,14 10,15 11,0 11,4 11,6
11,11 11,12 11,13 11,14 11,15 12,0 12,4 12,15 13,0 13,4 13,6 13,12 13,13
13,14 13,15 14,0 14,11 14,12 14,13 14,14 14,15 15,0 16,8 16,12 16,13 16,14
16,15 17,1 17,10 17,11 17,12 17,13 17,14 18,5 18,8 18,13 19,4 19,8 19,9
19,12 20,0 20,4 21,3 21,8 22,9 22,10 23,2 23,3 23,8 24,0 24,1 24,2 24,3 24,4
24,5 24,12. Of these, 36 lie over the pulse SRAMs (rows 11 to 15, x 64 to
178 um), 14 in the south row (the scan pins and the delay lines' edge), 13
more in the west and east columns (the delay lines and the sample pins), and
40 over logic. The draws on run 53's layout read many of the same places,
but that layout differs from run 56's in its routes, so they are not counted
for it.

The window files of the first seven draws went with the machine they ran
on, so seeds 12 to 15 were counted with run 58's own draw, which reads none
of the 103 windows above, as run 56's did not::

    drc windows: 252 of 400 read, 148 never read

Their "new" column above counts against the 103. Over the twelve draws on the
release layout (sign-off's and seeds 6 to 15), 338 of the 400 windows were
read without a violation and 62 were never read: 0,0 0,1 0,2 0,3 0,4 2,0
2,12 3,6 3,9 5,1 5,12 6,15 7,11 7,12 7,14 7,15 8,12 8,13 9,0 9,9 9,15 10,0
10,11 10,12 10,14 10,15 11,0 11,11 11,13 11,14 11,15 12,0 12,15 13,0 13,12
13,14 13,15 14,0 14,11 14,12 14,13 14,14 14,15 16,8 16,12 16,13 16,15 17,1
17,10 17,13 17,14 19,4 19,8 19,9 19,12 20,0 21,3 24,0 24,1 24,2 24,3 24,12.
Of these, 29 lie over the pulse SRAMs (rows 11 to 15, window centres at x 64
to 178 um), 10 in the south row, 8 more in the west and east columns, and 15
over logic.

