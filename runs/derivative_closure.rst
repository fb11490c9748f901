Derivative closure: scan enable, placement before the tree, margins
====================================================================

Runs 49 to 56 take the derivative ``buyo_cfr_i2`` from run 47's first pass to
the layout that release 1.1 signs off. Each ran the whole flow from the
floorplan (``make i2-final``, 7 threads, 6 to 9 minutes); run 56 is the
layout of the release, built again byte for byte in run 58. Placed figures are from ``make i2-place-report``
(placement parasitics, ideal clocks, scan enable counted apart, since its
tree is rebuilt with the clock tree); the flow's figures from its final
report (``make i2-check-flow``); sign-off's from ``signoff run
signoff/buyo_cfr_i2.toml --only slack`` on the same build, each in its own
``--out``. Module places are the 10th, 50th and 90th percentiles of the
cells' x and y, in um, on the placed database.

==========================================  ==========  ==========  ===========  ============  =========
Run                                         Placed      Flow setup  Flow hold    Sign-off      Overflow
                                            worst, ps   worst, ps   worst, ps    SS / FF       (global
                                                                                 setup/hold    route)
==========================================  ==========  ==========  ===========  ============  =========
47  first pass                              -110.3      -12.27      +6.34        +5.4 / +7.0   9
49  chains stitched after the final         -56.9       -3.33       +4.89        not run       2
    placement; gate-branch enable buffers
    follow their gates after the tree
50  49 with iteration fences at 50%         -44.0       -42.05      +5.04        not run       18
51  49 with iteration fences at 65%         -36.5       -36.80      +4.65        not run       11
52  49 with a large gate's enable buffer    -56.9       +3.31       -6.16        +13.2 / -1.6  3
    halfway from the root
53  52 with a hold ECO on the routed wires  -56.9       +3.24       +10.00       +14.5 / +9.6  3
56  53 with a buffer at each scan output    -57.0       +2.81       +9.85        +7.7 / +8.7   1
==========================================  ==========  ==========  ===========  ============  =========

Runs 50 and 51 are commit 8130ffe, reverted in 500f962.

Run 53's layout went through a whole sign-off in a fresh clone (run 54), which
failed one check: six scan outputs met a flip-flop with no buffer between
(electrical, ``port_buffers``). Stitched after the final global placement,
the chains reach ports that the flow had already buffered, and the stitch
hands each ``scan_out`` port the net of its chain's last flip-flop. Run 55
gave every scan port a buffer of its own beside its pin right after
stitching; its sign-off then failed the structure check on the scan inputs,
because the net that stays on each input's buffer keeps the port's name, and
the written netlist joins a net of a port's name to the port, so that net had
two drivers and the buffer's input none. Run 56 buffers the scan outputs
only (``SCAN_PORT_BUFFERS`` in ``flow/buyo_cfr_i2.mk``,
``scan_buffer_outputs`` in ``flow/scan.tcl``); the scan inputs, as in run 54,
get their buffers from hold repair. Run 56 is the derivative of release 1.1.
Its flow reads +2.81 ps of setup and +9.85 ps of hold, one track of
global-route overflow and no router violation; the hold ECO read -1.13 ps
before it, changed 2,373 cells and routed 4,713 nets again. Its placement
misses by 57.0 ps, on the same peak comparison of detector 1.

Flow check on ``scan_en``
-------------------------

Run 47's flow constraints missed by 12.27 ps from ``scan_en`` into the frame
gate ``u_frame.u_gate_frame``. The path (run 47's final report, SS): the
enable's gate root ``scan_enable_gate_root_buffer`` beside the port at
(125.1, 2.4) drove ``scan_enable_large_1_buffer`` at (157.4, 75.1) over 26.2
ps of wire, and that buffer drove the gate's SE pin, 9.3 ps further on, at
(119.1, 10.0). The buffer stood where the gate had been at placement: the
tree builder moved the gate 65 um south, beside the clock root, and left its
enable buffer 72 um away. The scan-enable tree (``flow/scan_enable.tcl``) is
built before the clock tree and places each large gate's buffer at the gate.

The fix follows the gates. After the tree, ``follow_scan_enable_gates`` moves
each buffer of the gates' branch to the centre of its loads, leaves first,
and each large gate's own buffer halfway between the root and its gate,
which splits the long wire from the port into two halves; detailed placement
then legalizes them (run 49: 45 buffers, 302 um in all). Run 49 still missed
by 3.33 ps into ``u_frame.u_gate_a`` at (117.1, 95.3), 93 um from the port,
with its buffer beside the gate and 23.5 ps of wire before it; run 52, with
the buffer halfway, met by +3.31 ps (6.7 ps of wire either side). The
flow's budget for the enable is not changed: it is still the functional
budget of the other inputs, tighter than either sign-off mode asks. The
pending row ``buyo_cfr_i2-flow:setup`` is gone, and run 53 reads +3.24 ps.
Release 1.0's flow takes neither step (``SCAN_ENABLE_FOLLOW_GATES`` is set
only in ``flow/buyo_cfr_i2.mk``), so its layout does not move.

Placement before the tree
-------------------------

Run 47's placement missed by up to 110.3 ps in the builder, 94.3 ps in
iteration 1's detector, 86.1 ps in the frame unit and 79.5 ps in iteration
2's detector. The detectors' paths crossed the die: iteration 1's detector
stood west (x 18 / 30 / 221) and its reciprocal square root
(``u_rsqrt``, 3,066 cells) in the north-east corner (219 / 229 / 237),
while iteration 2's square root stood west (5 / 11 / 18) of its detector
(205 / 219 / 235). On the first global placement, which places without pins,
each square root had stood beside its own detector, and the builder (x 41),
frame unit (37) and adapter (188) on the other sides of the die from where
they ended. The scan chains were stitched on that first placement
(16 columns by x, each running from the south edge to the north and back),
so each tied the modules of its column together, and when the final
placement moved the builder, frame unit and adapter across the die, the
chains drew the square roots with them.

Run 49 stitches the chains after the final global placement
(``SCAN_STITCH_AFTER = global_place`` in ``flow/buyo_cfr_i2.mk``). The
placed worst fell to -56.9 ps (iteration 1's detector, ``magnitude[0][4]``
to ``peak_stage[0]``), the builder's to -31.3 ps, and global route's
overflow from 9 to 2. Iteration 2's square root now stands with its detector
(x 215 / 227 / 236); iteration 1's detector is still split, 4,988 of its
cells west and 4,786 east beside the frame unit, so its peak comparison
takes 170 um of wire (``load_slew9357`` at x 98, ``rebuffer8189`` at x 199).

Runs 50 and 51 kept each iteration's detector, combiner, delay-line control
and input registers in a fence between its lanes and the core's edge. That
held iteration 1's detector together (x 15 / 30 / 43) and took the placement
within 44.0 ps (fences at 50% full) and 36.5 ps (65%, about 5% of the
period; the worst is then inside the packet interface). But the fences took
the room that the builder and frame unit had used, and after the tree the
builder (run 50, -42.05 ps, with its cells squeezed into the north-east
corner) or iteration 2's peak comparison (run 51, -36.80 ps, TNS -1.37 ns)
missed in the flow, where run 49 met all but the enable. The fences were
therefore not kept, and the placed figure stays at run 49's.

Release 1.0's placement (run 36's layout, ``make place-report`` on its
build, not in the run table before) misses by 96.0 ps, on iteration 1's lane
0 product into the combiner, with 96 failing endpoints and -3.4 ns in all.
Its chains are stitched after the first placement too; its layout is not
changed in this work.

Not met: the derivative's placement before the tree is 56.9 ps off in run
53 and 57.0 ps in run 56, 8% of the period, against about 5% aimed at. The
paths are iteration 1's peak comparison across the die; the repair after the
tree meets them (sign-off +14.5 ps at SS in run 53, +7.7 ps in run 56).

Hold ECO on the routed wires
----------------------------

Run 52's routes took ``scan_in[4]``'s path into the first flip-flop of its
chain (``g_iter[0].u_iteration.g_lane[2].u_lane.product_q[30]``, SI) to
-6.16 ps at FF in the flow and -1.6 ps in sign-off, under the 10 ps that
hold repair after global routing had met on estimated wires. Run 53 adds a
hold ECO at the end of detailed routing (``flow/eco_hold.tcl``, with
``ROUTED_HOLD_ECO`` in ``flow/buyo_cfr_i2.mk``): the routed wires are
extracted as the final report does, hold is repaired to the flow's margin
with every placed cell locked, the new and resized cells are legalized, the
nets they touch lose their wires, and global and detailed routing take them
again. In run 53 it read -6.15 ps before, changed 2,383 cells, routed 4,761
nets again with no router violation, and read +10.00 ps of hold and +3.27 ps
of setup after. Sign-off then reads +9.6 ps of hold at FF.

Margins
-------

``scripts/worst_paths.tcl`` lists the worst ten endpoints of the functional
mode with sign-off's extracted parasitics, setup at SS and hold at FF, in an
OpenROAD session on the final netlist with the technology and cell LEFs. The
layout tool read some full adders' sum outputs otherwise than sign-off (run
53: +3.3 ps of hold into ``magnitude[0][1]`` of iteration 2's detector where
sign-off reads +19.8 ps), and OpenROAD reads sign-off's figures on both
runs. Slack in ps; cells on the path; wire share of the delay in ps.

Run 47, setup at SS (sign-off +5.4)::

          5.4     14       3.7  u_frame.square_base[5]$_DFF_P_/QN -> u_frame.square_part[1][18]$_DFF_P_/D
         10.5     18       3.2  g_iter[0].u_iteration.g_lane[2].u_lane.c_q[1][0]$_DFF_P_/QN -> g_iter[0].u_iteration.g_lane[2].u_lane.qi_slice[0][21]$_DFF_P_/D
         11.3     22       3.2  g_iter[0].u_iteration.u_detector.low_square[1][9]$_DFF_P_/QN -> g_iter[0].u_iteration.u_detector.square[1][31]$_DFF_P_/D
         11.5     15       4.0  u_builder.part_high[5][0][13]$_DFF_P_/QN -> u_builder.group_high[0][1][25]$_DFF_P_/D
         11.6     18       4.3  g_iter[1].u_iteration.u_detector.coef_i[3]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.coef_cross[0][15]$_DFF_P_/D
         11.8     14       2.8  u_builder.part_low[5][0][13]$_DFF_P_/QN -> u_builder.group_low[0][1][25]$_DFF_P_/D
         12.5     17       2.2  g_iter[1].u_iteration.u_detector.u_rsqrt.y0_h_part[5][0]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.u_rsqrt.y0_h_pair[2][20]$_DFF_P_/D
         12.8     13       7.4  u_builder.digit_one[4][0][0]$_DFF_P_/QN -> u_builder.part_low[4][0][24]$_DFF_P_/D
         13.2     17       2.1  g_iter[1].u_iteration.u_detector.u_rsqrt.y0_h_part[5][0]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.u_rsqrt.y0_h_pair[2][19]$_DFF_P_/D
         13.5     16       3.2  u_builder.tap[6][0][2]$_DFF_P_/QN -> u_builder.part_low[6][0][17]$_DFF_P_/D

Run 53, setup at SS (sign-off +14.5)::

         14.5     16       9.5  u_builder.digit_three[1][0][0]$_DFF_P_/QN -> u_builder.part_low[1][0][23]$_DFF_P_/D
         15.0     14       6.1  u_builder.part_low[1][1][11]$_DFF_P_/QN -> u_builder.group_low[1][0][25]$_DFF_P_/D
         17.3     15      11.6  u_builder.digit_three[4][1][0]$_DFF_P_/QN -> u_builder.part_high[4][1][17]$_DFF_P_/D
         18.1     17      13.0  u_builder.digit_three[4][1][0]$_DFF_P_/QN -> u_builder.part_high[4][1][23]$_DFF_P_/D
         18.8     16       5.9  g_iter[1].u_iteration.sample_i[10]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.cross_product[0][12]$_DFF_P_/D
         19.5     15       3.6  g_iter[1].u_iteration.u_detector.scaled_pair_i[0][10]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.c_i[16]$_DFF_P_/D
         20.0     20       2.7  g_iter[1].u_iteration.u_combiner.base[1][5]$_DFF_P_/QN -> g_iter[1].u_iteration.u_combiner.total[1][32]$_DFF_P_/D
         20.6     14      29.5  u_builder.digit_three[3][0][0]$_DFF_P_/QN -> u_builder.part_low[3][1][21]$_DFF_P_/D
         20.6     13       6.0  u_builder.part_low[1][1][11]$_DFF_P_/QN -> u_builder.group_low[1][0][24]$_DFF_P_/D
         21.1     18       2.6  g_iter[1].u_iteration.u_detector.u_rsqrt.y0[2][1]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.u_rsqrt.y0_h_part[4][18]$_DFF_P_/D

Run 47, hold at FF (sign-off +7.0)::

          7.0      1      26.5  u_store.sram_wdata[26]$_DFF_P_/QN -> u_store.g_carrier[7].u_sram.u_macro/wd_in[26]
          7.8      0       0.1  u_rf.g_bank[0].g_word[15].word[21]$_DFF_P_/QN -> u_rf.g_bank[0].g_word[62].word[20]$_DFF_P_/SI
          8.9      0       0.1  g_iter[0].u_iteration.u_detector.x_late_q[5][7]$_DFF_P_/QN -> g_iter[0].u_iteration.u_detector.x_late_q[4][6]$_DFF_P_/SI
          8.9      0       0.1  g_iter[1].u_iteration.u_detector.x_late_i[3][11]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.x_late_q[8][4]$_DFF_P_/SI
          8.9      0       0.1  g_iter[1].u_iteration.u_detector.u_rsqrt.h[8]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.u_rsqrt.h[9]$_DFF_P_/SI
          9.2      0       0.2  u_packet.g_queue[24].entry_word[21]$_DFF_P_/QN -> u_packet.g_queue[18].entry_word[34]$_DFF_P_/SI
          9.2      0       0.0  u_packet.g_queue[21].entry_word[39]$_DFF_P_/QN -> u_packet.g_queue[28].entry_word[47]$_DFF_P_/SI
          9.3      0       0.1  u_packet.g_queue[1].entry_word[46]$_DFF_P_/QN -> u_packet.g_queue[31].entry_word[46]$_DFF_P_/SI
          9.3      0       0.1  u_packet.g_queue[0].entry_word[2]$_DFF_P_/QN -> u_packet.g_queue[4].entry_word[2]$_DFF_P_/SI
          9.3      0       0.1  u_store.region_energy[6][0][15]$_SDFFE_PP0P_/QN -> u_store.region_center[0][0][1]$_SDFFE_PP0P_/SI

Run 53, hold at FF (sign-off +9.6)::

          9.6      0       0.2  g_iter[0].u_iteration.g_lane[2].u_lane.qq_slice[1][18]$_DFF_P_/QN -> g_iter[0].u_iteration.g_lane[2].u_lane.qi[13]$_DFF_P_/SI
          9.6      0       0.2  g_iter[1].u_iteration.g_lane[2].u_lane.iq_slice[0][9]$_DFF_P_/QN -> g_iter[1].u_iteration.g_lane[2].u_lane.word[5]$_DFF_P_/SI
          9.7      0       0.2  g_iter[1].u_iteration.g_lane[0].u_lane.word[17]$_DFF_P_/QN -> g_iter[1].u_iteration.g_lane[0].u_lane.iq[1]$_DFF_P_/SI
          9.8      0       0.4  u_rf.g_port[3].select[7]$_DFF_P_/QN -> u_rf.g_port[3].select[5]$_DFF_P_/SI
          9.8      1       0.2  g_iter[1].u_iteration.g_lane[1].u_lane.qq_slice[0][1]$_DFF_P_/QN -> g_iter[1].u_iteration.g_lane[1].u_lane.qq[1]$_DFF_P_/D
          9.8      0       0.1  u_rf.g_port[2].select[10]$_DFF_P_/QN -> u_rf.g_port[3].select[23]$_DFF_P_/SI
          9.8      0       0.2  u_rf.g_bank[1].g_word[53].word[3]$_DFF_P_/QN -> u_rf.g_bank[1].g_word[55].word[3]$_DFF_P_/SI
          9.9      0       0.1  g_iter[0].u_iteration.g_lane[0].u_lane.qq[27]$_DFF_P_/QN -> g_iter[0].u_iteration.g_lane[0].u_lane.negate_qq$_DFF_P_/SI
          9.9      0       0.2  g_iter[0].u_iteration.g_lane[1].u_lane.qq[25]$_DFF_P_/QN -> g_iter[0].u_iteration.g_lane[1].u_lane.iq_slice[1][13]$_DFF_P_/SI
          9.9      2       0.5  u_frame.phase_b$_SDFF_PP0_/QN -> u_rf.g_bank[1].g_word[14].word[6]$_DFF_P_/SI

Setup: run 47's worst ten were multiplier stages of 13 to 22 cells with 2 to
7 ps of wire, led by the frame unit's threshold square (+5.4 ps). In run 53
the frame unit's stage is no longer among them; the worst ten start at
+14.5 ps and are builder and iteration 2 stages, two of them with 11.6 to
13.0 ps of wire and one with 29.5 ps (``digit_three[3][0][0]``, whose
partial products spread over two clusters). The gain came with the
placement: the builder, frame unit and detectors sit closer to their own
logic once the chains no longer hold them. No margin was added to the
repair.

Hold: run 47's worst was the SRAM write-data pin ``wd_in[26]`` of pulse SRAM
7 (+7.0 ps, estimate, since the SRAM view is typical only), then scan
shift paths (SI pins) at +7.8 to +9.3 ps, which the flow repairs to a 10 ps
margin on its own parasitics. After the ECO the worst ten are SI and
register paths at +9.6 to +9.9 ps, the flow's margin less sign-off's lighter
wires; the SRAM pin is no longer among them.

Run 56, the release layout, setup at SS (sign-off +7.7, run 58)::

          7.7     18       2.8  g_iter[1].u_iteration.u_detector.u_rsqrt.u_ysq_low[14]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.u_rsqrt.t[16]$_DFF_P_/D
          8.2     18       2.6  g_iter[0].u_iteration.u_detector.u_rsqrt.y0_h_part[3][0]$_DFF_P_/QN -> g_iter[0].u_iteration.u_detector.u_rsqrt.y0_h_pair[1][18]$_DFF_P_/D
          9.5     18       3.1  g_iter[1].u_iteration.u_detector.coef_low_square[1][10]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.coef_square[1][33]$_DFF_P_/D
         10.5     17       1.8  g_iter[1].u_iteration.u_detector.u_rsqrt.y0_h_part[5][0]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.u_rsqrt.y0_h_pair[2][19]$_DFF_P_/D
         10.6     19       2.1  u_builder.part_high[7][0][0]$_DFF_P_/QN -> u_builder.group_high[0][2][24]$_DFF_P_/D
         11.2     21       2.4  g_iter[0].u_iteration.u_detector.low_square[1][9]$_DFF_P_/QN -> g_iter[0].u_iteration.u_detector.square[1][28]$_DFF_P_/D
         12.4     21       2.4  g_iter[0].u_iteration.u_detector.low_square[1][9]$_DFF_P_/QN -> g_iter[0].u_iteration.u_detector.square[1][29]$_DFF_P_/D
         12.4     18       2.4  u_builder.group_high[0][1][4]$_DFF_P_/QN -> u_builder.sum_high[0][27]$_DFF_P_/D
         12.5     20       4.7  g_iter[1].u_iteration.u_detector.u_rsqrt.y0_h_part[0][3]$_DFF_P_/QN -> g_iter[1].u_iteration.u_detector.u_rsqrt.y0_h_pair[0][21]$_DFF_P_/D
         12.6     18       2.5  g_iter[0].u_iteration.u_detector.coef_cross[1][0]$_DFF_P_/QN -> g_iter[0].u_iteration.u_detector.coef_square[1][34]$_DFF_P_/D

Run 56, hold at FF (sign-off +8.7, run 58)::

          8.7      0       0.2  g_iter[0].u_iteration.g_lane[2].u_lane.qq_slice[1][18]$_DFF_P_/QN -> g_iter[0].u_iteration.g_lane[2].u_lane.qi[13]$_DFF_P_/SI
          8.9      0       0.6  u_rf.g_bank[0].g_word[18].word[8]$_DFF_P_/QN -> u_rf.g_bank[1].g_word[47].word[6]$_DFF_P_/SI
          8.9      0       1.0  u_rf.g_bank[0].g_word[17].word[12]$_DFF_P_/QN -> u_rf.g_bank[1].g_word[47].word[12]$_DFF_P_/SI
          9.0      0       0.2  u_rf.g_bank[0].g_word[11].word[15]$_DFF_P_/QN -> u_rf.g_bank[0].g_word[10].word[6]$_DFF_P_/SI
          9.1      0       0.3  g_iter[0].u_iteration.g_lane[2].u_lane.qq_slice[1][17]$_DFF_P_/QN -> g_iter[0].u_iteration.g_lane[2].u_lane.qi_slice[2][7]$_DFF_P_/SI
          9.1      0       0.3  g_iter[0].u_iteration.g_lane[2].u_lane.qq_slice[2][18]$_DFF_P_/QN -> g_iter[0].u_iteration.g_lane[2].u_lane.qi_slice[0][15]$_DFF_P_/SI
          9.3      1       0.1  u_rf.g_bank[0].g_word[27].word[18]$_DFF_P_/QN -> u_rf.g_bank[0].g_word[26].word[18]$_DFF_P_/SI
          9.5      0       0.2  u_store.sram_wdata[15]$_DFF_P_/QN -> u_store.sram_tap[1]$_DFF_P_/SI
          9.6      0       0.6  u_rf.g_bank[0].g_word[18].word[12]$_DFF_P_/QN -> u_rf.g_bank[1].g_word[46].word[12]$_DFF_P_/SI
          9.7      0       0.8  u_rf.g_bank[0].g_word[34].word[16]$_DFF_P_/QN -> u_rf.g_bank[0].g_word[58].word[2]$_DFF_P_/SI

The buffers at the scan outputs change the netlist that the final global
placement reads, so run 56 is placed and routed afresh and its worst ten are
other stages than run 53's. Its setup margin is +7.7 ps, against +14.5 ps in
run 53 and +5.4 ps in run 47. The ten are stages of 17 to 21 cells in the
detectors' squares and reciprocal square root and in the builder's sums, with
1.8 to 4.7 ps of wire each, so their delay is in the logic and not in the
placement or the tree. None of them showed a placement, tree or sizing cause
to take out, and no change was made for them. Hold is +8.7 ps, on scan shift
paths (SI pins) that the flow repairs to its 10 ps margin on its own
parasitics, as in run 53.
