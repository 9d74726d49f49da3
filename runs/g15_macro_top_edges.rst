Macro top edges below a gcell boundary (trial g15)
==================================================

Trial g14 found that every macro's top edge lies 0.8 um above a gcell
boundary (6.9 um gcells), where the global router leaves no vertical
capacity out of the gcell row that holds the edge, and that the cells of
the first row above each macro then overflow met2 and met4. Trial g15 moved
each macro so that its top edge lies 0.9 um below a boundary
(``snap_top`` in ``flow/macro_place.tcl``), on commit c367bef (the outline
fixed at RTL freeze and the met5 adjustment over the macros), with run r06's
synthesized netlist, and ran floorplan to global route at 4 threads in a
folder of its own.

.. list-table::
   :header-rows: 1

   * - Layer
     - r06 (top edges 0.8 um above, outline 3405.84 x 2276.64 um)
     - g15 (top edges 0.9 um below, outline 3400.32 x 2273.92 um)
   * - met1
     - 498
     - 723
   * - met2
     - 182
     - 2
   * - met3
     - 426
     - 614
   * - met4
     - 62
     - 29
   * - met5
     - 161
     - 132
   * - total
     - 1,329
     - 1,500

The met2 overflow at the macro top edges went, as g14 predicted, but met1
and met3 rose by 413 in the middle band. The trial also had the smaller
outline of commit c367bef (45.1% starting utilization against 45.0%), so
the two changes are not separated, and no global route of the smaller
outline with the old macro edges was made. The change was not taken, and
``flow/macro_place.tcl`` is unchanged. The tree stage's balancing target
was 3.825 ns (r06: 3.843 ns).
