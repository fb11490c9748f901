Long paths fixed in the RTL
===========================

The first placement with one iteration (run 10) missed 709 ps at SS by
123 ps, and the flow's optional repair after placement still left 67 ps, so
the misses were logic depth and fan-out, not settings. Each path below was
traced to its cause in the RTL and changed there. No port moved by an edge or
a bit: the twelve bench runs passed after every change, in the simulator and
in four states. Figures are the worst placed setup slack of the modules named,
with ideal clocks, before (run 10) and after (the run folder named).

Causes and fixes
----------------

- Adapter operand choice (-123 ps). The operand multiplexer decoded which
  step and which carrier was issued in the same cycle, and chose among about
  40 sources a bit. The step and carrier are now decoded two edges ahead into
  registered one-hot selects, each source is fetched into a register of its
  own one edge ahead, and the operand is a flat AND-OR.
- Packet register reads (-62 ps). The read multiplexer decoded the 16-bit
  address in the read cycle. The address is now decoded into registered
  one-hot selects while the word moves to the execute stage.
- Builder sum (-51 ps), SRAM taps into the builder (-38 ps), weights into the
  builder (-33 ps). The builder now registers the taps (with three times the
  tap), decodes each weight into base-4 digits ahead of the build, forms each
  product as four AO222 rows, and adds the carriers three at a time.
- Lane first stage (-41 ps). The 18-bit coefficient times 6-bit tap slices
  took about 650 ps. The lane now multiplies in three stages with 4-bit
  slices and duplicated coefficient registers, and the combiner takes the even
  and odd slots' products in alternate phases, inside the same frame counts.
- Threshold into the detector (-38 ps) and the frame's threshold square
  (-30 ps). One register drove more than 18 multiplier inputs across the die.
  The detector keeps local copies of the threshold and its square.
- Register-file read (-25 ps). Each select bit drove 48 gates and the bank
  multiplexer waited for a bank computed from the registered ``in_valid``.
  Every read port now has a 128-bit one-hot select over both banks, loaded
  from a next-bank signal that needs only registers and ``swap_arm``, so the
  read cycle holds a single AND-OR tree into the lane's operand register.

Results
-------

===============================  ===========  ===========================
Module pair                      Run 10 (ps)  After (ps)
===============================  ===========  ===========================
adapter to adapter               -123.0       +25.1 (``build/fix_ctl``)
packet to packet                 -62.2        +8.0
builder to builder               -51.1        -12.5
store to builder                 -38.1        +26.1
adapter to builder               -32.5        above +60
lane to lane                     -41.1        +6.4 (``build/fix_dp``)
frame to detector                -37.8        above +120
frame to frame                   -30.3        +12.9
register file to lane            -24.8        +47.2
detector to detector             -25.2        +12.0
===============================  ===========  ===========================

The control-path figures are from a placement with the datapath as in run 10,
and the datapath figures from one with both changes. The whole design placed
at -12.3 ps (in the builder) with both, inside the -35 ps aimed at. Placement
alone moved the worst path by 10 to 20 ps between runs of the same netlist, so
we changed structure, not just depth, where a path sat near zero.

The changes cost about 3,900 cells in the datapath and saved about 4,100 in
the builder. ``scan_en`` into the scan flip-flops' SE pins still missed at
placement (about -30 ps), because the flow leaves ``scan_en`` free; the tree
for it is built after placement (clock tree record).
