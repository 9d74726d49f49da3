Placement trials against global-route overflow (g16)
====================================================

Trial g1 (record c09: the new clock tree on run r11's placement) left
1,446 overflows on the global route: met1 645, met2 147, met3 501, met4 31,
met5 119. The met1 and met3 overflows sit where they sat in r09 and r11:
the reference generator (100 um bins at x 300 to 500 um, y 1,300 to
1,400 um) and the search engine (x 2,300 to 2,400 um, y 1,000 to
1,100 um). Those bins are not denser than the rest: on r11's placement
they hold 33 to 43% cell area and 1,366 to 1,564 signal and clock pins per
100 by 100 um, where the densest bins elsewhere hold 1,600 to 1,680 (an
odb script on ``3_5_detail_place.odb``). The demand there is the
wiring that passes through: the PN table's read multiplexers and the
search lanes' crossbar.

Two placement changes were tried from r11's floorplan and power grid
(``2_5_pdn.odb``, commit 231a2e5), with the stages of commit 37a0704 from
global placement to global route, at 3 threads in folders of their own, on
26 December. The global placement scripts were one-off copies of
``flow/global_place.tcl`` and are not committed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Balancing target, delay buffers
     - Overflow: met1, met2, met3, met4, met5 (total)
   * - g1
     - none (r11's placement, new tree)
     - 3.187 ns, 478
     - 645, 147, 501, 31, 119 (1,446)
   * - p2
     - ``global_placement -routability_use_grt``: the placer inflates
       cells from the global router's map instead of its own estimate
     - 3.323 ns, 737
     - 441, 153, 434, 222, 463 (1,713)
   * - p3
     - partial placement blockages at 60% density over the two hot
       spots (x 250 to 650 um, y 1,200 to 1,550 um; x 2,200 to 2,550 um,
       y 900 to 1,250 um) during global placement, removed after it
     - 3.182 ns, 388
     - 546, 223, 539, 270, 486 (2,064)

Neither helps. ``-routability_use_grt`` lowers met1 and met3 by a third
at the hot spots, but the overflow on met4 and met5, where only the clock
trunk may route, rises sevenfold and fourfold; the blockages spread the
two units and raise every layer. Met4 and met5 overflow moves with the
placement of the clock tree's cells, whose many short nets (gate clones
to leaf buffers, delay chains) the global route stage keeps on met4 and
met5 with a via stack at each end.

Not tried: a global-route layer plan that lets the short tree nets stay
below met4 (against the trunk rule as the project's script now reads
it), and fewer short tree nets.
