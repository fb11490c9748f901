Output queue entry 12
=====================

The mutation check of the function sign-off kept one survivor in the packet
output queue::

    96,control,survived,,"rtl/cfr_packet_if.sv:405: u_packet.store_valid stuck at 1 in 'store_valid && store_pointer == 5'(entry)', in the logic of u_packet.g_queue[12].u_gate.enable"

With that change, entry 12 is also written in every cycle in which the store
pointer is 12 and no word is being stored, with whatever the idle store
register holds. The store pointer follows the write pointer by one edge, and
the write pointer names the next free entry, so these extra writes land in a
free entry and the next real store overwrites them. They reach a waiting word
only when the write pointer has come round to an entry that still holds one,
that is with all 32 entries in use.

Why the queue never fills
-------------------------

The queue holds at most 30 words. A word is accepted only while
``pkt_in_ready`` is high, which needs at most 16 words in the queue after the
edge before. At that point the reads accepted at this edge and the two before
it are not in the queue yet, so reads alone bring it to at most 19. The only
other words are the eleven of an interval status, and at most one status can
be outstanding. Its closing word was itself accepted with 16 words or fewer,
its words enter from ``e + 160`` to ``e + 180`` while the update hold keeps
every word out from ``e + 80`` to ``e + 180``, and a close accepted before the
update ends is skipped and sends no status. That gives 16 + 3 + 11 = 30 at
most, and the output register, which holds one more word, is not one of the
entries. The survivor therefore changes nothing at the ports, and no bench run
was added for it. The ``backpressure`` case, the model and the testbench are
unchanged.

Runs
----

Each mutation was applied by hand to a copy of ``cfr_packet_if.sv`` outside
the repository (entry 12 only), and ``make bench`` was run with
``RTL_FILES`` naming the copy, the same Verilator command line as the bench.
A scratch stress bench, also outside the repository and not kept, drove the
unmodified and the stuck-at-1 RTL. In its legal part, 32 rounds each shift
the queue pointers (24 distinct starting positions), send a close with no
carrier loaded while ``pkt_out_ready`` is low, stream reads after it until
``pkt_in_ready`` falls, wait for the status and then drain. In its forced
part, ``pkt_in_ready`` is forced high, outside the interface specification,
so that 33 reads leave 32 words in the queue with both pointers at 12.

======================  ============================  ==================  ====================
Entry 12 store strobe   Twelve bench runs             Stress, legal       Stress, forced full
======================  ============================  ==================  ====================
unmodified              pass, 1.5 s                   queue peaks at 30,  queue at 32,
                                                      1,422 words out     44 words out
stuck at 1 (survivor)   pass, 1.4 s                   same 1,422 words    word 12 wrong
stuck at 0              backpressure, random fail,    not run             not run
                        1.7 s
inverted                backpressure, random fail,    not run             not run
                        1.1 s
======================  ============================  ==================  ====================

The first mismatches of the runs that failed::

    stuck at 0, backpressure: MISMATCH at edge 256: output packet word 12 is 0000000000000000 last 0, expected 8217010000000000 last 1
    inverted, backpressure:   MISMATCH at edge 256: output packet word 12 is 0000000000000000 last 0, expected 8217010000000000 last 1

and the forced full queue on the survivor, against the unmodified RTL::

    < OUT 12 820c004100000000 1
    > OUT 12 822b004100000000 1

The stuck-at-0 and inverted forms were already caught by the existing
``backpressure`` and ``random`` runs, so a word waiting in entry 12 is
checked. The survivor stays within the mutation bars (18 of 20 in control
logic at the last sign-off). No formal proof of the 30-word bound was run,
and the stress bench covered 24 of the 32 starting pointer positions, on
which the bound does not depend. The sign-off was not run again, and
``make bench-four-state`` was not run, since no bench file changed.
