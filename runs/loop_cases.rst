Loop at two iterations, and the loop check's last two branches
==============================================================

The derivative's worst bench loop was 618 cycles (``close_169``), 22 under
the bound, and the specification said only that an input gap across a swap
adds the gap. The loop is derived here as a function of that gap, checked
against the reference model, and a case is added at the worst the sustained
cadence allows. The testbench's live loop check also had two branches that
no case reached, a weight change cut off by a reset and a count of changes
that falls short, so the model now writes a case for the first and a bad case
for the second.

Gap across a swap
-----------------

With ``g`` the cycles from the last sample before edge ``e + SWAP_CYCLES`` to
the first one at or after it, and later frames at most 3 cycles apart, the
loop is at most ``201 + g + 3 (D - A - 63)``, which is ``450 + g`` at two
iterations (specification, Loop). The count of 2,048 samples in 5,875 cycles
does not bound ``g``. The spacing does, because the cadence spreads the
samples evenly (the model's source pattern), so consecutive samples are 2 or
3 cycles apart and ``g`` is at most 3. That gives 453 cycles, and the bound
holds up to ``g = 190``.

The model ran with 3-cycle frames and one gap, at one and two iterations,
for gaps of 2, 3, 4, 10, 50, 100, 187, 190, 191 and 300 cycles, with the
sample before the gap 1 to 5 cycles ahead of ``e + SWAP_CYCLES``. Every loop
was ``SWAP_CYCLES + g - d + 3 (D - A - 63) + K_OUT + 1`` for a lead of ``d``
cycles, so the worst is at ``d = 1``, as in the formula. At two iterations a
gap of 190 gives 640 cycles and 191 gives 641. Five of these gaps at ``d = 1``
are now unit tests of the model (``make model-test``, 28 passed).

New cases
---------

``gap_worst`` keeps two whole source patterns of 2,048 samples in 5,875
cycles, but from the sample before one swap to the output sample ``n*`` every
spacing is 3 cycles, and 2-cycle spacings right after pay the time back. The
sample before the swap frame comes at ``e + SWAP_CYCLES - 1``. ``reset_cut``
swaps a new pulse in and then stops the stream one frame before ``n*`` would
leave, with ``rst_n`` falling after that last sample. After the reset the
carriers are loaded and closed again, and STATUS reads 0 in between.

The testbench as committed failed ``reset_cut`` on the unchanged RTL, so the
branch for a change cut off by a reset was a fault in the testbench, not in
the design::

    MISMATCH at edge 2433: update 1: output sample 423 was not seen
    MISMATCH at edge 2433: only 2 of 3 weight changes were seen to take effect within the loop bound

The testbench now counts a change as cut off when the case expects its
output sample after the reset, prints it, and leaves it out of the count and
the loop figure. The generator writes such a change instead of rejecting it.

=============  ==========  ==============================================================
Run            Iterations  Testbench's lines (Verilator and four states alike)
=============  ==========  ==============================================================
gap_worst      1           ``LOOP 2 weight changes checked ..., worst 216 cycles``,
                           ``sample_msps 491.52``
gap_worst      2           ``LOOP 2 weight changes checked ..., worst 453 cycles``,
                           ``sample_msps 491.52``
reset_cut      1           ``LOOP update 1, closed at edge 800, cut off by the reset at
                           edge 1007 before output sample 423``; ``LOOP 2 weight changes
                           checked ..., 1 cut off by a reset, worst 211 cycles``
reset_cut      2           the same, reset at edge 1165, worst 369 cycles
=============  ==========  ==============================================================

All four pass. With a correct design and a case the model accepts, every
change listed is then either timed or cut off, so the count at the end fails
only on a bad case or a lost output sample. ``make bench-loop-count-demo``
has the model write ``stream_end``, which is ``reset_cut`` without the reset,
so the stream ends while the change is still on its way::

    LOOP 1 weight change checked as they happened, worst 211 cycles, bound 640
    MISMATCH at edge 1010: only 1 of 2 weight changes were seen to take effect within the loop bound

At two iterations it fails the same way at edge 1168.

Bench runs
----------

Sign-off takes at most twelve bench runs. With the two new runs in the design
files its design check failed (``fail bench/runs: 14 runs (at most 12)``), so
the design files keep their twelve and the simulation targets add the two.
``make bench`` and ``make i2-bench`` passed 14 runs each, the same 14 runs
passed in four states at both sizes, and sign-off of design and bench alone
passed for both blocks, with the largest loop unchanged at 460 and 618 cycles.
The model writes all cases again identical to the committed ones.

Not run: sign-off's coverage, mutants and gate-level runs, the layout flow
and CI. Sign-off's runs do not include the two new cases.
