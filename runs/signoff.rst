Sign-off
========

``signoff run signoff/buyo_cfr.toml --record`` on the layout that ``make
final`` builds from commit fb1af8d (RTL of commit 2c85090, run 31 in
the run table) ended in SIGNOFF PASS: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The figures it
recorded are in ``signoff.csv`` beside this file.

An earlier whole run on run 27's layout failed, and each failure was traced
before this one:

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

Lines from the passing run::

    PASS  slack        42 of 42 items passed, 386 s
    PASS  clocks       10 of 10 items passed, 902 s
    PASS  drc          3 of 3 items passed, 808 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1047 s
    PASS  rtl          7 of 7 items passed, 1185 s
            note: not a full proof: 1868 of 51913 compare points rest on 20000 random cycles
    SIGNOFF PASS buyo_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==============  ==============  ==============
Timing (ps)                        SS              TT              FF
=================================  ==============  ==============  ==============
Setup, func                        +13.1           +150.8          +186.0
Hold, func                         +16.6           +11.8           +4.3
Setup, shift                       +283.7          +286.9          +290.4
Hold, shift                        +16.6           +11.8           +4.3
Clock arrival at the registers     256             193             157
=================================  ==============  ==============  ==============

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Clock skew, port skew, clock slew   23.2 ps, 11.8 ps, 28.9 ps (TT)
Power at TT (workload)              64.2 mW, of which SRAMs 31.3 mW
Static drop                         6.1 mV (0.88%)
Router violations, DRC, LVS         0, 0 (stock markers aside), pass
Coverage, mutants                   100% lines and branches; 29 of 30, 18 of 20
Placed cells, utilization           80,680, 62.9%
==================================  ==========================================

Not covered by this run: the DRC deck ran on 62 of 308 windows (its own
sampling); the SRAMs have a typical-only Liberty view, so paths through them,
their power and the drop are estimates; the rtl check rests on random cycles
for 1,868 of 51,913 compare points in the lanes' multipliers, where
equivalence to the synthesized netlist is proved by sign-off's equiv check
and by the project's equivalence check (``make equivalence``).
