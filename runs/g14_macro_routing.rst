Global-route overflow at and across the SRAMs
=============================================

Run r05 (commit aadfa02, in progress) placed and routed the netlist exactly
as r04 did: 2,163 overflows at global route, 889 of them inside macro
footprints. The trials below were global routes of r05's clock-tree
database (``4_cts.odb``) with the stage's settings and 4 threads, each in a
folder of its own.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            802628        364473           45.41%             2 /  1 / 1338
   met2            910236        362581           39.83%             1 /  2 / 160
   met3            934450        258660           27.68%             2 /  0 / 466
   met4            442418         81887           18.51%             1 /  2 / 57
   met5            328479          8289            2.52%             5 /  0 / 142

The router works in two steps. Its first stage routes every net in two
dimensions over the summed capacity of all layers, and only then assigns
layers. Its congestion report lists the overflow of that first stage, and
for r05 it holds only 187 overflows, all on vertical edges in the gcell
row that holds a macro's top edge (y = 503.7, 1062.6, 1607.7 and 2187.3
um). The other 1,976 arise in layer assignment. Because the clock trunks
use met5, the sum includes met5 for every net, signals too, and met5 is
free over the macros and has two tracks a gcell elsewhere. The largest
overflow on a met1 or met3 edge is two. In the router's source, the extra
maze pass over three dimensions, which would move such wires, runs only
when the first stage ends without overflow.

Three causes follow from the guides and the overflow map:

* The 880 met1 overflows inside footprints are twelve nets, each laid
  straight across a macro on met1 for its whole width: one across each
  of C1, C2 and C3 (address and write-enable registers fed from one
  buffer on both sides of a macro), five across P0 and three across P1
  (P0 and W3 scan and address nets, lane 6 of the search), and two along
  the edge rows of P0 and W1. Over a macro only met5 has room, which the
  first stage counted.
* Every macro's top edge lies 0.8 um above a gcell boundary, and the
  router blocks the vertical edges out of the gcell row that holds it.
  The first row of cells above the macro (port-1 capture registers, long
  wire buffers and tie cells of the repair stage) has its pins in that
  row and can leave it only sideways. This gave the 187 overflows of the
  first stage and about 150 met2 and met4 overflows beside the macros.
  The bottom edges, 3.5 and 5.16 um above a boundary, have none.
* The rest, about 600 at the reference generator and 400 in the middle
  band, is met1 and met3 from layer assignment, plus met5 overflow of
  the trunks beside the power straps.

Trials:

* g14a: the gcell grid moved 2 um up (``global_route -grid_origin``).
  The router reported the new origin, but its result was the same as
  r05's to the last overflow, so the option has no effect here.
* g14b: a hard placement blockage from each macro's top edge up to the
  next gcell boundary, and the cells there legalized away (488 tap and
  clock-tree cells that do not move stayed). This stands in for a
  floorplan whose macro tops leave that row free.
* g14c: g14b, and met5 taken from the router over the ten macros
  (``set_global_routing_region_adjustment``, adjustment 1.0). No trunk
  guide of r05 runs on met5 over a macro.
* g14d: g14c, and met5 elsewhere at half its tracks (layer adjustment
  0.5). The router's met5 resource stayed at g14c's 217,447 and the
  result was g14c's, so the layer adjustment of met5 was not applied
  beside the region adjustments, and the met5 share of the first stage
  outside the macros was not tested.

.. list-table::
   :header-rows: 1

   * - Route
     - Overflow
     - Inside footprints
     - met1, met2, met3, met4, met5
     - First stage
   * - r05
     - 2,163
     - 889
     - 1,338, 160, 466, 57, 142
     - 187
   * - g14a, grid origin
     - 2,163
     - 889
     - 1,338, 160, 466, 57, 142
     - 187
   * - g14b, top rows free
     - 2,016
     - 790
     - 1,282, 7, 505, 97, 125
     - 2
   * - g14c, and no met5 over macros
     - 1,143
     - 0
     - 513, 2, 471, 31, 126
     - 3
   * - g14d, and met5 at 0.5
     - 1,143
     - 0
     - 513, 2, 471, 31, 126
     - 3

Counts inside footprints come from the overflow map by gcell centre.
The met4 overflow of g14b is one net on a gap column beside W0; it is
gone in g14c.

Taken: ``flow/global_route.tcl`` takes met5 over the macros away from the
router. The free top row needs the macros placed so that each top edge
lies just below a gcell boundary (6.9 um, fifteen met2 tracks, from the
die origin) instead of 0.8 um above one. With the edge 0.9 um below it,
the 2.72 um row halo keeps every cell row above the boundary, and the
bottom edges move to 3.46 um (rows) and 1.8 um (P0, P1) above a boundary,
where the pins face away from the macro. That change belongs to macro
placement and has not been run; g14b only stands in for it. Neither
change alone has been routed, and no trial was taken to detailed route or
timed.

Open: 1,143 overflows after g14c, at the reference generator and in the
middle band, from layer assignment. WNS was not compared.
