Hand-off constraints
====================

The sign-off constraints count port budgets from the clock arrival at the
flip-flop nearest the mean arrival, through a helper of the sign-off tool,
which the top does not have. ``make views`` now writes the budgets as plain
delays against ``clk`` at the block's port, one file for each mode and
corner (``scripts/handoff_sdc.tcl``), from the arrival that a session of its
own measures at that flip-flop (``flow/views.tcl``, kind ``arrival``).

On the layout of run 31 the reference flip-flops and their arrivals were:

======  ================================================  ===========  ==========
Corner  Reference flip-flop                               Early, ps    Late, ps
======  ================================================  ===========  ==========
SS      ``u_packet.carrier_power[201]$_SDFFE_PP0P_``      233.448      274.392
FF      ``u_store.region_center[1][2][9]$_SDFFE_PP0P_``   144.347      166.804
======  ================================================  ===========  ==========

Each file is then read alone against the routed block with the extracted
wires of its corner (``scripts/check_handoff.tcl``). To compare, the same
session was run once by hand on the sign-off constraints, with the text
checks taken out and the tree marked as built, so that the helper found its
reference flip-flop. Worst port slack in ps, functional mode:

===================  ===========  ===========  ===========  ===========
Port paths           SS hand-off  SS sign-off  FF hand-off  FF sign-off
===================  ===========  ===========  ===========  ===========
Inputs, setup        78.7         82.8         185.2        183.8
Inputs, hold         27.6         24.2         3.9          4.8
Outputs, setup       58.4         68.6         175.9        181.9
Outputs, hold        55.9         73.8         21.7         28.5
``rst_n`` bound      283.8        283.8        290.5        290.5
===================  ===========  ===========  ===========  ===========

The shift files give the same hold figures and over 6.6 ns of setup slack.
The hand-off files are up to 17.5 ps harder where a port path and the
reference flip-flop share the clock tree, since the sign-off constraints then
recover the common pessimism, and up to 3.4 ps easier in two places (input
hold at SS, input setup at FF), where the arrival that the timer takes at the
reference pin differs from the one the generator chose. Those two stay well
clear of zero at the corner that binds them (input hold binds at FF, 3.9 ps
under the hand-off file against 4.8 ps).

``make check-handoff-demo`` puts a ``source`` line at the head of a copy of
one file, and the check fails on it::

    HANDOFF FAIL buyo_cfr_func_slow.sdc sources a file
    check-handoff-demo: the check failed on the bad file, as it must

Not checked: the files are read by the layout tool's timer alone, and no
other timer or top-level session has read them.
