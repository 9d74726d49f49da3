Soft blockages in the strips beside the macros (trial, not taken)
=================================================================

Run r03's congestion map (``5_1_overflow.txt``) put 1,957 of its 2,930
global-route overflows inside macro footprints, where met1 and met2 are
fully obstructed and met3 and met4 mostly, and 973 outside. About 2,000
cells sat in the strips between the macros and the core edge (under the
south row, over the north row, beside the outer macros), most of them the
capture wrappers' logic under C0 and over C2, and their nets to the
middle band cross the macros.

Trial g13 added a soft placement blockage over each such strip narrower
than 200 um (14 strips, from the patch of ``flow/macro_place.tcl`` that
this record describes; not committed) and ran the flow from macro
placement to global route on the netlist of commit c0ca469, at 3
threads, in a folder of its own. The same netlist without the blockages
is run r04's global route.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Inside macro footprints
     - Outside
     - met1, met2, met3
   * - r03 (netlist of 7483a68)
     - 2,930
     - 1,957
     - 973
     - 2,217, 137, 430
   * - r04 (c0ca469, no strip blockages)
     - 2,163
     - 889
     - 1,271
     - 1,338, 160, 466
   * - g13 (c0ca469, strip blockages)
     - 2,892
     - 1,415
     - 1,470
     - 1,629, 388, 661

The counts inside and outside come from the maps with the macro
outlines of the floorplan, by gcell centre. The blockages made global
route worse, inside the footprints (889 to 1,415) and outside them (1,271
to 1,470); where the cells went and why the crossings grew was not
examined. Between r03 and r04, with the same floorplan and a slightly
different netlist and tree, the overflow inside the footprints halved, so
it does not rest on the strips' cells alone. Not taken.
