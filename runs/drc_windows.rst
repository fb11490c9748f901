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

Together the seven draws read 222 of the 308 windows (72%), and none has a
marker outside the rules that stock blocks break too, which the check does
not judge. Every draw also held the GDS to the database (wires, vias, pins
and cells). Windows were told apart by the centre of the shapes cut for each
one, read from the window GDS files that each run keeps (``drc/window*.gds``).

The same six seeds had run earlier on run 31's layout, before
the lane fences: with sign-off's own draw they read 219 windows, also without
a violation.

Not covered: 86 windows, over a quarter of the die, were in no draw on the
final layout, so the deck has not read them.
