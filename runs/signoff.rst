Sign-off
========

This record is of run 35. Release 1.0 (run 36, commit 1473ea0) repeated it
from a clean checkout with the same layout and the same figures, and is
recorded in the release record beside this file.

The layout is signed off from a clean checkout. Commit 6e397f7 was cloned
afresh, ``build/`` was linked to an empty folder, and ``make signoff`` built
synthesis, the layout to GDS, the project's checks, the equivalence check,
the views with their hand-off constraints and the scan-shift simulation, then
ran ``signoff run signoff/buyo_cfr.toml --record`` (run 35 in the run table).
It ended in SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The lock check has
no locked copy to compare beside a fresh clone; in the working checkout it
passed against the locked limits with the frozen outline's goal
(``--only lock,design,bench``). The figures it recorded are in
``signoff.csv`` beside this file. The clean build's final DEF is byte for byte
that of run 33, built earlier in another folder.

Lines from the run::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  slack        42 of 42 items passed, 633 s
    PASS  routing      6 of 6 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 1326 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1352 s
    PASS  clocks       10 of 10 items passed, 1485 s
    PASS  ir           2 of 2 items passed, 1654 s
    PASS  rtl          7 of 7 items passed, 1755 s
            note: not a full proof: 1854 of 51913 compare points rest on 20000 random cycles
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS buyo_cfr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and from the project's steps in the same ``make signoff``, where the
equivalence check also proved the final netlist equal to the RTL::

    floorplan check: PASS, 0 checks failed
    flow check: PASS, 0 failures, 0 of 6 items open
    check-handoff-demo: the check failed on the bad file, as it must
    SCAN PASS
    scan-sim-demo: the check failed on the cut chain, as it must

=================================  ==============  ==============  ==============
Timing (ps)                        SS              TT              FF
=================================  ==============  ==============  ==============
Setup, func                        +9.8            +151.7          +184.9
Hold, func                         +16.9           +12.3           +4.3
Setup, shift                       +287.2          +289.1          +291.9
Hold, shift                        +16.9           +12.3           +4.3
Clock arrival at the registers     263             194             156
=================================  ==============  ==============  ==============

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Clock skew, port skew, clock slew   35.4 ps, 19.5 ps, 32.1 ps (TT)
Power at TT (workload)              64.9 mW, of which SRAMs 31.3 mW
Static drop                         5.8 mV (0.83%)
Router violations, DRC, LVS         0, 0 (stock markers aside), pass
Coverage, mutants                   100% lines and branches; 29 of 30, 18 of 20
Placed cells, utilization           81,358, 63.3%
Die area (goal at most 27,970)      27,969.5 um2
==================================  ==========================================

Against run 31, signed off before the lanes had their fence, setup at SS
fell from +13.1 to +9.8 ps and clock skew rose from 23.2 to 35.4 ps, with
hold unchanged at +4.3 ps (run record on the lane fences).

Run 31 passed in the same way from the working checkout. A whole run on run
27's layout before it had failed, and each failure was traced:

- gatesim, equiv, rtl, structure, crossings, power and ir stopped reading
  the final netlist, because the buffers and nets of the ``scan_en`` tree
  shared names (``scan_enable_flop_0_0``). Parasitics reported the same 1,219
  nets as unannotated. The tree's cells and nets now end in ``_buffer`` and
  ``_net``.
- drc found 108 markers of M6.W.2 (maximum width 640 nm) under the via
  stacks from M5 to the 1.6 um M8 straps. The 0.64 um M8 straps of the new
  grid keep those landings within the rule.
- slack failed the removal check of ``rst_n`` in the shift mode (-57 ps at
  SS), since the shift constraints timed ``rst_n`` as data; they now bound it
  as the functional constraints do.

Not covered by this run: the DRC deck ran on 62 of 308 windows (its own
sampling; five further draws are in the run record on the DRC windows); the
SRAMs have a typical-only Liberty view, so paths through them,
their power and the drop are estimates; the rtl check rests on random cycles
for 1,854 of 51,913 compare points in the lanes' multipliers, where
equivalence to the synthesized netlist is proved by sign-off's equiv check
and by the project's equivalence check (``make equivalence``).
