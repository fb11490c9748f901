Release 1.0
===========

Release 1.0 of Buyo-CFR is commit 1473ea0. It holds one design at full size:
the RTL with ``ITERATIONS = 1``, the testbench and its cases, the reference
model, the constraints of the ``func`` and ``shift`` modes, the synthesis,
scan, floorplan, power grid, placement, clock tree and routing scripts, the
sign-off configuration with the locked limits, and the specification,
interface specification, review findings and integration notes. The layout
and the hand-off views are not kept in the repository. They are rebuilt from
it.

Rebuilding
----------

From a fresh clone of 1473ea0, with ``build/`` empty or a link to an empty
folder::

    make signoff
    signoff run signoff/buyo_cfr.toml --release --out build/signoff/release

``make signoff`` synthesizes the RTL, runs the layout flow to GDS, builds the
views into ``build/flow/views/`` (GDS, LEF, Liberty at SS and FF, netlist,
SPEF at SS and FF, and the constraints of each mode at SS and FF), runs the
project's checks and their demos, the equivalence check and the scan-shift
simulation, and then the whole sign-off, and reports the register-file read
paths. Run 36 took 30 minutes on 15 cores with the flow at 8
threads, and the release run took 22 more. CI (``.ci/run``, which runs ``make test``) passed
in 755 s on a clean clone of 6a53c0c, which adds this record and the README
to the release commit, with an empty HOME.

Results
-------

Both ended in SIGNOFF PASS. Lines from the release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 431 s
    PASS  drc          3 of 3 items passed, 816 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1046 s
    PASS  rtl          7 of 7 items passed, 1285 s
            note: not a full proof: 1854 of 51913 compare points rest on 20000 random cycles
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS buyo_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` itself ended in ``SIGNOFF PASS buyo_cfr: 28 passed``, with
record not applicable because that run writes the figures rather than
comparing them. It wrote the same figures as those committed, so the file
was left unchanged. The clone lay beside the locked limits, so the lock check
compared them in both runs.

The figures of run 36 are in the README's table of targets and in
``signoff.csv`` beside this file. The main ones:

=================================  ==========================================
Figure                             Run 36
=================================  ==========================================
Setup at SS, func and shift        +9.8 ps, +287.2 ps
Hold at FF and at SS               +4.3 ps (into an SRAM, estimate), +16.9 ps
Clock arrival, skew, port skew     263 ps at SS (156 at FF), 35.4 ps, 19.5 ps
Register-file read, at SS          +82.6 ps (read data), +110.8 ps (address)
Throughput, loop, latency          491.52 Msps, 216 cycles (460 worst), 80
Die area                           27,969.5 um2 (goal at most 27,970)
Cells                              68,453 synthesized, 81,358 placed (63.3%)
Power at TT (estimate)             64.9 mW, of which SRAMs 31.3 mW
Static drop (estimate)             5.8 mV (0.83%)
Router, DRC, LVS                   0, 0 in 62 windows, pass
Coverage, mutants                  100%; 29 of 30, 18 of 20
=================================  ==========================================

From the project's steps in the same ``make signoff``, where the equivalence
check also proved the hand-off netlist equal to the RTL with ``scan_en`` at 0::

    floorplan check: PASS, 0 checks failed
    flow check: PASS, 0 failures, 0 of 6 items open
    abstract check: PASS, 0 checks failed
    check-abstract-demo: the check failed on the bad file, as it must
    check-handoff-demo: the check failed on the bad file, as it must
    exceptions: PASS, 4 exceptions, 0 not on the reset port
    SCAN PASS
    scan-sim-demo: the check failed on the cut chain, as it must
    read data (word and select registers onward)   slack   82.6 ps
    read address (into the select registers)       slack  110.8 ps
    rf_read_paths: PASS

The register-file paths come from the layout tool's timer with sign-off's
parasitics. The same session reads +9.1 ps for the whole block where sign-off
reads +9.8 ps, so its figures can differ from sign-off's by that much.

From sign-off's bench run of the workload::

    LOOP 9 weight changes checked as they happened, worst 216 cycles, bound 640

Not checked
-----------

- The SRAMs have a typical-only Liberty view, derated by 10% either way, so
  their paths, their power, the total power and the static drop are
  estimates, and so are the SRAM arcs of the timing models.
- The DRC deck read 62 of the die's 308 windows in each run. Over thirteen
  draws on this layout 262 windows were read without a marker, and 46 were
  never read, 33 of them over the pulse SRAMs (run record on the DRC
  windows).
- Three mutants survive, each unobservable at the ports (README, Open and
  estimated). The bound of 30 words on the output queue that makes one of
  them harmless is argued and simulated, not proved.
- Only one iteration is built. Two iterations were simulated on the model's
  cases and never synthesized or timed, and three would miss the loop bound.
- The views were checked against the block alone (pins, power pins, reserved
  tracks, equivalence, and each hand-off constraint file against the routed
  block). No top-level session has read them. Their parasitics come from the
  layout tool's extraction, which gives about 10% more wire capacitance than
  sign-off's.
- The rtl check rests on random cycles for 1,854 of 51,913 compare points;
  the equivalence check proves the hand-off netlist.
- Leakage and power were computed at TT only.

Checked again after the derivative
----------------------------------

The derivative's scripts share the floorplan, placement and tool files with
release 1.0. Run 48 built release 1.0 again at commit 5e12ba5, in a fresh
clone beside the locked limits with an empty build folder: ``make signoff``
gave SIGNOFF PASS (28 passed), its final DEF equals run 36's byte for byte,
and the figures it recorded left ``runs/signoff.csv`` unchanged. ``signoff
run signoff/buyo_cfr.toml --release`` on the same build gave SIGNOFF PASS, 29
passed, with lock and record (21 of 21 figures within 2% of the record)
among them.
