Hand-off constraints
====================

The sign-off constraints count port budgets from the clock arrival at the
flip-flop nearest the mean arrival, through a helper of the sign-off tool,
which the top does not have. ``make views`` now writes the budgets as plain
delays against ``clk`` at the block's port, one file for each mode and
corner (``scripts/handoff_sdc.tcl``), from the arrival that a session of its
own measures at that flip-flop on the extracted wires (``flow/views.tcl``,
kind ``arrival``).

On the layout signed off from a clean checkout (run 35) the reference
flip-flops and their arrivals were:

======  ================================================  ===========  ==========
Corner  Reference flip-flop                               Early, ps    Late, ps
======  ================================================  ===========  ==========
SS      ``u_rf.g_bank[0].g_word[22].word[16]$_DFF_P_``    239.811      279.027
FF      ``g_iter[0].u_iteration.u_detector.``             142.470      164.950
        ``threshold_root[18]$_DFF_P_``
======  ================================================  ===========  ==========

Each file is then read alone against the routed block with the extracted
wires of its corner (``scripts/check_handoff.tcl``). To compare, the same
session was run once by hand on the sign-off constraints, with the text
checks taken out, the tree marked as built and the parasitics read ahead of
the constraints, so that the helper chose its reference flip-flop on the
extracted tree. Worst port slack in ps, functional mode:

===================  ===========  ===========  ===========  ===========
Port paths           SS hand-off  SS sign-off  FF hand-off  FF sign-off
===================  ===========  ===========  ===========  ===========
Inputs, setup        76.1         76.0         186.8        186.8
Inputs, hold         35.2         35.2         12.6         12.6
Outputs, setup       61.5         69.0         166.0        169.7
Outputs, hold        39.3         50.9         17.2         26.2
``rst_n`` bound      287.4        287.4        292.0        292.0
===================  ===========  ===========  ===========  ===========

The inputs agree to the rounding of the delays (0.1 ps). The outputs are
3.7 to 11.6 ps harder under the hand-off files, since the sign-off
constraints share the clock tree with the reference flip-flop and recover its
common pessimism. The shift files give the same hold figures and over 6.6 ns
of setup slack.

A first comparison on run 31's layout read the parasitics after the
constraints, so the helper chose its reference flip-flop without them. The
hand-off files then came out up to 3.4 ps easier than the sign-off
constraints on input hold at SS, which is how the order above was found.

``make check-handoff-demo`` puts a ``source`` line at the head of a copy of
one file, and the check fails on it::

    HANDOFF FAIL buyo_cfr_func_slow.sdc sources a file
    check-handoff-demo: the check failed on the bad file, as it must

Not checked: the files are read by the layout tool's timer alone, and no
other timer or top-level session has read them.
