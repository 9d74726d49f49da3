Global route of p07
===================

Run p07 widened the east strip to 100 um and gave the legalizer two sites
of padding each side of every cell of u_reference. Its clock tree (c07)
was first read on the congestion map of a global route with
``-allow_congestion`` (8 threads), then routed in full with
``flow/global_route.tcl`` in the same mode.

.. list-table:: Overflow after 30 congestion iterations
   :header-rows: 1

   * - Layer
     - p06 (g08)
     - p07 (map)
     - p07 (full global route)
   * - met1
     - 1,188
     - 1,018
     - 940
   * - met3
     - 654
     - 446
     - 415
   * - all layers
     - 1,942
     -
     - 1,637

On global-route parasitics the worst setup slack was -1.588 ns and the
worst hold slack +0.053 ns (ss and ff, ``func``, typical-only SRAM
Liberty: estimates). The hot spot stayed at the reference generator (x =
200 to 600 um, y = 1,150 to 1,400 um), since the global placer does not
read ``set_placement_padding`` and the cells kept their cluster; a few
scan-chain and wrapper nets still cross P0, P1 and C1.

Antenna repair and the detailed route of this database were started and
did not finish: the machine was stopped, and the database was lost with
it. The next run (p08) pads every cell in the global placer itself.
