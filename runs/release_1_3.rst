Release 1.3 record: low-power layout of the derivative
======================================================

Release 1.3 is ``buyo_cfr_i2_lp``: release 1.2's function (the derivative
with ECO 1) with register enables for the control path's idle registers,
clock gates that synthesis infers from them, scan chains stitched again by
clock leaf after the tree, and every signal pin placed and fixed where
release 1.1's floorplan has it. Its views carry the cell name
``buyo_cfr_i2``. The layout and checks are those of commit 1a92cd3; the
commits after it hold records and documents only.

Runs
----

Each whole run took turns with the others for sign-off's memory: make got
``SIGNOFF="flock /var/cache/buyo/signoff.lock signoff"`` on its command
line, because two whole sign-off runs at full width do not fit in 47 GB.
Fresh clones had empty build folders and stood beside the lock.

===== =================================== ========= ==========================================
Run   Command (commit)                    Time (s)  Result
===== =================================== ========= ==========================================
72    ``make signoff`` (31ad0b7)          5,985     exit 0; SIGNOFF PASS ``buyo_cfr`` (28);
                                                    final DEF 5c67ff79... = run 36 (earlier
                                                    machine; its log did not survive)
76    ``make i2lp-signoff`` (c4e2119)     6,195     SIGNOFF PASS ``buyo_cfr_i2_lp``; exit 2 at
                                                    ``lp-abstract``: 184 lines of the LEF
                                                    differ (pins at other places on the same
                                                    edges); superseded by run 79
77    ``make i2-signoff`` (c4e2119)       11,300    exit 0; SIGNOFF PASS ``buyo_cfr_i2`` (28)
                                                    and ``buyo_cfr_i2_eco1`` (29); final DEFs
                                                    e4b006a5... (= run 56) and 3464d12d...
                                                    (= ECO 1's); ECO 1's abstract equals
                                                    release 1.1's (72d2ac2954a102fb)
78    ``make i2-signoff`` (49066da)       13,812    SIGNOFF PASS ``buyo_cfr_i2`` (28), final
                                                    DEF e4b006a5..., views, views timing, top
                                                    read, read paths, worst paths and
                                                    equivalence passed; stopped during ECO 1's
                                                    sign-off to free memory for run 79r
79    ``make i2lp-signoff`` (1a92cd3)     13,740    exit 0; SIGNOFF PASS ``buyo_cfr_i2_lp``
                                                    (28, ``--record``), goals met; every
                                                    hand-off check after it passed (below)
79r   ``signoff run                       4,683     SIGNOFF PASS ``buyo_cfr_i2_lp``: 29
      signoff/buyo_cfr_i2_lp.toml                   passed (record compared, 22 items),
      --release -j 4`` on run 79's build            nothing open
80    ``make signoff`` (1a92cd3)          --        stopped while it waited for sign-off's
                                                    memory; not run again
CI    ``.ci/run`` on a clean clone of     3,508     exit 0, empty HOME, beside runs 78 and 79;
      1a92cd3                                       final DEFs 5c67ff79..., e4b006a5...,
                                                    3464d12d... and 249578fb...
===== =================================== ========= ==========================================

Run 79's final DEF is 249578fb6a68645e...; the same layout was built in the
working build and by CI from the same commit. In run 79 the abstract
comparison rebuilt the derivative and ECO 1 in its own folder; ECO 1's LEF
there is release 1.1's (72d2ac2954a102fb).

Figures
-------

Sign-off run 79 against release 1.2 (run 65). Power is at TT on the
sustained workload; the SRAMs' share (their Liberty power and 3 mW each) is
an estimate.

=================================== =================== ===================
Figure                              Release 1.2 (65)    Release 1.3 (79)
=================================== =================== ===================
Power, block                        82.2 mW             69.12 mW
Logic power (goal 36.1 mW)          45.1 mW             32.04 mW
Flip-flops / clock gates            25.64 / 0.14 mW     14.61 / 0.29 mW
Clock-tree buffers                  11.42 mW, 1,467     9.53 mW, 2,606
Hold cells / other buffers / logic  1.06 / 2.10 / 4.80  0.62 / 2.12 / 4.88
Cells synthesized / placed          97,108 / 118,043    96,571 / 109,580
Cell area (goal 18,729 um2)         18,728.9 um2        18,103.4 um2
Setup func SS / TT / FF             +7.7 / +132.6 /     +12.6 / +129.9 /
                                    +172.9 ps           +171.5 ps
Setup shift SS                      +150.9 ps           +91.6 ps (rst_n bound)
Hold SS / TT / FF (both modes)      +20.8 / +14.8 /     +19.6 / +15.4 /
                                    +8.9 ps             +10.0 ps
Static drop, worst rail             1.42 % (9.9 mV)     1.37 % (9.6 mV)
Clock slew (TT)                     29.7 ps             24.9 ps
Port registers to the mean, func    --                  18.1 ps (SS)
SLVT share, final / placed          7.1 / 9.4 %         4.8 / 9.2 %
                                    (release 1.1)
Mutants, all / control              96.7 / 90 %         96.7 / 85 %
=================================== =================== ===================

Sign-off's other items in run 79: equiv and rtl on the new netlist (rtl
proves all but 311 compare points, which rest on random cycles); coverage
lines and branches 100 %; DRC 0 in its windows, LVS pass, router 0; bench
491.52 Msps, loop 442 cycles in the workload and 618 at worst, latency 79.5
periods an iteration with no spread.

Checked after sign-off in run 79
--------------------------------

- Abstract: ``lp-abstract`` passed, the LEF equal to release 1.2's byte for
  byte (sha256 72d2ac2954a102fb...); the abstract check and its demo passed.
- Views timing: the eight figures (both modes, SS and FF, setup and hold)
  read sign-off's within 0.01 ps; the demo on the layout tool's own
  parasitics failed as it must.
- Hand-off constraints: every file read alone against the routed block met
  (SS input setup +52.9 ps, output setup +29.3 ps; FF input hold +18.2 ps,
  output hold +19.8 ps); the demo failed as it must.
- Top-level read: every port group met at SS and FF in both modes; the
  thinnest figure is hold at FF into the registers at the ``out_*`` pins,
  10.1 ps (release 1.2: 8.3 ps). The demo failed on ``out_valid`` alone.
- Power census (``make i2lp-power-census``): the tables of the power
  recovery record.
- Gate paths (``make i2lp-lp-gate-paths``): 272 inferred gates with 6,524
  flip-flops behind them, in both modes at SS and FF; worst D hold +29.6 ps
  at SS and +12.8 ps at FF, worst enable setup +130.9 ps at SS; PASS.
- Read paths: worst read data +44.7 ps (port 3), read address +67.1 ps,
  whole block +12.4 ps at SS.
- Equivalence: the hand-off netlist and the routed netlist are EQUIVALENT to
  the low-power RTL.

Not checked, or open
--------------------

- ``make signoff`` of release 1.0 was not run whole at 1a92cd3 (run 80 was
  stopped before its sign-off); run 72 at 31ad0b7 is the last whole run. CI
  rebuilt its final DEF at 1a92cd3.
- Run 78 did not reach ECO 1's sign-off; run 77 is the whole run of
  ``make i2-signoff``. The commits from c4e2119 to 1a92cd3 change neither
  the derivative's nor ECO 1's inputs.
- Placed timing before the tree misses by 201.2 ps, against about 5 % of the
  period aimed at (power recovery record, Placement).
- Mutants 3, 99, 102 and 109 survive within the bars; 102 is caught by the
  project's bound check, which sign-off's mutant runs do not load.
- The flow's ``scan_en`` budget is 100 ps shorter for this level (flow
  only); CI took 3,508 s beside two sign-off runs.
- The release 1.2 column's top-read table was not kept in full; only its
  thinnest figure (8.3 ps) is compared.
