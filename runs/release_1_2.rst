Release 1.2
===========

Release 1.2 changes one block. ``buyo_cfr_i2``, the two-iteration derivative
that the SoC integrates, gets functional ECO 1: a symmetric output range
(-32767 to +32767, with -32768 counted as saturated) and revision 1 in
``ID``. The ECO is made on release 1.1's routed database, so its layout is
run 56's with 46 cells added in the sites of 69 fill cells and 145 nets
routed again. Release 1.0's block and release 1.1's derivative stay as they
were released, and both still build byte for byte from the same commit.

Rebuilding
----------

From a fresh clone, beside the locked limits, with ``build/`` empty or a link
to an empty folder::

    make signoff
    make i2-signoff
    signoff run signoff/buyo_cfr_i2_eco1.toml --release -j 4 --out build/buyo_cfr_i2_eco1/signoff/release

``make i2-signoff`` rebuilds the derivative and signs it off, then builds the
ECO on its final database (``make i2-eco1``), signs that off with
``signoff/buyo_cfr_i2_eco1.toml`` and builds and checks its views
(``make i2-eco1-views``).

The release was built from two fresh clones of commit f25c663, one for each
level, side by side on 15 cores and 47 GB, with
``SIGNOFF="flock LOCKFILE signoff"`` on make's command line so that their
sign-off runs took turns, and ``SIGNOFF_RUN_JOBS="-j 4"`` for release 1.0.
CI on the first clone of that commit failed in the ECO's equivalence check,
which lacked the patched RTL's synthesis. Commit efc7746
added it, and the derivative's clone was brought to efc7746 while its own
sign-off run was going, before the ECO's steps began. The derivative's
build and checks read none of the lines that changed, so its results are
those of either commit. Later commits add records and documents only.

==========================================  ======================  =============================
Step                                        Level                   Result
==========================================  ======================  =============================
``make signoff``, fresh clone (run 64)      ``buyo_cfr``            SIGNOFF PASS, 28 checks;
                                                                    every later check passes,
                                                                    4,713 s with the lock waits
``make i2-signoff``, fresh clone (run 65)   ``buyo_cfr_i2``         SIGNOFF PASS, 28 checks;
                                                                    every later check passes
``make i2-signoff``, same run               ``buyo_cfr_i2_eco1``    SIGNOFF PASS, 29 checks,
                                                                    frozen and goals included;
                                                                    views, views timing, abstract
                                                                    and hand-off demos, top-level
                                                                    read pass; stopped at the
                                                                    abstract comparison
The ECO's last five checks, same build      ``buyo_cfr_i2_eco1``    abstract equal to release 1.1's;
                                                                    slack report, read paths,
                                                                    worst endpoints and
                                                                    equivalence pass, 485 s
``--release`` on run 65's build             ``buyo_cfr_i2_eco1``    SIGNOFF PASS, 30 checks,
                                                                    nothing open, 2,152 s
CI on a clean clone of efc7746              all three               pass, 1,796 s
CI on a clean clone of e6eaf9c              all three               pass, 1,601 s
==========================================  ======================  =============================

Run 65 took 8,222 s until it stopped, with the lock waits. The record check
is not applicable in the ``make`` runs, which write the figures (``--record``);
the derivative's were written unchanged, and the ECO's for the first time.

Comparisons
-----------

Each release is compared by its final DEF, byte for byte, because a GDS
written on a later day carries new write times in its records.

===================================  ===========================  ========================
Layout                               Final DEF, sha256            Same as
===================================  ===========================  ========================
``buyo_cfr`` (run 64)                5c67ff79a29ee55c...          run 36 (release 1.0)
``buyo_cfr_i2`` (run 65)             e4b006a50e3c4ddf...          run 56 (release 1.1)
``buyo_cfr_i2`` with ECO 1 (run 65)  3464d12d2823312e...          run 63 (the ECO's last
                                                                  development run)
===================================  ===========================  ========================

The ECO's own checks
--------------------

=======================================  ==============================================
Check (run 65)                           Result
=======================================  ==============================================
Frozen: placement, clock tree, pins,     0 changes each, from the derivative's final DEF
pin order, outline
Cells added, removed, resized, moved     46, 0, 0, 0 (goals 46, 0, 0, 0)
Nets routed again                        145 (goal 145); the route's own list has the
                                         same 145 nets, all in the plan
                                         (``runs/eco1_routed.txt``)
Sign-off's equiv, against the patched    21,825 of 21,825 registers and 100 of 100
RTL resynthesized                        outputs proved
Sign-off's rtl, against the patched RTL  proved but for 286 of 66,081 compare points,
                                         which rest on 64 random runs of 20,000 cycles
Project's equivalence check, hand-off    EQUIVALENT (proved, exit 0) in 30 s, scan outputs
                                         taken off and ``scan_en`` held at 0
netlist against the patched RTL
Abstract against release 1.1's           equal byte for byte (sha256 72d2ac2954a102fb...)
Views against sign-off                   8 figures within 0.01 ps
Bench of the patched RTL                 every run passes, bit-exact to the patched model;
                                         coverage 100% of lines and branches; mutants
                                         29 of 30 and 18 of 20
Mutant demo (flag term and clip          both fail the bench (``saturation``; and
dropped)                                 ``dense_close``, ``reset_mid``, ``saturation``)
=======================================  ==============================================

The old cases on the patched RTL: every run's stimulus but ``saturation``'s is
unchanged, and every expected output is unchanged but for the samples that
reached -32768 (1 in ``dense_close``, 4 in ``reset_mid``) and the ``ID`` read,
which changes from 0xCF120002 to 0xCF120012 in every run. In ``saturation``,
which gains the ECO's new cases, 51 of the 992 old outputs change: 43 from
-32768 to -32767, and 8 by one step on the other rail, because iteration 2
computes its peak from -32767 in place of -32768
(``make BLOCK=buyo_cfr_i2_eco1 eco1-cases-diff``).

Not checked
-----------

- No whole ``make i2-signoff`` ran without a stop at the release's build
  scripts. Run 65 stopped after the ECO's sign-off, its views, views timing and
  top-level read had passed, and the five checks after it ran on the same
  build after the fix of the make rule.
- Release 1.0's block was rebuilt at f25c663, whose later commits change the
  ECO's make rules and documents only, which its build does not read.
- Sign-off's DRC deck read 80 of the ECO's 400 windows, drawn at random,
  with no violation. No further draws were run on the ECO's layout.
- Sign-off's mutant draw reached none of the ECO's new lines; the mutant
  demo stands in for it.
- The SRAMs' figures are estimates, as in release 1.1.
- No GDS was compared by layer XOR: the releases are compared by their
  final DEFs, and sign-off's DRC check holds each GDS to its database.
- The cause of the 1.0 ps less hold at FF on the ``out_*`` pins in the
  top-level read of the ECO's views was not traced.
