Buyo-CFR specification
======================

Buyo-CFR removes peaks from the complex baseband stream of one transmit path.
Every sample whose magnitude exceeds a threshold and is a local maximum gets a
cancellation pulse, scaled by its excess over the threshold, subtracted around
it. The pulse is a weighted sum of up to eight per-carrier pulses, and the
weights adapt so that each carrier takes the distortion its modulation can
bear. Iterations can run in series, because each one's pulses leave smaller
peaks behind.

The block is one flat level, ``buyo_cfr``, in ASAP7 at 1.41 GHz (709 ps). It
has one clock, ``clk``, one reset, ``rst_n``, and two modes, ``func`` and
``shift``. The number of iterations is ``ITERATIONS`` in ``cfr_pkg`` (2
planned, 1 to 3 accepted). The first full-size synthesis set it to 1, which
comes nearest the planned 80,000 placed cells (run record on the first
synthesis). A build can choose another count with the define
``CFR_ITERATIONS``, without editing the package. The layout is built at 1,
and the testbench also runs at 2 on the model's cases for that size (run
record on two iterations). Ports, packets and registers are given in the interface
specification. This document gives the function, the timing of every
observable event, and the physical plan.

Conventions
-----------

Edges are the rising edges of ``clk``. A transfer on a port happens at an edge
at which its valid (and, for packets, ready) is high. Edge numbers are counted
from any convenient origin. ``a(f)`` is the edge at which input sample ``f``
(counted from the end of reset, first sample 0) is accepted.

Fixed-point values are written ``sI.F`` (signed, ``I`` integer bits including
the sign, ``F`` fractional bits) and ``uI.F`` (unsigned). Following the
fixed-point practice of *Automated flow for generating hardware description of
filters* (Kilpeläinen, Tampere University of Technology, 2015), section 4.2,
internal products and sums keep full precision, and every narrowing rounds to
nearest and saturates. Widths of sums are derived from the magnitude sum of
what they add, as in section 2.2.3 (coefficient area) of the same work.

Rounding: ``rnd(v, k) = floor((v + 2^(k-1)) / 2^k)`` for ``k >= 1`` (round
to nearest, ties toward plus infinity), and ``v * 2^(-k)`` for ``k <= 0``.
``sat_s(v, n)`` clamps to ``[-2^(n-1), 2^(n-1)-1]`` and ``sat_u(v, n)`` to
``[0, 2^n-1]``.

Sample frames
-------------

A sample accepted at edge ``a(f)`` starts frame ``f``. Phase A is the cycle
from ``a(f)`` to ``a(f)+1`` and phase B the cycle from ``a(f)+1`` to
``a(f)+2``. Samples must be at least two cycles apart. A sample that arrives
at the edge right after another one (``a(f)+1``) is ignored and counted in
``OVERRUN``.

The sample datapath (detectors, allocators, lanes, combiners, delay lines and
the register file's read side) advances only in frame cycles and holds in
between, through clock gates whose enable is phase A or phase B or the
synchronized reset. Every latency inside it is therefore a whole number of
frames, whatever the input cadence. The control path (packets, configuration,
pulse store, builder and adapter) runs in every cycle.

The stream is sample driven. Output sample ``n`` leaves in frame ``n + D``,
where ``D`` is the sum of the iterations' delays ``D_i``. The output port
register is loaded at edge ``a(n + D) + K_OUT`` and ``out_valid`` is high for
the one cycle after that edge. The last ``D`` samples of a burst stay inside
until more samples arrive.

Every iteration keeps a count of the samples it has received since reset.
Its output is valid once ``D_i`` samples have entered it, and an invalid
sample counts as zero magnitude in the next detector, so it raises no peak,
feeds nothing to the adapter and moves no counter. ``out_valid`` is low
until ``D`` samples have entered the block.

Sample path of one iteration
----------------------------

Iteration ``i`` receives sample ``s`` in global frame ``s + O_i``, where
``O_0 = 0`` and ``O_i = O_(i-1) + D_(i-1)``: ``D_i`` counts from the frame in
which an iteration receives a sample to the frame in which the next iteration,
or the output stage, receives it. Frame numbers inside one iteration are local
(``t = f - O_i``) where the text says so.

Detector
^^^^^^^^

For input ``x = (xi, xq)``, s1.15 each:

1. ``m2 = xi^2 + xq^2`` (u2.30, 32 bits, exact), and 0 for an invalid sample.
2. ``T2 = thr^2`` where ``thr`` is ``THRESHOLD[15:0]`` (u1.15).
3. Sample ``p`` is a peak when it is valid, ``m2(p) > T2``,
   ``m2(p) >= m2(p-1)`` and ``m2(p) > m2(p+1)``. The detector therefore
   looks one sample ahead. ``m2(-1)`` after reset is 0.
4. Reciprocal square root of ``m2`` (``m2 >= 1`` for a peak):

   - ``sh = 2 * floor(clz32(m2) / 2)`` and ``m = m2 << sh`` (32 bits, in
     ``[2^30, 2^32)``).
   - ``idx = m >> 26`` (16 to 63) and ``y0 = SEED[idx]``, u2.14, where
     ``SEED[j] = round(2^14 / sqrt((j + 0.5) / 64))`` (ties away from zero;
     the table is given in full in ``rtl/cfr_rsqrt.sv``).
   - ``u = sat_u(rnd(m, 14), 18)`` (u0.18).
   - ``ysq = rnd(y0 * y0, 12)`` (u3.16, 19 bits).
   - ``t = rnd(u * ysq, 18)`` (u2.16).
   - ``h = 3 * 2^16 - t`` (u2.16).
   - ``r = sat_u(rnd(y0 * h, 15), 18)`` (u2.16). Then
     ``1 / |x| = r * 2^(sh/2 - 17)`` in real terms.
5. Excess scale ``q = rnd(thr * r, 16 - sh/2)`` and
   ``s = sat_u(65536 - q, 16)`` (u0.16), that is ``s = 1 - T/|x|``.
6. Coefficient ``c = (sat_s(rnd(s * xi, 14), 18), sat_s(rnd(s * xq, 14), 18))``
   (s1.17 each).
7. Error energy ``csq = sat_u(rnd(ci^2 + cq^2, 17), 18)`` (u1.17), for the
   adapter.

Allocator
^^^^^^^^^

A peak ``p`` is allocated in local frame ``p + A`` if cancellation is on in
that frame, that is ``CTRL.enable`` is set and the first swap after reset has
happened in that frame or earlier. Otherwise it is ignored. It takes the lowest free
of six slots, with coefficient ``c(p)``, and tap position ``k = -63`` in that
frame. A slot's tap position rises by one every frame, and the slot is free
again from the frame after the one in which it had ``k = +63``. A slot is
therefore busy for 127 frames. With all six busy, the peak is dropped and
counted in ``DROPPED_i``. In sample terms, a peak is dropped exactly when six
peaks among ``p - 126 .. p - 1`` of the same iteration were allocated.
Clearing ``CTRL.enable`` stops allocation only, and busy slots finish their
pulses.

Register file and lanes
^^^^^^^^^^^^^^^^^^^^^^^

The composite pulse ``P[k]``, ``k = -63 .. 63``, is conjugate symmetric, and
``cfr_pulse_rf`` keeps ``P[0] .. P[63]`` as 24-bit words ``{I[11:0], Q[11:0]}``
(s2.10 each, unity 1024) in two banks. Lane ``l`` serves slot ``2l`` in phase A
and slot ``2l+1`` in phase B. For a busy slot at tap ``k`` it reads word
``|k|`` of the bank that is active in that frame, conjugates it for ``k < 0``
(negates Q), and forms the full-precision complex product

``pi = ci * Pi - cq * Pq`` and ``pq = ci * Pq + cq * Pi`` (s4.27, 31 bits).

A free slot contributes zero. All taps for sample ``s`` of iteration ``i`` are
read in global frame ``R_i(s) = O_i + s + A + 63``, so a swap at frame ``F``
changes the pulse for every sample with ``R_i(s) >= F``.

Combiner
^^^^^^^^

The combiner subtracts the six products from the delayed sample:
``y = sat_s(rnd((x << 12) - sum(p), 12), 16)`` for each of I and Q, and counts
each frame with a saturated I or Q in ``SAT_COMB_i``. Each product's magnitude
is below ``2^17 * 2^11 * 2 = 2^29``, so the sum of six and the shifted sample
fit 34 bits, which is the width used. The result is the next iteration's
input, or the block's output.

Functional ECO 1 (release 1.2, ``buyo_cfr_i2`` only) makes the range
symmetric, because the predistortion stage after the block negates its
samples and -32768 has no positive counterpart in s1.15:
``y = sat_sym(rnd((x << 12) - sum(p), 12), 16)``, where ``sat_sym(v, n)``
clamps to ``[-2^(n-1) + 1, 2^(n-1) - 1]``. A result that rounds to -32768
leaves as -32767 and counts in ``SAT_COMB_i``. With no slot busy the
combiner subtracts nothing, so an input of -32768 also leaves as -32767, and
counts. ``ID`` gets a revision field in bits [7:4]. Latency, loop and every
other figure are unchanged.

==================================  ============  ========================  ========
Block                               Combiner      -32768 at the combiner    ``ID``
                                                                            [7:4]
==================================  ============  ========================  ========
``buyo_cfr``, release 1.0           ``sat_s``     leaves as -32768          0
``buyo_cfr_i2``, release 1.1        ``sat_s``     leaves as -32768          0
``buyo_cfr_i2`` with ECO 1, 1.2     ``sat_sym``   -32767, counted           1
==================================  ============  ========================  ========

The ECO is made on release 1.1's routed database (Functional ECO 1 below),
and the RTL, model and cases of the earlier releases stay as they are.

Delay line
^^^^^^^^^^

One 256x32 SRAM holds ``{I, Q}`` as a circular buffer. The sample is written in
phase A and the delayed one read in phase B, so one port serves. The
iteration's delay is

``D_i = 63 + A + L + C``

where ``A`` is the detector and allocator depth, ``L`` the lane depth and ``C``
the combiner depth, all in frames; see `Timing constants`_.

Units
-----

=====================================  ===============================================
Instance (module)                      Function
=====================================  ===============================================
``u_reset_sync`` (cfr_reset_sync)      reset synchronizer, off the scan chains
``u_frame`` (cfr_frame)                sample and output port registers, frame phases,
                                       datapath clock gate, active bank and swap
``g_iter[i].u_iteration``              detector, allocator, three lanes, combiner and
(cfr_iteration)                        delay line of iteration ``i``
``u_rf`` (cfr_pulse_rf)                register file, two banks of 64 words, six read
                                       ports, one write port
``u_packet`` (cfr_packet_if)           packet ports, queues, registers and counters
``u_store`` (cfr_pulse_store)          eight carrier SRAMs and their regions
``u_builder`` (cfr_builder)            weighted sum of the carrier pulses
``u_adapter`` (cfr_adapter)            error sums, weight step, normalization, swap
=====================================  ===============================================

SRAMs stand behind ``cfr_sram`` (a fakeram7_256x32 and the clock gate of its
clock), clock gates behind ``cfr_clock_gate`` (an ICG cell with ``scan_en`` on
its test enable) and the synchronizer behind ``cfr_reset_sync``.

The datapath and the control path meet at these signals:

===================  ==========  ======================================================
Signal               From        Meaning
===================  ==========  ======================================================
``cfg_enable``       u_packet    ``CTRL.enable``
``cfg_threshold``    u_packet    ``THRESHOLD[15:0]``
``swap_arm``         u_adapter   set at edge ``e + SWAP_CYCLES - 1``, cleared by
                                 ``swap_done``; a frame whose sample is accepted at an
                                 edge that ends a cycle with ``swap_arm`` high swaps
``swap_done``        u_frame     one cycle, at the swap
``active_bank``      u_frame     bank that the lanes read
``pulse_built``      u_frame     set by the first swap
``rf_wr_*``          u_builder   write port: enable, tap, ``{I, Q}``; bank is the
                                 staged one
``ev_alloc[i]``      iteration   peak allocated, with ``ev_csq[i]`` and ``ev_bank[i]``
``ev_drop[i]``       iteration   peak dropped
``ev_sat[i]``        iteration   combiner output saturated
``ev_overrun``       u_frame     sample ignored
===================  ==========  ======================================================

Every event of frame ``f`` is a one-cycle pulse in the cycle that starts at
edge ``a(f) + 2``, so the control path counts it at edge ``a(f) + 3``. A close
accepted at edge ``e`` therefore takes the events counted up to edge
``e + 3``, and the snapshot of the counters is read at edge ``e + 4``.

Pulse path
----------

Each carrier ``c`` has one SRAM with three regions of 64 words (region ``r``
at addresses ``64 r .. 64 r + 63``, one tap per word, ``{I[15:0], Q[15:0]}``,
s2.14 each). The regions rotate between three roles: active, committed and
writable. After reset the active region is 0, the writable region is 1, no
region is committed, and the carrier is not loaded.

- ``PULSE_WRITE`` writes tap ``k`` of the writable region. A write to tap 0
  also keeps its I part as that region's center tap, so every region's kept
  center tap matches its tap 0.
- ``PULSE_COMMIT`` makes the writable region the committed one, together with
  the energy ``E`` of the packet and the region's center tap. The new writable
  region is the one that is neither active nor committed. A second commit
  before the next close replaces the first, and the region that was committed
  becomes writable again.
- A closing report that starts an update makes every committed region active,
  with its center tap ``p0`` and energy ``E``, and marks that carrier loaded.
  This happens before the weight step reads them.

A carrier that is not loaded has weight 0, and the builder reads its taps as
zero, whatever its SRAM holds.

The builder writes tap ``k`` (0 to 63) of the staged register-file bank as

``B[k] = sat_s(rnd(sum_c(w_c * p_c[k]), 19), 12)``

for I and Q, where ``w_c`` (u1.15) are the normalized weights and ``p_c[k]``
the active regions' taps. Each term is below ``2 * 2 = 4`` in magnitude, so the
sum of eight is below 32, and 36 bits (s6.29) hold it. A saturated tap counts
in ``SAT_BUILD``. It writes one tap a cycle.

Adaptation
----------

Intervals
^^^^^^^^^

Upstream sends each carrier's power ``P_c`` for the interval in
``POWER_REPORT`` words. ``P_c`` is the sum of the carrier's squared magnitude
over all samples of the interval, in units of ``2^-11`` of full scale squared
(32 bits). The report word with ``pkt_in_last`` high closes the interval. A
carrier without a report in an interval keeps its previous ``P_c``.

Every allocated peak adds, for each carrier, ``csq * g(b, c)`` to the error
accumulator of the open interval, where ``b`` is the bank active in the
peak's allocation frame and ``g(b, c)`` the carrier's error gain for that
bank (see below). A peak of global frame ``f`` belongs to the interval that a
closing word accepted at edge ``e`` closes when ``a(f) <= e``, and to the next
one otherwise. The accumulators have two sets, which swap with every close
that starts an update. Because ``g(b, c)`` changes only when bank ``b`` is
rebuilt, which happens at most once an interval and never while ``b`` is
active, the block keeps the sum of ``csq`` for each bank (48 bits, which
saturate only after more than 2^30 peaks) and forms
``err_c = S_0 * g(0, c) + S_1 * g(1, c)`` (67 bits) at the update. The result
is equal bit for bit.

Update
^^^^^^

An update runs from the closing word to the swap, or, when it builds nothing,
to edge ``e + UPDATE_HOLD_LAST``. The closing word is executed at edge
``e + 2``, and a closing word executed while an update runs is skipped, so a
close accepted at the swap frame's own edge ``a(F)`` is skipped too. A closing word accepted
during an update is skipped and counted in ``SKIPPED``. A skipped close does
not rotate regions and does not swap the accumulator sets. It clears the
collecting set and discards the peaks that belonged to the interval it
closed, and the next interval starts in the same set.

For a close that starts an update, in order:

1. Region rotation (above) and the snapshot of the counters for the status
   packet (peaks, drops and saturations of frames with ``a(f) <= e``).
2. Weight step, for every loaded carrier: with the limit
   ``lim_c = EVM2_c * P_c`` (u0.16 times the power, same units as ``err_c``,
   ``2^-27``), the weight moves to ``w_c - STEP_c`` if ``err_c > lim_c`` and
   to ``w_c + STEP_c`` otherwise, clamped to ``[WMIN_c, WMAX_c]``. A carrier
   that is not loaded gets weight 0.
3. Center-tap sum ``S = sum_c(w_c * p0_c)`` (s7.29, 36 bits). If no carrier
   is loaded or ``S <= 0``, the update keeps its stepped weights, builds
   nothing and does not swap.
4. Reciprocal of ``S``: ``z = 34 - msb(S)``, ``m = S << z`` (bit 34 set),
   ``idx = m[33:28]``, ``y0 = RECIP_SEED[idx]`` (u2.16) with
   ``RECIP_SEED[j] = round(2^24 / (129 + 2j))``, ``v = sat_u(rnd(m, 17), 18)``,
   ``t = rnd(v * y0, 16)``, ``h = 2^19 - t``, ``y = sat_u(rnd(y0 * h, 18), 18)``.
   Then ``1/S = y * 2^(z - 22)`` in the weights' units.
5. Normalization: ``w_c = sat_u(rnd(w_c * y, 22 - z), 16)``.
6. Error gains for the staged bank:
   ``w2_c = rnd(w_c^2, 16)`` (u2.14) and
   ``g(staged, c) = sat_u(rnd(w2_c * E_c, 12), 18)`` (u8.10).
7. Build of the staged bank (64 taps, tap ``k`` read at edge ``e + 84 + k``
   and written at ``e + 92 + k``), then the status packet, whose word ``j``
   enters the output queue at edge ``e + 160 + 2j``, whether the update built
   or not.
8. Swap: the staged bank becomes active in the first frame ``F`` with
   ``a(F) >= e + SWAP_CYCLES``. From frame ``F`` on, every slot of every
   iteration reads the new bank for its remaining taps, so the old bank is
   free again at once. The first swap after reset turns cancellation on.

``err_c`` compares at full width. The status packet reports it saturated to
48 bits.

Loop
^^^^

The adaptation loop ends at the first output sample whose every iteration
read its taps in frame ``F`` or later, which is sample
``n* = F - A - 63`` (global frames). It leaves at edge
``a(n* + D) + K_OUT + 1`` as seen by a receiver, and the loop is that edge
minus ``e``. At the sustained cadence of 5,875 cycles for 2,048 samples
(under three cycles a sample):

===============================================  ==================
Step                                             Cycles
===============================================  ==================
Close to swap (fixed)                            ``SWAP_CYCLES``
Wait for the next frame                          up to 3
Swap frame to output, ``D - A - 63`` frames      3 (``D - A - 63``)
Output register                                  ``K_OUT + 1``
===============================================  ==================

The sustained cadence spreads its samples evenly. Sample ``k`` is accepted
``floor(k * 5875 / 2048)`` cycles after sample 0, so consecutive samples are
2 or 3 cycles apart, and the loop bound is given for that cadence. It is this
spacing that bounds an input gap, not the count of 2,048 samples in 5,875
cycles. A source that kept only the count could send 2,048 samples at the
minimum spacing of 2 cycles and then wait 5,875 - 2 x 2,047 = 1,781 cycles.

Let ``g`` be the input gap across a swap, that is the cycles from the last
sample accepted before edge ``e + SWAP_CYCLES`` to the first one at or after
it. The wait for the swap frame is then at most ``g - 1``, and with every
later frame at most 3 cycles long the loop is at most

``SWAP_CYCLES + (g - 1) + 3 (D - A - 63) + K_OUT + 1 = 201 + g + 3 (D - A - 63)``

A gap anywhere else between the swap and the output adds only ``g - 3``, so
the gap across the swap is the worst place for it. The reference model's unit
tests check the formula at one and two iterations for gaps of 2, 3, 50, 190
and 191 cycles.

==========  ===============  ============  ============  ======================
Iterations  ``D - A - 63``   Loop          At ``g = 3``  Largest ``g`` for 640
==========  ===============  ============  ============  ======================
1           4                ``213 + g``   216           427
2           83               ``450 + g``   453           190
3           162              ``687 + g``   690           none
==========  ===============  ============  ============  ======================

At the sustained cadence ``g`` is at most 3, so two iterations take at most
453 cycles and meet the 640-cycle bound with 187 to spare. They still meet it
with a single gap of up to 190 cycles across a swap, and a gap of 191 cycles
followed by 3-cycle frames misses by one. The table of steps counts a full 3
cycles for the wait, which is why Timing constants below gives 217 and 454.

The exactly even spread has no more than seven 3-cycle spacings in a row, so
it gives at most ``201 + ceil((D - A - 62) * 5875 / 2048)`` cycles, that is
216 at one iteration and 442 at two. The testbench's workload run reaches
both. The gap_worst run keeps 2,048 samples in every 5,875 cycles, but makes
the gap across one swap and every frame after it up to the output 3 cycles
long, and reaches 216 and 453 cycles.

Off the cadence the loop grows with the gap. The testbench's close_169 run,
for example, stops its input for 301 cycles across a swap, 250 of them after
edge ``e + SWAP_CYCLES``, and then sends a sample every 2 cycles. Its loop at
two iterations is ``200 + 250 + 2 x 83 + 2 = 618`` cycles.

A reset that falls after the swap but before sample ``n*`` leaves ends the
change with no output sample, since cancellation stays off after a reset
until a pulse is built again (`Reset`_). Such a change has no loop, and the
testbench counts it as cut off rather than timing it.

Reset
-----

``rst_n`` is synchronized by two flip-flops that assert at once and release on
the clock (``cfr_reset_sync``), followed by two plain flip-flops on the free
clock whose output ``rst`` is the only reset the rest of the block sees. No
other flip-flop takes ``rst_n``. When ``rst_n`` falls between edges 0 and 1:

- ``pkt_in_ready`` is low from edge 2 on. A word accepted at edge 1 or 2 is
  discarded by the reset.
- Samples accepted at edges 1 and 2 are discarded.
- From edge 3 every control register holds its reset value, and
  ``out_valid`` and ``pkt_out_valid`` are low.

When ``rst_n`` rises between edges ``R`` and ``R+1``, ``rst`` falls after
edge ``R+4``. The first sample is accepted at edge ``R+5``, and
``pkt_in_ready`` is high from edge ``R+5``, so the first packet word is
accepted at edge ``R+6``. Data registers, the register file and the SRAMs are
not reset, and cancellation stays off until a pulse has been built. The pulse
store's regions return to their state after reset (region 0 active, region 1
writable, none committed, no carrier loaded), and every region's kept center
tap and energy return to 0, whatever its SRAM words still hold. A pulse must
therefore be written again in full, tap 0 included, before its commit.

Timing constants
----------------

============================  =====  ==================================================
Name                          Value  Meaning
============================  =====  ==================================================
``A``                         12     detector and allocator depth, frames
``L``                         2      lane depth, frames
``C``                         2      combiner depth, frames
``D_i``                       79     iteration delay, ``63 + A + L + C`` frames
``K_OUT``                     1      output register load after edge ``a(n + D)``
``SWAP_CYCLES``               200    closing word to the earliest swap frame
``UPDATE_HOLD_FIRST``         80     first edge after the closing word with no transfer
``UPDATE_HOLD_LAST``          180    last edge after the closing word with no transfer
============================  =====  ==================================================

With one iteration ``D = 79``. A sample accepted at edge ``a(n)`` leaves at
edge ``a(n + 79) + 1``, and ``out_valid`` is seen high at edge
``a(n + 79) + 2``. At the peak rate that is 160 cycles, or 80 sample periods.
The loop at the sustained cadence is at most ``200 + 3 + 3 * 4 + 2 = 217``
cycles. Two iterations would give 159 periods and 454 cycles. An input gap
across a swap lengthens the loop by the gap, because the frames that carry the
new pulse to the output wait for samples.

With three iterations the same constants give ``200 + 3 + 3 * 162 + 2 = 691``
cycles, over the 640 allowed, so ``ITERATIONS = 3`` misses the loop. The
reason is the definition of the loop's end: the first sample whose every
iteration reads the new bank must enter the first iteration 63 frames and
``A`` before the swap frame and then pass all three iterations, so the swap
frame to output step grows by two iterations' delay (2 x 79 frames, 474
cycles at the sustained cadence) over the one-iteration figure. Meeting 640
would take 51 cycles less. The swap cannot move earlier as it stands, since
the builder writes its last tap at ``e + 155`` and the status packet follows.
A builder that writes two taps a cycle would end near ``e + 124`` and allow a
``SWAP_CYCLES`` of 149 or less, which meets the loop (``149 + 491 = 640``).
Shorter iterations help less, because the half pulse of 63 frames is fixed
by the pulse length and each frame taken from ``A`` saves 6 cycles, so ``A``
would have to fall from 12 to 3 frames.

Clocking, reset and test
------------------------

The tree is built from ``clk``. The SRAM clock pins hang on the register tree,
not on a separate macro tree, so that SRAMs and the flip-flops around them see
the same arrival: an SRAM's clock gate has at most two buffers of its own
above it, and where the tree builder gives it more, the flow takes out the
topmost and hangs the branch on the net above. Port registers sit within 30 ps of the mean arrival. Clock
gates are ICG cells behind ``cfr_clock_gate``, with ``scan_en`` on the test
enable:

- one gate for each iteration's frame-stepped datapath (phase A or B),
- one for each register-file word (its write),
- one for each SRAM (its access).

Every gate's enable includes ``rst``, so that reset completes in a fixed
number of cycles whatever ``in_valid`` does.

All flip-flops except the four of ``cfr_reset_sync`` become scan flip-flops
(SDFH, which has only an inverted output, so a chain inverts at every stage)
after the floorplan, and are stitched into 16 chains of equal length by
location after the first global placement. The functional constraints hold
``scan_en`` at 0. The shift constraints (100 MHz) and the flow's own
constraints leave it free, so that every flip-flop behind a clock gate keeps a
clock in shift and its shift paths get hold repair and a hold check, and so
that ``scan_en`` gets a buffer tree. The functional mode has no false or
multicycle path. The only exception is the bound on the asynchronous reset.

Floorplan
---------

Sample data runs west to east and pulse data north to south. The built design
has one iteration, and run 33 placed it like this:

::

                  north: pulse SRAMs flush with the edge
           +------------+----------------------------------+------------+
           | packets,   | 8 pulse SRAMs in mirrored pairs, | builder    |
           | config     | pulse store in the channels      |            |
    west   +------------+-------+--------------+-----------+------------+  east
    pins   | detector,  |adapter| register     | lane 1    | combiner,  |  pins
    in,    | in regs    |       | file (fence, | lane 0    | out regs   |  out
    pkt    |            |       | 3 read ports)| lane 2    |            |
           |[delay line]|       |              | (fence)   |            |
           +------------+-------+--------------+-----------+------------+
                  south: clk, rst_n, scan

.. figure:: ../runs/placed_modules.png

   Run 33's placed design with the cells of the lanes, the detector, the
   combiner, the delay line, the read ports and the pulse SRAMs coloured.

The detector also fills a strip along the south edge under the register
file's fence and part of the south-east corner. The three lanes lie in their
own fence against the register file's east side, and the combiner lies east
of them, toward the outputs.

The core is the synthesized cell area, with scan flip-flops, plus the SRAMs
(eight pulse SRAMs and one delay line an iteration, 351 um2 each), at 58%
utilization, in a 1.6:1 outline with the long side east-west. The scripts find
the macros and the register file by name and place them by one rule for one
to three iterations:

- The eight pulse SRAMs sit flush with the north core edge in four mirrored
  pairs, centred east-west, with 14 um channels between pairs.
- Iteration 1's delay line sits in the south-west corner with its pins facing
  east, and the last iteration's in the south-east corner facing west. With
  three iterations the middle one sits at the centre of the south edge.
- The register file and its read ports lie in an exclusive fence, centred
  east-west, from 30 rows above the south core edge to 12 um below the pulse SRAMs,
  and as wide as 50% utilization inside needs. It must stay under a third of
  the core. The clock and repair buffers that drive its pins join it before
  each legalization.
- The lanes lie in exclusive fences against the register file's fence, from
  the south core edge to the top of the register file's fence, and as deep as
  58% utilization inside needs. With one iteration its three lanes lie on the
  east side, toward the combiner and the outputs. With two, iteration 1's
  lanes lie on the west side and iteration 2's on the east side, with the
  detectors to the west and the last combiner to the east. With three, the
  first iteration's lanes lie west and the other two iterations' east. The
  buffers that drive a lane fence's pins join it as they join the register
  file's.

Note that with three iterations the middle delay line (42 um tall) would sit
under the register file's fence, which starts 8 um above the south edge, and
under the lane fences, which reach the south edge. The scripts do not handle
that case yet, and it has never been built.

Signals route on M2 to M7. M7 has a 64 nm pitch, and every third M7 track,
counted from the die's west edge and starting with the first, is reserved for
SoC buses, so the block draws nothing on it. Power uses M1 and M2 rails, M5
and M6 straps, and M8 and M9 straps with the power pins on M9. The static drop
is at most 3% a rail (21 mV at 0.7 V), with each SRAM taken at 3 mW above its
Liberty power.

The pins lie on the edges that the plan above gives them. Once a block is
released its pins are kept: every layout places and fixes each signal pin's
layer, shape and position from the pin file written from the released
placed layout (``flow/buyo_cfr_pins.txt`` from release 1.0's,
``flow/buyo_cfr_i2_pins.txt`` from release 1.1's) before the pin placer runs,
so that a new layout keeps the released abstract.

Two-iteration derivative
^^^^^^^^^^^^^^^^^^^^^^^^

The derivative ``buyo_cfr_i2`` is the same RTL built with
``CFR_ITERATIONS = 2``: ten SRAMs, six read ports and six lanes, with
iteration 1's combiner feeding iteration 2 in every frame. Samples run west to
east through detector 1, iteration 1's lanes, combiner 1, iteration 2's
input register, detector 2, iteration 2's lanes and combiner 2 to the east
pins. Its outline is its own (`Sizes and margins`_). The pins keep their
edges, and the reserved M7 tracks and the power grid follow the same rules.

::

                        north: pulse SRAMs flush with the edge
           +----------+-------------------------------------+------------+
           | packets, | 8 pulse SRAMs in mirrored pairs,    | builder    |
           | config,  | pulse store in the channels         |            |
           | adapter  |                                     |            |
    west   +----------+-------+---------------------+-------+------------+  east
    pins   | detector | alloc | register file       | alloc | detector 2 |  pins
    in,    | 1        | 1     | (fence, 6 read      | 2     |            |  out
    pkt    |          +-------+ ports, read-tap     +-------+            |
           | combiner | it. 1 | logic)              | it. 2 | combiner 2,|
           | 1        | lanes |                     | lanes,| out regs   |
           |          | fence |                     | input |            |
           |[delay 1] |       | [blocked rows]      | reg   | [delay 2]  |
           +----------+-------+---------------------+-------+------------+
                        south: clk, rst_n, scan

.. figure:: ../runs/buyo_cfr_i2_placed_modules.png

   The derivative's placed design (run 47) with the lanes, detectors,
   combiners, delay lines, read ports and pulse SRAMs coloured.

The rules for one iteration place it (the first three items below), with
four additions that apply only where lanes lie on both sides of the register
file (the last four):

- The eight pulse SRAMs sit in four mirrored pairs along the north edge.
  Delay line 1 sits in the south-west corner with its pins facing east, and
  delay line 2 in the south-east corner with its pins facing west.
- The register file's fence is centred, holds all six read ports and is 50%
  full. By the rule it runs from 30 rows above the south core edge to 12 um
  below the pulse SRAMs, which is 84.78 um here against 65.6 um for one
  iteration.
- Iteration 1's lanes lie in an exclusive fence against its west side and
  iteration 2's against its east side, from the south core edge up, 58% full,
  so that neither combiner can settle in a strip under a lane fence.
- The lane fences stop 20 um below the top of the register file's fence. Each
  allocator forms its three read taps in about twelve levels of logic into the
  port selects, and behind its lanes it missed by up to 155 ps at placement
  (derivative run record on the floorplan). In the room above its lanes it
  lies against the register file, as in release 1.0.
- Top-level logic whose loads lie mostly in one fence joins that fence before
  placement. The read-tap logic (among 301 cells) then lies in the register
  file's fence beside the port selects, not on the fences' edges.
- Iteration 2's input register (its sample and valid bits) joins iteration
  2's lane fence, so that it lies beside detector 2 and delay line 2.
- The rows under the register file's fence, walled by the three fences, are
  a soft placement blockage: the global placer leaves them empty, and the
  clock tree and repair may still put buffers there.

The detectors, combiners and delay-line logic are not fenced. The placer puts
detector 1 and combiner 1 west of iteration 1's lanes, and detector 2 and
combiner 2 east of iteration 2's, with combiner 2 toward the output pins
and the adapter north-west, under the packet interface.

Three steps of the derivative's flow differ from release 1.0's, each set in
its own flow file, so that release 1.0's layout does not move:

- The scan chains are stitched after the final global placement, not after
  the first one, which places without pins. Chains drawn on that first
  placement tied each module to the column it had then, and the final
  placement dragged each detector's reciprocal square root to the far side
  of the die.
- After the clock tree, the scan enable's buffers for the clock gates follow
  the gates, which the tree builder moves, and each large gate's own buffer
  stands halfway between the enable's root at the port and its gate.
- At the end of detailed routing, a hold ECO extracts the routed wires,
  repairs hold to the flow's margin with every placed cell locked, and routes
  the nets it touched again.

Detector 1 still lies partly east of its lanes, beside the frame unit, and its
peak comparison misses at placement before the tree builds; the repair after
the tree meets it. Fences that keep each iteration's own logic beside its
lanes took the placement within 5% of the period, but left the builder and
detector 2 short after the tree, and were not kept (derivative closure
record).

The iteration boundary runs from combiner 1's result register
(``g_iter[0].u_iteration.u_combiner``) to iteration 2's input register
(``g_iter[1].u_iteration.sample_i``, ``sample_q`` and ``sample_valid``), 33
bits with no logic between them. Both registers load in phase A, at least two
cycles apart, but the constraints time every path in one cycle, and this one
has no exception either. About 560 ps remain for the wire at SS (Sizes and
margins). It runs from west of iteration 1's lanes over the lane and
register-file fences, about 140 um, and its repair buffers can stand only
outside the fences, at either end or in the blocked rows. Its slack at
placement and in sign-off is in the derivative's run records.

The six read ports double the register file's mux fabric (each of 24 bits
selects one of 128 words for each port), and it all lies in the fence, where
it competes for M5 to M7 with the wires that cross the fence, a third of M7
being reserved. The global router's congestion map shows the fence warmer
than the logic around it, mostly on M3 and M4 where the trees' gates are
wired, while M5 to M7 over it stay below 90% but for 4% of its gcells and no
gcell overflows (derivative run record on the floorplan). The fence therefore
keeps 50% and its rectangle; a lower density would widen it and lengthen
every read. The outline bounds it from the other side: the cells outside the
fences need about 17,100 um2 at the placement density of 0.62, so the fence
could grow to about 8,400 um2, 33% full.

Sizes and margins
-----------------

The outline was derived from the first synthesis after the last RTL change
(commit 2c85090) and then frozen. The last row, the lanes' reach from the
register-file fence, is derived below.

=================================  ==================================
Figure                             Value
=================================  ==================================
Synthesized cells                  68,453 (with scan twins' areas)
Cell area with scan flip-flops     12,213 um2
SRAM area                          9 x 351 = 3,160 um2
Core area at 58%                   (12,213 + 3,160) / 0.58 = 26,505 um2
Core                               207.09 x 127.98 um
Die, with a 2.16 um margin         211.41 x 132.30 um (1.598:1)
Lane reach from the fence          3 x 563 um2 / 0.62 / 65.6 um = 41.5 um,
                                   with half of every lane's cells within it
=================================  ==================================

The derivative's outline was derived by the same method from its first
synthesis (release 1.0's RTL at two iterations, commit 3b5574f) and then
frozen, before its first layout:

=================================  ==================================
Figure                             Value for ``buyo_cfr_i2``
=================================  ==================================
Synthesized cells                  97,108
Cell area with scan flip-flops     16,768 um2
SRAM area                          10 x 351.1 = 3,511 um2
Core area at 58%                   (16,768 + 3,511) / 0.58 = 34,964 um2
Core                               237.60 x 147.15 um
Die, with a 2.16 um margin         241.92 x 151.47 um (1.597:1),
                                   36,643.6 um2
Register-file fence at 50%         2 x 2,749 um2 = 5,498 um2 over
                                   84.78 um, so 64.9 um wide, 15.7% of
                                   the core
Lane fences at 58%                 3 x 571 um2 / 0.58 / 72.63 um = 40.7 um
                                   deep on each side
Lane reach from the fence          3 x 571 um2 / 0.62 / 84.78 um = 32.6 um
=================================  ==================================

In die coordinates, the register-file fence runs from 10.26 um (30 rows above
the south core edge) to 95.04 um (12 um below the pulse SRAMs, whose lower
edge is at 107.28 um), and the lane fences from the south core edge at 2.16 um
to 74.79 um. The pulse SRAMs take the middle 108.9 um of the north edge, and
the delay lines (8.36 x 42 um) the south corners, clear of the lane fences
(47.9 to 88.5 um and 153.4 to 194.1 um). The floorplan check takes the reach
along the register file's side, as for one iteration, so the lanes' fences,
40.7 um deep, reach past it, and a lane passes while its median cell lies
within 32.6 um.

The period is 709 ps. Setup loses 21 ps of uncertainty and 5% of every cell
and wire delay to on-chip variation, and a flip-flop's clock-to-output and
setup at SS take about 90 ps, so about 560 ps remain for logic. That is why
every multiplier has at least two stages and the widest three, and why every
select that decides an operand is decoded into a register a cycle ahead. An
SRAM's output goes straight into a flip-flop: its access time at SS with the
10% derate of a typical-only view is about 240 ps.

The register file's fence is 59.6 x 65.6 um, 14.8% of the core, under the
third allowed. The lanes' fence beside it is 39.6 x 73.7 um.

A lane's operand register takes its 24-bit word from its read port's AND-OR
tree in one cycle, so the wire from the tree's last gate to that register is
what the floorplan adds to the read. With the margins above and 33 ps of setup
for these flip-flops, the word must arrive within about 624 ps. In run 31's
placement, timed at SS with placement parasitics, the select register and the
tree take 484 ps to the last gate for the median of the 72 read bits and 583
ps for the slowest, and the last gate (an INVx1 for 67 of them) adds 15 ps
plus 0.82 ps per um of wire. The slowest bit therefore drives about 32 um of
wire without repair and the median bit about 150 um. That would allow a lane
almost anywhere in the core, so we take the reach from the lanes' size
instead. One side of the fence holds three lanes with one or two iterations
and five with three, and three lanes of 563 um2 at the placement density of
0.62 fill a strip 41.5 um deep along the fence's 65.6 um side. An operand
register at the strip's far edge is about 53 um of wire from a last gate 11 um
inside the fence (the median), which leaves the median bit about 80 ps. A lane
lies beside the fence when at least half of its cells lie within the reach,
counted by the Manhattan distance from each cell's centre to the fence, so
that its median cell is in the strip. The floorplan check derives the reach
from the placed design and the flow's density.

With the lanes left to the placer (run 31), lanes 0 and 1 lay against the
fence's east side and lane 2 east of them, beside the combiner. Its read paths
still closed, with at least 92.7 ps of setup slack at SS in that run's
sign-off, but only 2% of its cells lay within the reach (median 62.2 um), so
the lanes now have fences of their own (Floorplan above, run record on the
lane fences). Run 33's placed design gives:

=====  ===================  ===============  ==========================
Lane   Cells within reach   Median distance  Farthest operand register
=====  ===================  ===============  ==========================
0      100% of 3,600        20.2 um          32.3 um
1      100% of 3,609        19.5 um          34.9 um
2      99% of 3,613         22.2 um          38.1 um
=====  ===================  ===============  ==========================

The routed database gives the same verdicts, with a reach of 41.3 um.

The power grid feeds M5 straps every 5.376 um from M8 straps in every gap
between M6 pairs (5.4 um pitch), and M9 straps at 10.8 um carry the pins.
The static drop at the workload's power is 0.88% (sign-off's ir check), with
each SRAM counted at 3 mW above its Liberty power.

Functional ECO 1
----------------

ECO 1 changes the routed database of ``buyo_cfr_i2`` (release 1.1, run 56's
final layout as its frozen flow rebuilds it), so no cell of the release
moves. ``eco/eco1_layout.tcl`` finds every object by name and query:

- In each combiner, for I and for Q, the detect reads the 22 ``total``
  registers that hold the rounded result (``total[33:12]``) from their
  inverted outputs, and sets ``min`` when the result is -32768 or less, that
  is negative with either bits 20 to 15 not all ones or bits 14 to 0 zero.
  Four AND gates test the low bits for zero, two OR3 the high bits, and a
  NOR3 and a NOR2 join them with the sign. An OR2 in front of ``y[0]`` sets
  bit 0 when ``min`` is high, so 0x8000 leaves as 0x8001.
- In each combiner an AO221 in front of ``y_sat`` adds ``min`` of I or Q,
  gated by the inverted reset, which an inverter takes from the reset tree
  nearest the flag.
- For ``ID`` an AO21 in front of ``store_word[4]`` adds ``select_id`` (through
  an inverter from its inverted output) while ``status_write`` is low.

The detect reads the ``total`` registers rather than the result bits at the
``y`` registers, because iteration 1's ``y`` registers lie near their
loads, up to 150 um apart, while its ``total`` registers sit together within
8 x 24 um. Gathering the 16 result bits across the die missed setup by up to
165 ps (ECO 1 run record).

The 46 cells take sites where fill or decap cells lay, as close to their
inputs as a free run of fill cells allows. A site is free when the fill cells
under it cover the cell exactly, with no signal wire on M1 or M2 over it, and
outside placement blockages and fences. Only those fill cells are removed
(69), so no gap is left. The nets whose pins change (99) and the new nets (46)
lose their wires and are routed again, while every other net is held as
special wiring, so the router leaves it as it is. The script fails if the
route changes any other net or moves any cell.

Low-power build
---------------

``buyo_cfr_i2_lp`` (release 1.3) is release 1.2's function in a new layout
that is cheaper to clock. Its RTL is the frozen RTL with ECO 1's patch and
then ``lp/lp_rtl.patch``, which gives enables to the control path's registers
that loaded every cycle while nothing read them. Synthesis turns each enable
written in the RTL, and each one that release 1.2 already had, into a clock
gate (the ICG cell that ``cfr_clock_gate`` uses) for sets of 8 bits or more,
with at most 32 bits behind one gate. It adds no hold of its own, so every
register of the netlist pairs with its RTL register.

The layout keeps release 1.1's floorplan whole: outline, macros and their
orientation, power grid, fences, reserved M7 tracks and routing layers, and
every signal pin's layer, shape and position, which the flow places and fixes
from the pin file written from release 1.1's placed layout
(``flow/buyo_cfr_i2_pins.txt``) before the pin placer runs. Its abstract is
therefore release 1.2's, byte for byte.

Every port behaves cycle for cycle as in release 1.2, and ``ID`` still reads
0xCF120012. A gated register holds only where nothing reads it before it next
loads, or where it would load its own value. Edges count from the closing
word ``e`` as in `Update`_; a build loads ``build_start`` at ``e + 81`` and
writes its last register-file word at ``e + 155``.

The groups come from sign-off's power list of release 1.2 (power analysis
run record). A flip-flop clocked every cycle took 1.75 to 1.94 uW there, one
behind a shut gate 0.01 uW, and these modules' flip-flops were clocked every
cycle:

=====================  ====================  ====================  =====
Module                 Without an enable     With an enable        mW
=====================  ====================  ====================  =====
``u_builder``          2,066                 7                     3.94
``u_adapter``          1,392                 1,055                 4.36
``u_packet``           435                   994                   2.57
``u_store``            319                   816                   3.49
=====================  ====================  ====================  =====

=====================  =================  =====  ==============================================
Module                 Enable             Bits   Open
=====================  =================  =====  ==============================================
``u_builder``          ``gate_pipeline``  2,120  from the first read request of a build to its
                                                 last register-file write (73 cycles), and in
                                                 reset
``u_adapter``          ``gate_update``    671    while ``update_running`` (``e + 3`` to the swap,
                                                 or to ``e + 180`` with no build), and in reset
``u_adapter``          ``gate_stages``    540    the multiplier's stages, with ``gate_update``
``u_adapter``          ``gate_event``     38     the cycle of an allocation in either iteration
``u_adapter``          ``gate_collect``   136    two cycles after an allocation, the restart
                                                 after a close, and reset
``u_packet``           ``gate_command``   117    the cycle after a packet word is accepted
``u_packet``           ``gate_queue``     70     a push into the output queue
``u_packet``           ``gate_counters``  144    a counted event, and reset
``u_store``            ``gate_request``   55     a builder tap request or a pulse write
=====================  =================  =====  ==============================================

The builder pipeline and the adapter's schedule stay open in reset because
the register file loads ``rf_wr_data`` into every word while ``rst`` is high,
so the pipeline must flush to zero as in release 1.2. ``gate_collect`` and
``gate_counters`` close only when the next value equals the held one.

Left ungated: the store's ``sram_word`` (256 bits, which loads exactly at the
edge after each SRAM read, and no register of the store marks that cycle),
the frame's threshold squares (192 bits, read every frame), and the packet
and sample input registers, whose only enables are the ``pkt_in_valid`` and
``in_valid`` ports.

A gate that opens more often than it must changes no port, so the testbench
alone cannot see it. ``lp/gate_windows.sv`` is bound to the RTL in the new
level's bench and fails a run when a gate's enable is high outside the window
above.
