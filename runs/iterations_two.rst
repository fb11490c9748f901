Two iterations in simulation
============================

The block is built with one iteration, and until this run its RTL had been
simulated only at that size. The second iteration adds three read ports to the
register file, the path from the first iteration's combiner into the second
detector, and a second delay line. We built the testbench at two and three
iterations and ran it against cases that the reference model writes for those
sizes.

Build and cases
---------------

``ITERATIONS`` in ``cfr_pkg`` now comes from the define ``CFR_ITERATIONS``,
and is 1 without it. Without the define the preprocessed package differs from
the committed one only in blank lines, and the elaborated ``buyo_cfr`` that
the synthesis tool's front end writes at 1 is byte for byte the same as from
the committed package.

The model writes cases of any size into any folder::

    python3 model/gen_cases.py --iterations 2 --out build/bench/cases_iter2

All twelve cases take 22 s at two iterations, 20 s of it for ``random``, and
the five that the make target runs take 2.8 s together. The two-iteration
cases are therefore generated at build time into ``build/`` and are not
committed. Without options the generator still writes ``tests/cases``, and its
output is identical to the committed files.

The testbench reads its case folder from ``+cases=DIR`` (``tests/cases/``
without it) and takes the iteration count from ``cfr_pkg::ITERATIONS``. A case
written for another count stops the run with a case error, the ID register
must read the package's count, and the latency must be ``79 x ITERATIONS``
frames. The sign-off runs pass no ``+cases`` and are unchanged.

Runs
----

``make bench-iterations2`` builds the bench with ``CFR_ITERATIONS=2`` into
``build/bench/verilator_iter2`` and runs five cases from
``build/bench/cases_iter2``. From a clean folder with ``SIM_JOBS=4`` it takes
22 s, nearly all of it the Verilator build, and the five runs take 0.4 s.
Events are the model's counts over the whole run, per iteration.

==============  ======  =======  =======  ======  ================  ================  ================
Run             Result  Time     Latency  Loop    Allocated (0, 1)  Dropped (0, 1)    Saturated (0, 1)
==============  ======  =======  =======  ======  ================  ================  ================
dense_close     pass    69 ms    159      369     43, 42            163, 156          0, 1
slots_full      pass    67 ms    159      369     19, 18            4, 6              0, 0
sparse_close    pass    112 ms   159      442     15, 19            0, 0              0, 0
saturation      pass    73 ms    159      369     6, 32             0, 222            24, 131
reset_mid       pass    85 ms    159      369     54, 58            0, 20             0, 20
==============  ======  =======  =======  ======  ================  ================  ================

Latency is in sample periods and the loop in cycles, as the bench prints
them::

    FIGURE iterations 2
    FIGURE latency_periods 159
    FIGURE loop_cycles 442
    BENCH PASS

The latency of 159 periods matches the specification's figure for two
iterations (section Timing constants), and the worst loop, 442 cycles, is
under its bound of 454 at the sustained cadence.

Outside the target, all twelve cases were run once at two iterations in
Verilator and in the four-state simulator, and all passed. The worst loops
were 442 cycles (workload), 425 (random) and 618 (close_169, whose input gap
lies across a swap), against 216, 215 and 460 at one iteration. The four-state
reset check also passed at two and three iterations.

No run failed at two iterations, so no RTL file other than the package was
changed.

Faults put in
-------------

To see that the five runs reach the second iteration, two faults were put
into a copy of the top outside ``rtl/`` and built with ``CFR_ITERATIONS=2``.
Neither changes anything at one iteration.

=========================================  ======================================================
Fault in the copy                          First mismatch (every one of the five runs failed)
=========================================  ======================================================
iteration 1 reads iteration 0's ports      ``dense_close``: output sample 140 is I=facd Q=fac1,
                                           expected I=fabb Q=fb12
iteration 1 takes every sample as valid    ``dense_close``: output sample 0 is seen here,
                                           expected at edge 323
=========================================  ======================================================

The size check was seen to fail on cases of the other size, in both
directions::

    CASE ERROR in tests/cases/slots_full/: ITERATIONS is 1 in the case and 2 in the design
    CASE ERROR in build/bench/cases_iter2/slots_full/: ITERATIONS is 2 in the case and 1 in the design

``make bench-iterations2`` pointed at a copy of the one-iteration cases
failed with ``2 runs, 2 failed`` and exit status 2.

Three iterations
----------------

Verilator lints the RTL at two and three iterations with the same warnings as
at one, and builds the bench at three without errors. The synthesis tool's
front end elaborates ``buyo_cfr`` at 1, 2 and 3 without errors or warnings.
All twelve cases, written for three iterations, passed in Verilator and in
four states, with a latency of 238 periods. The loop is 669 cycles in the
workload run and 776 in close_169, over the 640 cycles allowed, as the
specification expects for three iterations (691 at the sustained cadence). The
bench prints the loop but does not hold it to a limit, so these runs pass.

One iteration
-------------

With the changes in place, the twelve bench runs at one iteration passed in
Verilator (2.1 s) and in four states (4.3 s), both built in a folder of their
own, the model's 26 unit tests passed, and each of the 14 checks failed on
its bad case.

Not covered
-----------

- Synthesis, layout and timing at two iterations. The six read ports closing
  in one cycle, and the path into the second detector, are simulated only.
- Gate-level simulation, coverage and mutants at two iterations.
- The latency check and the ID check were not seen to fail on a bad input at
  two iterations. A design with a wrong latency also gives wrong outputs, and
  the fifth mismatch ends the run before the figures are checked.
- The bench does not check the loop against 640 cycles or the latency against
  150 periods per iteration.

The five runs above were later replaced by the two-iteration derivative's own
bench of twelve runs on committed cases (``make i2-bench``; derivative run
records).
