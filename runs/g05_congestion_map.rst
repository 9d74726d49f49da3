Congestion map of the g04 database
==================================

The clock-tree database of run c03 was routed globally again with three
congestion iterations and ``-allow_congestion`` (8 threads, 34 s of
routing), and the overflow of every g-cell was read back from the
database's g-cell grid per layer.

.. code-block:: text

   Layer    Resource   Demand    Usage (%)   Total Overflow
   met1       796074   346297      43.50%     5948
   met2       907314   320576      35.33%    14463
   met3       927994   196147      21.14%      538
   met4       442131    63326      14.32%     1161

.. list-table:: Overflow by place (three iterations)
   :header-rows: 1

   * - Layer
     - Over a macro
     - Within 10 um of a macro
     - Elsewhere
   * - met1
     - 5,317
     - 234
     - 391
   * - met2
     - 12,213
     - 545
     - 1,705

Most of the overflow lies over the SRAMs, where met1 to met3 are blocked
by the macros' obstructions and met4 by their supply rings. The guides of
the nets that cross a macro show why. Placement at density 0.3 had spread
the logic evenly over the die (19 to 27% in every band, gap and strip),
so buffers and registers of the transform, search and sync units sat in
the south and north bands, above and below the macro rows, while their
loads sat in the middle band. About 420 nets crossed the north row and
300 the south row, and the router ran them straight over the macros.

Fix for run p04: the outer bands shrink to 75 um, which holds the port-0
registers beside the macros' outer pin edges, and the middle band grows
from 680 to 1,267 um. Soft placement blockages cover both macro rows
(gaps and strips included) and a 10 um ring round the profile macros, so
that global placement keeps logic off the channels that carry the wiring
between the bands. The second Nesterov pass (timing and routability
driven) is dropped; the single global placement is timing driven.
