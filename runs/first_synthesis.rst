First synthesis and the iteration count
=======================================

The plan lets the cell count of the first full-size synthesis decide
``ITERATIONS``, at the value that comes nearest 80,000 placed cells. Both
counts below are from the project's synthesis script at SS with LVT cells,
registers kept as written, and the project's cell count
(``scripts/cell_count.py``), on the RTL of commit 04f6f29 with only
``ITERATIONS`` changed.

===================  =========================  ==================  =================
Unit                 Architecture estimate      ITERATIONS = 2      ITERATIONS = 1
===================  =========================  ==================  =================
Iteration (each)     15,500 with 3 lanes        20,860 / 20,915     20,700
Register file        4,000 + 6 x 1,700          12,687              8,114
Builder              10,000                     18,341              18,302
Adapter              4,000                      11,439              11,412
Packet interface     3,000                      7,672               7,712
Pulse store          (with packet interface)    2,911               3,047
Frame, reset, top    (not listed)               1,746               1,564
Total                78,200                     96,571              70,851
Placed (no taps)                                102,661             about 75,300
===================  =========================  ==================  =================

The placed figure for two iterations is from the first placement of that
netlist (106,923 components less 4,262 tap cells). For one iteration it is the
synthesized count times the same growth in placement, 1.063.

The estimate missed mostly on the builder, the adapter and the packet
interface. ASAP7 flip-flops have only an inverted output, so every held bit
with an enable costs a flip-flop, an inverter and a multiplexer, and the
packet interface's 32-entry output queue alone holds 2,048 bits. The builder's
sixteen 16x16 multipliers with their adder trees came to 18,300 cells where
10,000 were planned.

One iteration, at about 75,300 placed cells, comes nearer 80,000 than two, at
102,661, so ``ITERATIONS`` is 1. Throughput does not depend on it. The latency
is 80 sample periods. The adaptation loop is 216 cycles in the workload run,
and 460 at worst in the bench, where an input gap lies across a swap. Both counts are under the project's flag of 110,000 synthesized cells.
The register file keeps its two banks of 64 words and has three read ports.
