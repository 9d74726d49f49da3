Global route of p10 and p10b
============================

Runs p10 and p10b were made on a new machine from the committed files of
c9e4294 (synthesis, floorplan and placement with 7 threads; 121,410 cells
after synthesis). p10 is the committed placement, two sites of placer
padding each side at density 0.60; p10b is the same at density 0.52. Each
got the clock tree of ``flow/cts.tcl`` and was routed globally with
``GRT_ALLOW_CONGESTION=1`` (7 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - p10 (g10)
     - p10b (g10b)
   * - tree target, met4 model (ns)
     - 3.637
     - 3.639
   * - setup / hold after the tree, placement parasitics (ns)
     - +0.006 / +0.101
     - 0.000 / +0.100
   * - overflow met1 / met2 / met3 / met4 / met5
     - 1,339 / 130 / 480 / 37 / 54
     - 2,018 / 106 / 408 / 35 / 34
   * - overflow, all layers
     - 2,040
     - 2,601
   * - setup / hold, global-route parasitics (ns)
     - -1.584 / -0.031
     - -1.627 / -0.022

All figures are ss (setup) and ff (hold) in ``func`` and rest on the SRAMs'
typical-only Liberty: estimates.

Both stages then stopped in antenna repair: after 2,085 (p10) and 2,221
(p10b) antenna violations and a first round of jumpers, the repair's
incremental global route stopped with GRT-0232 (routing congestion too
high), since ``-allow_congestion`` does not reach it, and no database was
written. The stage now writes the congestion map
(``reports/5_1_overflow.txt``) and, in a trial, the database before antenna
repair.

The map of p10 (the same run repeated with those additions) shows three
places:

* the reference generator at x = 150 to 600 um, y = 1,200 to 1,500 um:
  met1 and met3, about 400 of the met1 and 250 of the met3 overflows. Its
  cells cover 42% of that area with 0.144 signal pins per um2, a third of
  the pin density of p07, so the padding spread it; what is left is the
  wiring of its 64 read multiplexers of 32 inputs, whose select and data
  nets span the table;
* three gcell rows across P1 at y = 1,400 to 1,428 um and the top edge of
  P0 (y = 1,063 um): met1 to met4, about 300 overflows, from wrapper and
  scan nets that cross the macros;
* the top edge of the south macro row (y = 504 um) at W0: met2, about 80.

The worst setup path at global route is the high-part add of the butterfly
(``u_transform/u_butterfly``, ``twiddled_high_re`` to ``q_re``): a 21-bit
ripple carry of 30 NOR and inverter stages, 11.2 ns of logic at ss, where
the placement estimate had met it. This is the report line that asks for
the prefix adder of run p11.
