Buyo-CFR interface
==================

The block has a sample input, a sample output and a 64-bit packet channel in
each direction for configuration and status, all on ``clk``. Every input port
goes straight into a flip-flop, and every output comes from one. Timing of
events is given in edges, as in the specification.

Ports
-----

====================  ====  =====  =========================================
Port                  Dir   Bits   Function
====================  ====  =====  =========================================
``clk``               in    1      1.41 GHz clock
``rst_n``             in    1      asynchronous reset, active low
``in_valid``          in    1      sample strobe, at most every second cycle
``in_i``, ``in_q``    in    16     sample, s1.15
``out_valid``         out   1      output sample strobe
``out_i``, ``out_q``  out   16     output sample, s1.15
``pkt_in_valid``      in    1      packet word offered
``pkt_in_ready``      out   1      packet word taken when both are high
``pkt_in_data``       in    64     packet word
``pkt_in_last``       in    1      last word of a packet
``pkt_out_valid``     out   1      status or response word offered
``pkt_out_ready``     in    1      word taken when both are high
``pkt_out_data``      out   64     status or response word
``pkt_out_last``      out   1      last word of a packet
``scan_en``           in    1      scan shift enable, 0 in functional use
``scan_in``           in    16     scan chain inputs
``scan_out``          out   16     scan chain outputs
====================  ====  =====  =========================================

``out_i`` and ``out_q`` are valid only while ``out_valid`` is high, and hold
their last value otherwise. Before the first output sample after power-up, a
reset or a scan shift their value is undefined.

The output range and ``ID`` differ between the blocks that share this
interface. Release 1.2 changes only ``buyo_cfr_i2``, by functional ECO 1, so
that a stage that negates the samples never meets -32768:

============================  =======  ==============================  ==========
Block                         Release  ``out_i``, ``out_q`` while      ``ID``
                                       ``out_valid`` is high
============================  =======  ==============================  ==========
``buyo_cfr`` (one iteration)  1.0      -32768 to +32767 (``sat_s``)    0xCF120001
``buyo_cfr_i2``               1.1      -32768 to +32767 (``sat_s``)    0xCF120002
``buyo_cfr_i2`` with ECO 1    1.2      -32767 to +32767 (``sat_sym``)  0xCF120012
============================  =======  ==============================  ==========

With ECO 1 a combiner result that rounds to -32768 leaves as -32767 and counts
in ``SAT_COMB_i`` like any other saturated output. This holds in both
iterations, so iteration 2 never receives -32768 either.

Packet input
------------

Every input packet is a sequence of 64-bit words, and every word is a command
of its own. The opcode is in bits 63 to 56. ``pkt_in_last`` matters only on
power reports, where it closes the interval. A word is executed two edges
after it is accepted, in the order of acceptance. A word that has not been
taken may be withdrawn or changed.

================  ======  ====================================================
Command           Opcode  Fields
================  ======  ====================================================
REG_WRITE         0x01    [55:48] tag, [47:32] address, [31:0] data
REG_READ          0x02    [55:48] tag, [47:32] address
PULSE_WRITE       0x03    [50:48] carrier, [45:40] tap, [31:16] I, [15:0] Q
PULSE_COMMIT      0x04    [50:48] carrier, [15:0] pulse energy E (u8.8)
POWER_REPORT      0x05    [50:48] carrier, [31:0] power P (units of 2^-11)
================  ======  ====================================================

Bits not listed are ignored. A power report sets ``POWER_c`` even when its
close is skipped, and the closing word's own power is used by its update. A word with any other opcode is dropped and
counted in ``BAD_WORDS``. A read or write of an address not in the register
table reads 0 and writes nothing.

``pkt_in_ready`` is a register. It is low during reset, at the edges from
``e + 80`` to ``e + 180`` of every update whose closing word was accepted at
edge ``e`` (``UPDATE_HOLD_FIRST`` and ``UPDATE_HOLD_LAST``), and while the
output queue has fewer than 16 free entries. The register for edge ``n + 1``
is loaded at edge ``n`` from the queue as it stands after edge ``n``, and a
read response enters the queue at the edge at which its read is executed. The
output register that drives ``pkt_out_data`` is not one of the 32 entries.
The update window covers the builder's use of the pulse SRAMs and the
writing of the status packet, so that no packet word waits inside the block.

The queue never holds more than 30 words. A word is accepted only while
``pkt_in_ready`` is high, which needs at most 16 words in the queue after the
edge before. The reads accepted at that edge and at the two before it may
still have to enter, so reads alone bring the queue to at most 19 words. The
only other words are the eleven of an interval status, and at most one status
is outstanding. Its closing word was accepted under the same rule, its words
enter from ``e + 160`` to ``e + 180`` while no word is accepted from ``e + 80``
to ``e + 180``, and a close accepted before the update ends is skipped and
sends no status. That gives 16 + 3 + 11 = 30, reached when reads are streamed
after a close while ``pkt_out_ready`` is low. The write pointer therefore never
comes round to an entry that still holds a word, and a stray write into the
entry under the write pointer, in a cycle that stores nothing, cannot be seen
at the ports (run record on output queue entry 12).

Packet output
-------------

Words leave through a 32-entry queue. ``pkt_out_valid`` is a register whose
next state also depends on ``pkt_out_ready``: a word stays offered until it is
taken, it is taken exactly once, and after each transfer ``pkt_out_valid`` is
low for one cycle while the next word is loaded. A word that enters an
empty queue is offered from the next edge. The channel therefore carries at
most one word every second cycle.

================  ======  =========================================================
Packet            Opcode  Words
================  ======  =========================================================
READ_RESPONSE     0x82    one: [55:48] tag, [47:32] address, [31:0] data
INTERVAL_STATUS   0x90    eleven, below
================  ======  =========================================================

The interval status is sent once for every update, after the build:

====  ===========================================================================
Word  Fields
====  ===========================================================================
0     [63:56] 0x90, [55:48] flags (0x01 built, 0x02 nothing built because
      no carrier is loaded or the center-tap sum is not positive),
      [47:40] loaded carriers, bit c for carrier c, [39:24] updates so far,
      this one included, [23:8] ``SKIPPED``, [7:0] 0
1-8   carrier 0 to 7: [63:48] weight after the update (u1.15), [47:0] ``err_c``
      of the closed interval, saturated
9     [63:48] ``DROPPED_0``, [47:32] ``DROPPED_1``, [31:16] ``SAT_COMB_0``,
      [15:0] ``SAT_COMB_1``
10    [63:48] ``SAT_BUILD``, [47:32] ``DROPPED_2``, [31:16] ``SAT_COMB_2``,
      [15:0] ``OVERRUN``; ``pkt_out_last`` high
====  ===========================================================================

Counters of an iteration that is not built read 0. The counters are those of
the snapshot at the closing word (specification, Update), except
``SAT_BUILD``, which includes this update's build.

Registers
---------

Addresses are word addresses. All registers are 32 bits, unused bits read 0.

=========  ================  ======  ========  ===========================================
Address    Name              Access  Reset     Function
=========  ================  ======  ========  ===========================================
0x000      CTRL              RW      0         bit 0 enable: cancellation allowed
0x001      THRESHOLD         RW      0x7FFF    [15:0] peak threshold T, u1.15
0x002      ID                RO      see text  [31:16] 0xCF12, [7:4] revision, [3:0] ITERATIONS
0x010+c    EVM2_c            RW      0         [15:0] squared EVM target, u0.16
0x018+c    STEP_c            RW      0         [15:0] weight step, u1.15
0x020+c    WMIN_c            RW      0         [15:0] lowest weight, u1.15
0x028+c    WMAX_c            RW      0xFFFF    [15:0] highest weight, u1.15
0x030+c    WEIGHT_c          RO      0         [15:0] weight set by the last update, u1.15,
                                               loaded at ``e + 81``. After an update that
                                               builds nothing it is the stepped weight,
                                               and the pulse in use keeps the weights it
                                               was built with.
0x038+c    POWER_c           RO      0         last reported power P_c
0x040      STATUS            RO      0         bit 0 pulse built (set at ``a(F) + 1`` of
                                               the first swap), bit 1 update running
                                               (set at ``e + 2``, clear at ``a(F) + 2``
                                               or ``e + 180``), [15:8] loaded carriers,
                                               bit c for carrier c
0x041      UPDATES           RO      0         [15:0] updates since reset
0x042      SKIPPED           RO      0         [15:0] closing reports skipped
0x044+i    DROPPED_i         RO      0         [15:0] peaks dropped by iteration i
0x048+i    SAT_COMB_i        RO      0         [15:0] saturated combiner outputs
0x04C      SAT_BUILD         RO      0         [15:0] builder taps with I or Q saturated
0x04D      OVERRUN           RO      0         [15:0] samples ignored for arriving too soon
0x04E      BAD_WORDS         RO      0         [15:0] packet words with an unknown opcode
=========  ================  ======  ========  ===========================================

Counters stop at 0xFFFF. ``UPDATES``, ``SKIPPED`` and ``BAD_WORDS`` count at
the execution edge of their word, and ``SAT_BUILD`` at the edge at which the
saturated tap is written (``e + 92 + k``). ``DROPPED_i``, ``SAT_COMB_i`` and
``OVERRUN`` count events of frame ``f`` at ``a(f) + 3``. A saturation is an
event of the frame in which the next iteration, or the output stage, receives
the sample, and a sample ignored at ``a(f) + 1`` is one of frame ``f``. A
``WMIN_c`` above ``WMAX_c`` clamps the weight to ``WMAX_c``. A register write
takes effect at the edge at which the word is executed, and a read returns the
value held in the cycle before the edge at which it is executed.

Requests that meet
------------------

=======================================  ========================================================
Case                                     Outcome
=======================================  ========================================================
Pulse write against the builder          Cannot meet: ``pkt_in_ready`` is low while the builder
                                         reads the SRAMs, and writes go only to the writable
                                         region, which the builder never reads.
Commit against a closing report          By order of acceptance: a commit accepted before the
                                         closing word is activated by it, one after is
                                         activated by the next close that starts an update.
Two commits before a close               The later one is activated; the earlier region becomes
                                         writable again.
Closing report during an update          Skipped and counted (specification, Update).
Register write against its use           THRESHOLD and CTRL are in effect for every sample that an
                                         iteration receives in a frame accepted 16 or more edges
                                         after the write is executed. A sample received earlier
                                         may be compared with either threshold, scaled with either
                                         and allocated under either enable, and its uses need not
                                         agree, so they should be changed while no samples enter.
                                         EVM2, STEP, WMIN and
                                         WMAX written during an update may be used by that update
                                         or the next (order free).
Register write then read                 The read returns the new value.
Read while the output queue is filling   ``pkt_in_ready`` falls before the queue can overflow, so
                                         no response is lost.
Interval status with the queue short     Sent in full: a closing word is accepted only with 16
                                         entries free, and at most two reads are in flight.
Back-pressure on the packet output       Words wait in the queue in order, each taken once.
Sample in the cycle after another        Ignored and counted in ``OVERRUN``.
=======================================  ========================================================
