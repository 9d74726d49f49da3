The npc.2 fault: o21ai_0 against and2_0
=======================================

Runs r02 to r04 each left one npc.2 fault in KLayout DRC, in r04 at
(1448.62, 711.02) um. Run r05 (commit aadfa02) placed the same netlist
exactly as r04 did, so its detailed placement (``3_5_detail_place.odb``)
shows the cells at that point: ``u_sync/_24782_`` (o21ai_0, x 1446.70 to
1448.54 um) abuts ``u_sync/_24781_`` (and2_0, x 1448.54 to 1450.84 um) in
the MX row at y = 709.92 um. No tie cell is near. The conb_1 padding is set
before every legalization (global placement, detailed placement, the tree,
the antenna rounds and the repair stage all read ``flow/padding.tcl``), and
none of r05's 581 conb_1 cells touches a neighbour.

The NPC shapes of the two cells meet at the shared edge between y = 0.975
and 1.345 um of the cell, so they merge into one polygon. Above that,
o21ai_0 reaches up to 1.705 um at its right edge and and2_0 rises to 1.9 um
from 0.16 um inside its left edge, which leaves a notch 0.16 um wide. The
kit's rule counts notches as spacing (``npc.space(0.27, euclidian)``).

The cells of r05's placement were drawn from the kit's GDS with their
orientations and the merged NPC was checked for 0.27 um spacing: one
fault, at (1448.620, 711.017) um, this pair. The same check on every
ordered pair of the 185 masters that the placement uses, abutted in both
row orientations and in both mirrors, finds 96 failing combinations, and
each has conb_1 or and2_0 on one side (with o21ai_0, o21ai_1, and3_1,
and3b_1, buf_1, clkbuf_1, a21boi_0, a21boi_1, a21boi_2, a311oi_1, a32oi_1
or sdfrbp_1). Across a row boundary the shapes of these masters come no
closer than 0.27 um (two conb_1 cells back to back), which the rule allows.

Fix: and2_0 gets the padding of conb_1, one site each side
(``flow/padding.tcl``). The placement has 27 and2_0 cells. Legalizing r05's
detailed placement again with the new padding moved 25 cells by at most
3.7 um, and the same check then finds no fault.

.. list-table::
   :header-rows: 1

   * - Placement
     - npc.2 faults, cells only
   * - r05 detailed placement
     - 1 (o21ai_0 against and2_0)
   * - the same, legalized with and2_0 padded
     - 0

The check covers the cells' own NPC before fill. The decap cells beside
logic cells are cut back by ``flow/finish.tcl``, and the fill and tap
cells have no NPC. The fix has not yet been run through GDS and sign-off
DRC.
