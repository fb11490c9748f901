Design review
=============

The plan was reviewed against the statement of work before design work began,
by reads on ordinary operation, on limits, errors and mode changes, and on the
budgets. A second read later worked further cases through the plan. A third
took the built design, a fourth the plan of the two-iteration derivative,
and a fifth the plan of functional ECO 1 on it. Every
finding of the last three came with a failing case, and the specification was
corrected as stated. No requirement was eased. The last column names the bench run, check
or flow run that covers the finding; bench runs are the ``+test=`` names of the
top-level testbench.

First review
------------

=====  ========  ==========================================  ==========================================  ================================
No.    Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ================================
R1     high      The loop waited for a new peak on the new   Every slot moves to the new bank at the     ``sparse_close``, ``workload``;
                 bank, so with sparse peaks the first        swap, and the loop ends at the first        goal on ``bench_max_loop_cycles``
                 cancelled output came about 700 cycles      output whose every iteration read after
                 after the close.                            the swap.
R2     high      Frame-gated state saw no clock edge in      Every clock-gate enable includes the        ``reset_mid``; four-state reset
                 reset, so a slot survived a reset.          synchronized reset.                         run; gate-level runs from all ones
R3     high      Iteration 2 raised peaks on delay-line      Each iteration has a valid count, and an    ``bringup``; gate-level runs from
                 words never written after reset.            invalid sample counts as zero magnitude.    random starts
R4     high      A late commit reached the build but not     Three rotating regions; a close makes the   ``commit_seq``
                 the center-tap sum (center 768, not         committed region active with its center
                 1024).                                      tap and energy before the weight step.
R5     high      A close 169 cycles after the previous one   An update runs from its close to its swap,  ``close_169``
                 rewrote a bank about to become active.      and a close inside it is skipped.
R6     medium    Clearing the accumulators 88 cycles after   Two accumulator sets swap at the close;     ``dense_close``
                 the close lost next-interval peaks.         events are counted by their frame.
R7     medium    The size table did not add up to 80,000     Table rebuilt; the outline follows the      first synthesis record in runs/
                 cells and left out hold buffers.            synthesized area.
R8     medium    About 56 multipliers at 709 ps needed more  Every multiplier has at least two stages,   placed timing at SS and the
                 SLVT than the 25% limit allows.             the widest three.                           SLVT share in runs/
R9     medium    Buffers driving register-file pins were     The flow adds those buffers to the          floorplan check on the placed
                 legalized outside its region.               region's group before each legalization.    database
R10    medium    With ``scan_en`` held in the flow, shift    The flow's constraints leave ``scan_en``    shift-mode hold in sign-off
                 paths got no hold repair.                   free.
R11    medium    Counting outputs over the whole run read    ``sample_msps`` counts whole source         ``workload``
                 487.7 Msps for a 491.52 Msps source.        patterns once output has started.
R12    medium    The ceiling of 160,000 cells lets a         Not changed. The project's count fails      cell-count check
                 netlist larger than the machine fits pass.  above 110,000 synthesized cells.
R13    low       The SRAM's Liberty already counts 3.8 mW.   Kept on the safe side, with SRAM clocks     power and IR in sign-off
                                                             gated when idle.
R14    low       A packet word in the first edges after      The specification gives the edges (Reset    ``reset_mid``
                 ``rst_n`` falls was accepted then lost.     section).
=====  ========  ==========================================  ==========================================  ================================

Second review
-------------

=====  ========  ==========================================  ==========================================  ================================
No.    Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ================================
S1     high      With ``scan_en`` held at 1 in the shift     The shift-mode constraints leave            shift-mode setup and hold in
                 sign-off mode, flip-flops behind clock      ``scan_en`` free, so every scan flip-flop   sign-off; unclocked-register
                 gates have no clock there and a shift       keeps a clock there and its shift hold is   check (constrained)
                 hold miss of 10 ps would pass.              checked.
S2     high      A close before the first commit built a     Each carrier has a loaded flag; an          ``bringup``
                 pulse from unwritten SRAM words and turned  unloaded carrier has weight 0 and reads
                 cancellation on.                            as zero, and with no carrier loaded
                                                             nothing is built or swapped.
S3     high      With ``pkt_out_ready`` going straight into  ``pkt_out_ready`` drives the next state of  ``backpressure`` and the
                 a flip-flop, a waiting word was taken       the ``pkt_out_valid`` register only, and    testbench's protocol checks
                 twice or never.                             valid is low for one cycle after each
                                                             transfer.
S4     medium    The error energy of an interval was         ``P_c`` is the interval's summed squared    ``workload``, ``dense_close``
                 compared with a mean power, so every        magnitude in the accumulator's units
                 weight stepped down.                        (interface specification, power reports).
S5     medium    A skipped close left old error in a set,    A skipped close clears the collecting set,  ``close_169``
                 or mixed two intervals.                     discards its interval's peaks and keeps
                                                             the same set.
S6     medium    The asynchronous assertion of the           Two more flip-flops without asynchronous    ``reset_mid``; four-state reset
                 synchronizer reached registers and clock    clear follow the synchronizer, and only     run
                 gates unsynchronized.                       their output resets the block.
=====  ========  ==========================================  ==========================================  ================================

Review of the built design
--------------------------

A third read took the landed design, its scripts and its records against the
statement of work once sign-off had passed. Findings that need no test name
the file or target that carries the fix.

=====  ========  ==========================================  ==========================================  ================================
No.    Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ================================
T1     low       CI, a make target and two run records       The check of installed tools moved beside   ``tools/check_installed.sh``,
                 named the project's tools outside their     the tools' own files; targets are named     called by CI
                 own folder.                                 after their job (``equivalence``,
                                                             ``bench-four-state``).
T2     high      The hand-off constraints sourced a helper   ``make views`` writes constraints for each  each file read alone against the
                 of the sign-off tool, which the top does    mode at SS and FF with plain delays         routed block, port paths met;
                 not have.                                   against ``clk`` and the clock arrival they  ``check-handoff-demo``
                                                             assume (integration notes).
T3     low       The views script named the platform's       Scripts outside the flow take the platform  ``make views``, ``check-clock``
                 install path.                               from ``PLATFORM_DIR``, which make passes.
T4     medium    Nothing measured where the lanes lie        The floorplan check measures each lane's    lane rows of ``check-floorplan``
                 against the register-file fence. Once       share of cells within a reach derived in    and ``check-routed``;
                 measured, lane 2 lay beside the combiner,   the specification (Sizes and margins).      ``check-floorplan-demo``; placed
                 62 um from the fence.                       The lanes have a fence of their own         picture by module (run record
                                                             against the register file's.                on the lane fences)
T5     low       The floorplan drawing showed two            The specification draws the one iteration   specification, Floorplan, with
                 iterations; one was built.                  that was built, with the placed picture,    the placed picture by module
                                                             and states the rule for two and three.
T6     medium    The RTL had only been simulated at one      ``CFR_ITERATIONS`` selects the count at     the derivative's bench and
                 iteration; six read ports, the path into    build time. The derivative builds two,      function sign-off in CI; its
                 a second detector and a second delay line   with a bench of twelve runs on the model's  first full pass (run 47)
                 were untested.                              cases for that size, and is laid out and
                                                             signed off. The loop miss at three is
                                                             derived in the specification (Timing
                                                             constants).
T7     low       A surviving mutant on output queue entry    The queue is shown never to hold more       interface specification, Packet
                 12 was said to matter only when the queue   than 30 of its 32 entries, so the stray     input; hand mutants and a stress
                 fills.                                      write cannot be seen. No run is added.      run (run record on entry 12)
T8     medium    Sign-off's DRC had read 62 of the die's     Twelve further draws of the deck's windows  run record on the DRC windows
                 308 windows.                                on the final layout, each in its own run;
                                                             262 windows read, none with a marker.
=====  ========  ==========================================  ==========================================  ================================

Review of the two-iteration derivative
--------------------------------------

The plan of the derivative ``buyo_cfr_i2`` was read against the statement of
work before its first synthesis (D1 to D3). The specification's physical plan
for it (Floorplan, Two-iteration derivative, and Sizes and margins) was then
given, with the statement of work alone, to a reader who had no part in it,
before the flow's scripts changed (D4 to D10). The fixes of D6 and D9 came
from the first placements, which showed the faults that the reader had
predicted.

=====  ========  ==========================================  ==========================================  ================================
No.    Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ================================
D1     high      The plan's 96,571 cells predate the RTL     The count is measured first, with release   derivative run record on the
                 timing fixes. Scaled from release 1.0,      1.0's settings, before any layout: 97,108,  first synthesis; ``check-cells``
                 two iterations give 105,300 to 107,900,     so no setting changed. The project's count  on the derivative's netlist
                 2 to 4% under the 110,000 that a sign-off   flags more than 110,000, and the sign-off
                 run fits, and the locked ceiling would not  run's patience is 5 from the measured
                 flag more.                                  size.
D2     medium    Release 1.0's CI takes 10 to 13 minutes;    Both flows run in CI through detailed       CI's time at the first landing,
                 the derivative has about 1.5 times the      routing, side by side with 8 and 7 threads  17 min 17 s at 5e562f6, in the
                 cells, so both need about 25 to 34 minutes  of the 15 cores.                            derivative's first-pass record
                 of the same cores.
D3     low       The outline was to be fixed only at the     The outline is derived from the first       ``flow/buyo_cfr_i2.mk``; the
                 first placement that passes the floorplan   synthesis and written into the              floorplan check on every
                 check, so the first layouts had no die      specification before the first layout:      placement of the derivative
                 bound, and the expected 256 x 160 um came   241.92 x 151.47 um, 36,643.6 um2.
                 from the stale cell count.
D4     medium    The read timing was derived for three       The read paths are measured on the          derivative run record on the
                 ports on a 65.6 um fence. The derivative's  derivative's placed and routed design, as   first full pass (read-port
                 fence is 84.78 um tall and each word        for release 1.0, and every read port must   paths); sign-off's setup
                 feeds six trees, three leaving each side;   close in one cycle with no exception.
                 scaled from run 31, a far operand register
                 would read 633 ps against 624.
D5     medium    The boundary's budget took 0.82 ps per um   The specification names the route (over     boundary path's slack in the
                 from short read wires into a 570 ps wire    the fences, buffers only at the ends or in  derivative's run records, at
                 longer than the die, left out buffers       the blocked rows), uses the 560 ps of       placement and in sign-off
                 that must stand outside three fences, and   Sizes and margins, and states that the
                 said one cycle followed from phase A        path is timed in one cycle by rule, not
                 alone.                                      by its phases.
D6     medium    The rows under the register file's fence    The rows are a soft placement blockage for  derivative run record on the
                 form a pocket 64.9 x 8.1 um walled on       two-sided builds. In run 37 the frame unit  floorplan (runs 37 to 39)
                 three sides, the midpoint of the            (428 cells) and combiner 1 (351) lay in
                 boundary's two ends, so combiner 1 would    it, missing by 392 and 345 ps at
                 settle there across its lanes.              placement; in run 39 neither did.
D7     medium    The fence's density was to follow the       The specification gives the bound (about    specification, Two-iteration
                 congestion map, with no bound: the frozen   8,400 um2, 33% full) and keeps 50%, since   derivative; congestion figures
                 outline lets it grow only to about 33%      the global router's map showed no crowding  in the derivative's floorplan
                 full before the unfenced logic runs out.    over the fence.                             record
D8     medium    If the M5-to-M8 via stacks landed on        The M5 straps' offset is counted from the   ``check-routed`` (reserved M7
                 reserved M7 tracks, the larger die could    die's west edge at a whole number of        tracks empty, special wires
                 put every landing on one.                   reserved-track periods, centred between     counted) on the derivative
                                                             two reserved tracks, whatever the outline.
D9     low       The plan placed neither the adapter nor     The specification draws where the placer    placed picture by module of the
                 the allocators, and an allocator lies       puts each unit. Each allocator gets 20 um   derivative; derivative run
                 beyond its lanes from its read ports.       above its lanes against the register file,  record on the floorplan
                                                             after its read taps missed by up to 155 ps
                                                             (runs 39 to 44).
D10    low       Wrong or loose figures: "the same rows",    Corrected in the specification: the         specification, Sizes and
                 combiner 1 drawn inside a fence, mixed      fence's own height, the drawing, die        margins; sign-off's ir on run
                 coordinates, 31.7 against 31.8 um, 3,510    coordinates throughout, the derived edges,  47 (1.35%)
                 against 3,511 um2, a count called an area,  the SRAM area at 351.1 um2. The drop is
                 and no drop figure for the larger die.      judged at TT (0.7 V), where 3% is 21 mV,
                                                             with 3 mW an SRAM on top of its Liberty
                                                             power (R13).
=====  ========  ==========================================  ==========================================  ================================

Functional ECO 1
----------------

The plan of functional ECO 1 (a symmetric output range on ``buyo_cfr_i2``)
was read against the requirements, the specification and the interface
specification. The read found no fault in the clip's function or in its
timing at SS. Every changed path only gets longer, so hold at FF can only
improve, and latency and loop do not move.

=====  ========  ==========================================  ==========================================  ================================
No.    Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ================================
E1     medium    The released layout has a fill or decap     The ECO script picks runs of fill cells     sign-off's frozen check and its
                 cell in every empty site, so the new        that the new cell covers exactly, with no   figures (cells added, moved,
                 cells need fill removed. A whole refill     signal wire on M1 or M2 over them, and      resized, nets routed again);
                 renames every fill cell and fails the       removes only those. ``[frozen]`` excepts    the ECO's route report
                 frozen comparison, and new pins under       ``FILLER_*`` with its reason. The cells     (ECO 1 run record)
                 busy M2 tracks make the router move nets    added and the nets routed again are goals
                 whose pins did not change.                  set from the plan. Every other net is
                                                             held as special wiring while the router
                                                             runs.
E2     low       With cancellation off, input (-32768, 0):   Each -32768 case is followed by reads of    ``saturation`` run of the ECO's
                 a patch that clips the data but leaves      ``SAT_COMB_0``, ``SAT_COMB_1`` and ``ID``,  bench; ``eco1-mutant-demo``
                 the flag out gives the same output, with    and combiner 2 reaches -32768 on each       (flag and clip dropped, both
                 ``SAT_COMB_0`` at 0 in place of 1, and no   rail through an iteration-2 pulse on a      fail)
                 planned check read the counters.            -32767 sample.
E3     low       Both release 1.0's block and release        The specification keeps ``sat_s`` and       each block's bench on its own
                 1.1's derivative would stand against a      gives each block's behaviour in a table.    cases; ``ID`` read in every run
                 rewritten formula, and ``ID`` would read    ``ID`` gets a revision field (bits [7:4],   of the ECO's bench
                 the same on both two-iteration blocks.      0 before and 1 after the ECO).
E4     low       Power-up or a scan shift can leave 0x8000   The guarantee is for every sample with      interface specification, Ports
                 in the ``out_i`` port register, which       ``out_valid`` high, and the port's value
                 data reset does not clear.                  before the first output is undefined.
E5     low       A GDS written on a later day carries new    Releases are compared by their final DEF    release 1.2 record
                 write times, so a byte comparison of a      byte for byte, and a GDS by layer XOR
                 rebuilt release fails with the same         where it must be compared.
                 layout.
=====  ========  ==========================================  ==========================================  ================================

Power recovery on the derivative
--------------------------------

The plan of release 1.3's power recovery (``buyo_cfr_i2_lp``) was read
against the requirements and the rest of the plan, covering ordinary
operation, limits and mode changes, and budgets. The logic power, the goal
(9.0 mW to save), the idle clocking of the control path (about 11 mW, of
which gates alone could take about 8.6 mW, so the goal also needs the
quieter clock tree), the cell area against the die and the clock cadence
were recomputed and found sound.

=====  ========  ==========================================  ==========================================  ================================
No.    Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ================================
P1     high      Synthesis with a power weight holds a       Synthesis adds no hold of its own: no       the equivalence checks of the
                 register that the RTL loads every cycle     power weight, the register policy stays     routed and hand-off netlists;
                 (a builder stage outside a build). Its      ``keep``, and every register that holds     sign-off's equiv and rtl checks
                 next state becomes ``en ? d : q`` against   has its enable written in the RTL, from
                 the RTL's ``d``, and a check that pairs     which the gate is inferred.
                 registers reports it unequal.
P2     high      A mutant that ties a new enable to 1        ``lp/gate_windows.sv``, bound to the RTL,   ``lp-window-check`` and
                 behaves as release 1.2 at every port, so    states each gate's window from the          ``lp-window-demo`` (every gate
                 the locked bench cannot kill it.            specification and fails a run on a gate     tied open fails); sign-off's
                                                             open outside it.                            extra bench
P3     medium    Holding ``scan_en`` at 1 in shift stops     ``scan_en`` stays free in the shift         sign-off's shift timing at SS
                 every gated clock in OpenSTA, so the        constraints, so every gate passes the       and FF
                 flip-flops behind new gates would lose      clock.
                 their shift hold checks.
P4     medium    Enables added to the frozen RTL, or a       The enables come as a patch after ECO 1's   ``make frozen-netlist`` in CI
                 shared synthesis setting, can change the    (``lp/lp_rtl.patch``); gate inference is    (and its demo); the release's
                 frozen releases' netlists.                  a setting of the new level alone            DEF comparison
                                                             (``tools/synth_lp.tcl``).
P5     medium    An abstract written from routed shapes      The abstract blocks every layer in use      ``make i2lp-lp-abstract``, a
                 would change with the new layout.           over the whole block, with a gap at each    byte comparison with release
                                                             reserved M7 track, so it depends on the     1.2's LEF
                                                             outline, pins and power grid alone.
=====  ========  ==========================================  ==========================================  ================================

P5's fix held for the outline and grid but not for the pins: the pin placer
places each pin near its loads, so the first low-power layout (run 76) put
them at other places on the same edges, and 184 lines of its LEF differed.
The flow now places and fixes every signal pin from the pin file of release
1.1's placed layout before the pin placer runs, and the byte comparison
passes (run 79).

Sign-off's mutant runs take a flat netlist, to which no checker can be
bound, so the gate-window check does not take part in sign-off's mutant
draw; its demo stands for P2 there.
