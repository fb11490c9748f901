Scan flops that repair may size
===============================

The RTL of the first full commit (two iterations) placed at -103.9 ps, with
142 failing endpoints from ``u_store.sram_word`` into the builder's first
partial products. The start of the worst path shows why::

    u_store.sram_word[0][30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   fanout 3, 15.9 fF, slew 206.6, 135.2 ps

An SDFHx1 drove a long wire to the builder, and no repair could size it,
because the flow's barred list still held the platform's ``SDF*``, which is
meant to keep synthesis from using scan flops. The flow now bars scan flops
only in synthesis; after the swap, repair may size them like any cell.

A second idea was to bar FAx1 in synthesis, since an FAx1 output that drives a
wire cannot be sized either (157 ps on the worst path of the next run). Judged
at placement it gained on the worst path and lost on the total, for 9.7% more
cells, which brings the count near the ceiling of 110,000. FAx1 stays.

===============================  =======  ========  ========  =========  ========  =========
Run (two iterations)             Cells    WNS (ps)  TNS (ps)  Endpoints  Hold WNS  Area um2
===============================  =======  ========  ========  =========  ========  =========
scan flops barred                97,399   -103.9    -7,583    374        -14.1     19,793
scan flops free                  97,399   -72.6     -151      19
scan flops free, no FAx1         106,850  -53.7     -658      47         -13.0     21,178
===============================  =======  ========  ========  =========  ========  =========

With the scan flops free, one group of paths was left far out, from
``u_adapter.weight[99]`` to ``u_builder.part_low[6][1][7]`` (-72.6 ps, 7
endpoints); every other group was within 10 ps. The flow's optional timing
repair after placement (ORFS ``3_6_place_repair_timing``, not part of the
place stage) brought that run to -9.2 ps and -22 ps of TNS, so most of what
was left there was drive and wire, not logic depth.
