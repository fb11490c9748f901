Hand-off views from sign-off's extraction
=========================================

The views' SPEF used to come from the layout tool's own extraction, which
gives about 10% more wire capacitance than the extraction that sign-off runs.
The Liberty models and the hand-off constraints' clock arrivals were written
from it, and a timing session on the views read +1.4 ps of setup slack at SS
on release 1.0, where sign-off reads +9.8 ps. The derivative had no views.

``make views`` now takes the parasitics from a run of sign-off's parasitics
check alone (``signoff run CONFIG --only parasitics --out
build/.../signoff/parasitics``), which extracts the final layout as the whole
run does and then times every mode and corner to see that each loaded net is
annotated. The views' SPEF at SS and FF is that run's ``SS.spef`` and
``FF.spef`` (equal files, since ASAP7 has one set of rules), and the timing
models and clock arrivals are written with it loaded. On both layouts the
SPEF of the parasitics run equals the one of the last whole run but for its
date line.

The derivative's views carry the cell name ``buyo_cfr_i2`` in every file
(LEF macro, netlist module, Liberty library and cell, SPEF design, GDS top
cell, file names). Its layout keeps the top module's name, so
``scripts/rename_views.py`` renames the abstract, the netlist, the SPEF and
the GDS as they are copied into the views folder, and the timing model is
written under the new name. Release 1.0's views keep ``buyo_cfr``.

Views timing check
------------------

``make views-timing`` links the hand-off netlist with the views' SPEF and
the sign-off constraints, one session for each mode and corner, and compares
the worst setup and hold slack with the figures of the last whole sign-off
run's ``report.json``. It fails on a difference over 1 ps, on a missing
figure, and on a report that can't be read or whose final DEF (by the digest
that sign-off keeps of its inputs) is not the one the views were made from.

The first sessions ran in the layout tool and read 0.8 ps less setup slack
than sign-off at SS on the same netlist, SPEF and constraints. The same
script in OpenROAD read sign-off's figures, once the technology and cell LEFs
were read. Without them, in OpenSTA alone, the sign-off helper of the
constraints cannot tell the SRAMs from registers and counts their clock pins
into the mean arrival, so the output budgets at FF move. Release 1.0, run
48's SPEF, functional mode, slack in ps:

=============================  ========  ========  ========  ========
Timer                          Setup SS  Hold SS   Setup FF  Hold FF
=============================  ========  ========  ========  ========
Sign-off, run 48               +9.83     +16.87    +184.91   +4.26
OpenROAD 26Q2, LEFs read       +9.83     +16.87    +184.91   +4.26
OpenSTA 3.1, no LEF            +9.83     +16.87    +186.67   +4.26
Layout tool, no LEF            +9.05     +16.84    +168.59   +3.38
=============================  ========  ========  ========  ========

The check therefore runs in OpenROAD. Sign-off also reads run-time copies of
the sequential libraries in which the clock gate's CLK to GCLK fall arc has
no ``when`` condition, since OpenSTA passes no rising edge through a gate
whose enable is held at 1. No gate of either block has its enable held, and
the sessions on the kit's own libraries give every figure below, so the
project keeps no such copy.

Release 1.0 against run 48 (a fresh clone of 5e12ba5, whose final DEF is
this build's byte for byte), and the derivative against run 47, slack in ps:

=====  ======  =====  ========  ========  ===========  ========  ========  ===========
Mode   Corner  Check  Release   Run 48    Difference   Deriv.    Run 47    Difference
                      views                            views
=====  ======  =====  ========  ========  ===========  ========  ========  ===========
func   SS      setup  +9.83     +9.83     0.00         +5.36     +5.36     0.00
func   SS      hold   +16.87    +16.87    0.00         +18.65    +18.65    0.00
func   FF      setup  +184.91   +184.91   0.00         +175.44   +175.44   0.00
func   FF      hold   +4.26     +4.26     0.00         +7.03     +7.03     0.00
shift  SS      setup  +287.21   +287.21   0.00         +100.37   +100.37   0.00
shift  SS      hold   +16.87    +16.87    0.00         +18.65    +18.65    0.00
shift  FF      setup  +291.90   +291.90   0.00         +184.90   +184.90   0.00
shift  FF      hold   +4.26     +4.26     0.00         +7.03     +7.03     0.00
=====  ======  =====  ========  ========  ===========  ========  ========  ===========

Every difference is under 0.01 ps. The release's shift setup figure is the
reset's maximum delay, and the derivative's the reset's recovery, which the
sessions check as sign-off does.

``make views-timing-demo`` runs the functional session at SS on the layout
tool's own SPEF (the flow's final one), and the check fails on it::

    func   SS     setup        2.18          9.83       -7.65  FAIL
    func   SS     hold        16.93         16.87       +0.07  PASS
    views-timing-demo: the check failed on the layout tool's own parasitics, as it must

On the derivative the demo fails on both figures (setup +2.95 ps against
+5.36 ps, hold +17.50 ps against +18.65 ps).

Release 1.0's own sign-off folder in this build (``build/signoff/full``) is
of an earlier layout: the check refused it, since its final DEF's digest
(db46a93f...) is not run 36's (5c67ff79...). The release figures above were
compared with run 48's report, given as ``VIEW_TIMING_REPORT``. ``make
signoff`` runs the check right after its own whole run, so there the report
is always of the same layout.

Models and hand-off constraints
-------------------------------

The layout tool still writes the timing models and measures the clock
arrivals for the hand-off constraints, now on sign-off's parasitics. With
them the reference flip-flop of release 1.0 moved, and so did the arrivals
that the hand-off files count from (early to late, ps):

======  ===================================================  ==============
Corner  Reference flip-flop                                  Arrival
======  ===================================================  ==============
SS      before: ``u_rf.g_bank[0].g_word[22].word[16]``       239.8 to 279.0
        now: ``u_packet.g_queue[19].entry_word[43]``         242.3 to 283.7
FF      before: ``g_iter[0].u_iteration.u_detector.``        142.5 to 165.0
        ``threshold_root[18]``
        now: ``u_rf.g_bank[1].g_word[62].word[17]``          144.7 to 167.6
======  ===================================================  ==============

Every hand-off file of both blocks passed its check against the routed
block. Note that the layout tool's version of the sign-off helper picks
another flip-flop near the mean arrival than sign-off does (run 48:
``u_rf.g_bank[0].g_word[13].word[20]`` at SS, ``u_packet.command_data[33]``
at FF), so the hand-off files count from a neighbour of sign-off's
reference. The midpoints of the two arrivals agree within 0.1 ps.

Equivalence
-----------

The equivalence check's reference now gets the design file's defines, as
synthesis does, and its job names the RTL's top (``buyo_cfr``) and the
netlist's (the cell name) apart. On release 1.0 it proved the hand-off
netlist equal to the RTL in 37 s on 4 threads. On the derivative the
reference holds both iterations (``g_iter[1]``, and ten SRAMs as boxes), but the
check ended after 28 minutes on 4 threads without an answer (exit 2). The
synthesis stages, which lead release 1.0's check to its proof, left two
compare points under the control rule undecided here, and the search for a
relation between the registers ran out of its share at 1,686 s with 240
register bits of the reference, some of them in ``u_builder``, finding no
partner. Read by names alone, 73,387 of its 88,618 goals hold. The
derivative's hand-off netlist was therefore not proved, and the item stood
in ``signoff/pending``. Sign-off's own rtl check of run 47 proved the final
netlist against the RTL but for 297 compare points, which rest on random
cycles.

On the release layout the same check proves it. In run 58 (run 56's layout,
rebuilt) ``make i2-equivalence`` proved the hand-off netlist equal to the RTL
at two iterations in about a minute on 7 threads, with the job unchanged.
Before that run, three sessions by hand on run 58's build with the same job
on 4 threads each proved the synthesized netlist, the final netlist under
the layout's module name and the same netlist renamed to ``buyo_cfr_i2``, in
40 to 44 s each. Run 47's netlist is no longer on the machine, so why the
check found no relation there was not looked into further. The row is gone
from ``signoff/pending``, and CI now runs the derivative's check too.

Times
-----

On 15 cores shared with two DRC draws and other runs, with 4 threads or jobs
each:

===========================================  ==============  ==============
Step                                         Release 1.0     Derivative
===========================================  ==============  ==============
Parasitics run (``-j 4``)                    491 s           805 s
Views after it (abstract, models, GDS)       46 s            72 s
Views timing, four sessions side by side     146 s           236 s
Views timing demo                            128 s           165 s
Equivalence check, 4 threads                 37 s, proved    28 min, no answer (run 47)
===========================================  ==============  ==============

Most of the parasitics run is its timing of six modes and corners, one
session each, which took two rounds at ``-j 4``. CI keeps release 1.0's
equivalence check and abstract check with its demo, and adds the
derivative's abstract check with its demo (its parasitics run and views, an
estimated 8 to 9 minutes on its share of 7 threads), but not the
derivative's equivalence check.

Release 1.1
-----------

Runs 57 and 58 built both blocks from fresh clones of 6b765eb with ``make
signoff`` and ``make i2-signoff``, whose views and checks follow the whole
sign-off. Against each run's own report, slack in ps:

=====  ======  =====  ========  ========  ========  ========
Mode   Corner  Check  Release   Run 57    Deriv.    Run 58
                      views               views
=====  ======  =====  ========  ========  ========  ========
func   SS      setup  +9.83     +9.83     +7.71     +7.71
func   SS      hold   +16.87    +16.87    +20.80    +20.80
func   FF      setup  +184.91   +184.91   +172.85   +172.85
func   FF      hold   +4.26     +4.25     +8.75     +8.75
shift  SS      setup  +287.21   +287.21   +151.11   +151.11
shift  SS      hold   +16.87    +16.87    +20.80    +20.80
shift  FF      setup  +291.90   +291.90   +215.48   +215.48
shift  FF      hold   +4.26     +4.25     +8.75     +8.75
=====  ======  =====  ========  ========  ========  ========

Every difference is under 0.01 ps (``views timing: PASS, 0 of 8 figures
beyond 1 ps or missing`` on both). The demo on the layout tool's SPEF failed
as it must on both blocks. Each block's abstract check and its demo, the
eight hand-off constraint checks and their demo, the top-level read at SS
and FF with its demo, and the equivalence check passed. The derivative's
hand-off constraints count from ``u_builder.tap_triple[1][0][6]`` at SS
(267.6 to 313.1 ps) and ``u_store.region_energy[0][0][3]`` at FF (164.7 to
190.3 ps).

Not checked
-----------

- The hand-off files count from the layout tool's choice of reference
  flip-flop, not sign-off's (above).
- The timing models are the layout tool's, whose timer reads up to 0.8 ps
  less setup slack than sign-off's at SS on these files. Their arcs were not
  compared with sign-off's paths.
- The views' models were read at a top only by ``make top-read``, on
  estimated wires with ideal clocks at the neighbours (integration notes,
  Top-level read).
