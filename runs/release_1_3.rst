Release 1.3 record: low-power layout of the derivative (not released)
=====================================================================

Status: **not released.** The low-power layout ``buyo_cfr_i2_lp`` signs off
(SIGNOFF PASS, also with ``--release``) with its goals met, but its abstract
is not release 1.2's: 184 lines of the LEF differ, pin rectangles at other
places on the same edges (``make i2lp-lp-abstract`` fails, run 76). A top
cannot swap its views for release 1.2's without edits, so the hand-off views
of this layout are not offered. The frozen releases were rebuilt as below.

Runs (fresh clones of commit c4e2119 with empty build folders, beside the
lock, each run uninterrupted; the machine was new, every result rebuilt):

===== ============================== ========= ==========================================
Run   Command                        Time (s)  Result
===== ============================== ========= ==========================================
72    ``make signoff`` (at 31ad0b7)  5,985     exit 0; SIGNOFF PASS ``buyo_cfr`` (28);
                                               final DEF 5c67ff79... = run 36 (earlier
                                               machine; its log did not survive)
76    ``make i2lp-signoff``          6,195     SIGNOFF PASS ``buyo_cfr_i2_lp`` (28, run
                                               with ``--record``); hand-off steps up to
                                               the views' timing and top-level read ran;
                                               then exit 2 at ``lp-abstract`` (abstracts
                                               differ); power census, gate paths, read
                                               paths, worst paths and the equivalence of
                                               the hand-off and routed netlists did not
                                               run in this run
76r   ``signoff run                  --        SIGNOFF PASS ``buyo_cfr_i2_lp``: 29
      signoff/buyo_cfr_i2_lp.toml              passed (record compared, 22 items)
      --release -j 4``
77    ``make i2-signoff``            11,300    exit 0; SIGNOFF PASS ``buyo_cfr_i2`` (28)
                                               and ``buyo_cfr_i2_eco1`` (29); final DEFs
                                               e4b006a5... (= run 56) and 3464d12d...
                                               (= ECO 1's) byte for byte; ECO 1's
                                               abstract equals release 1.1's
                                               (72d2ac2954a102fb); equivalence
                                               EQUIVALENT
===== ============================== ========= ==========================================

Run 76 rebuilt the derivative and ECO 1 in its own folder for the abstract
comparison: ECO 1's final DEF there is 3464d12d... as well.

Figures of the low-power layout, sign-off run 76 (final DEF b2166b6a...,
the layout of the committed pictures), against release 1.2 (run 65):

=============================== =================== ===================
Figure                          release 1.2 (65)    low-power (76)
=============================== =================== ===================
Power at TT, workload           82.2 mW             68.98 mW
Logic power (goal 36.1 mW)      45.1 mW             31.92 mW
Cells synthesized               97,108 (ECO 98,223) 96,571
Cell area (goal 18,729 um2)     18,728.9 um2        18,030.2 um2
Setup func SS                   +7.7 ps             +16.0 ps
Hold func FF                    +8.87 ps            +10.7 ps
Hold func SS / TT               --                  +25.2 / +17.4 ps
Setup shift SS                  --                  +6,576 ps (scan_en to an inferred gate's SE)
Static drop VDD / VSS           1.42 %              1.70 % / 1.47 %
Clock slew (TT)                 29.7 ps             25.4 ps
Port-register skew func SS      19.5 ps             10.6 ps
=============================== =================== ===================

Sign-off's other items in run 76: equiv 21,825 of 21,825 registers against
the synthesized netlist; rtl proves 21,546 of 21,857 registers' next states,
311 rest on 20,000 random cycles (64 random runs without a difference);
coverage lines and branches 100 %; mutants 96.7 % (all) and 85.0 % (control)
with survivors 3, 99, 102 and 109.

Open, not checked in these runs:

- The abstract differs from release 1.2's (pins moved along their edges):
  the low-power flow does not place the pins where release 1.1's floorplan
  has them. Not traced in this record.
- Power census by module and class, gate-path tables (shift endpoints
  behind the new gates), read-port paths and the equivalence of the
  hand-off and routed netlists were not run on run 76's layout.
- SLVT share, placed timing before the tree (run 70: -210.5 ps; the
  release layout's flow: -86.2 ps, over the 5 % aim), mutant 102 and the
  older survivors, as listed in the README.
