Routed clock tree by layer and level (c07)
==========================================

Run r07 (commit 9246114) missed the core clock's insertion limit by
1.046 ns (4.546 ns against 3.5 at ss on the sign-off extraction) and its
skew limit by 0.550 ns, while record c06 had put the tree stage's estimate
at 3.85 ns. This record compares r07's routed tree with that estimate. It
reads r07's databases only; nothing was rebuilt. The scripts were
one-off OpenROAD Python probes over ``5_1_global_route.odb`` (the global
router's guides) and ``5_2_route.odb`` (the detailed route before the
repair stage), and are not committed.

Where the routed tree loses time
--------------------------------

``runs/r07_clock_report.txt`` traces the latest sink
(``u_reference/pn_table[578]``). Level by level against c06's estimate:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate, c06 (ns)
     - Routed, r07 sign-off extraction (ns)
     - Routed wire of the net
   * - pin inverter to root
     - 0.575
     - 0.436 + 0.080
     - 2,775 um, 99% on met4 and met5
   * - root to column
     - 0.674
     - 0.689 + 0.027
     - 1,688 um, 98% on met5
   * - column to tap
     - 0.657
     - 0.658 + 0.048
     - 1,885 um, 86% on met4 and met5
   * - tap to gate clone
     - 0.755
     - 0.533 + 0.763
     - 3,276 um: met2 1,767, met3 1,392, met4 75
   * - gate clone to leaf buffer
     - 0.668
     - 0.781
     - 8 um
   * - leaf buffer to register
     - 0.403
     - 0.368 + 0.009
     - 412 um, met1 and met2

The trunk levels above the taps arrive as estimated. The tap net is where
the routed tree is slow: its wire adds 0.763 ns of its own, and the 1.6 ns
slew that it gives the gate clones' clock pins at ss (sign-off's slew
report) makes each clone 0.11 ns slower than estimated. The tree stage
models clock wires as met4 (``set_wire_rc -clock -layer met4``), but this
net was routed on met2 and met3.

What the routers did
--------------------

The global router kept the tap net on the clock layers: its guides in
``5_1_global_route.odb`` are 136 met4 and 53 met5 gcells, and 44 gcells
on each of met1 to met3, one at each pin (the via stack). The detailed
router then left the guides: in ``5_2_route.odb`` the same net has 1,801
um on met2, 1,430 on met3 and 112 on met4. The repair stage's full
reroute is not the cause; the detailed route stage does it already.

Over all 3,932 nets of type CLOCK in ``5_2_route.odb``, 284,829 um of
wire lie on met1 to met3 and 91,824 um on met4 and met5. 921 nets have
more than 100 um below met4, 234 more than 300 um and 13 more than 1 mm.
The two worst are the tap nets ``trunk_tap_1_north_gap_0_net`` (41 pins,
3,357 um below met4) and ``trunk_tap_1_middle_high_1_net`` (45 pins,
3,282 um), which carry r07's latest sink and its earliest (the C3 SRAM,
through a delay chain), so they also set most of the 1.150 ns of skew.
Other tap nets are routed mostly on met4 and met5 (for example
``trunk_tap_2_north_gap_0_net``: 3,039 um there, 386 below). The SRAMs'
own clock buffers stand beside their tap, so their nets run up to about
1 mm on met2 and met3 (``clock_u_w0_u_macro_clk0_net``, 1,046 um).

The same routes are the clock-trunk rule's misses (7,325 wire segments
off met4 and met5 on 2,928 trunk nets in ``5_2_route.odb``, 7,344 after
the repair stage) and the trunk taps' and delay chains' data-slew misses
at ss (151 and 106 of run r07's 652).

What follows for the tree
-------------------------

These are conclusions from the figures above; none was tried here.

- A tap net of 40 to 45 clones over about 750 by 600 um is too large for
  one net if it is routed below met4. A buffer level below the tap, with
  branches of at most about eight clones and 300 um, would take its wire
  off the clones' inputs.
- The SRAMs' clock buffers belong beside the SRAMs, not beside the tap.
- The detailed router does not keep a net to its guides' layers, so the
  trunk rule and the tree estimate cannot rest on the guides alone. A
  pre-route of the tap and trunk nets on met4 and met5, or a tree whose
  lower-layer nets are short enough to meet the limits on met2 and met3,
  is needed; the tree stage's estimate should then model the level's
  wire on the layer where it is routed.
