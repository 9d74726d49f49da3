Repair stage between two antenna rounds (trial on r03's route)
==============================================================

Run r03's repair stage repaired with the flow SDC and then ran its own
antenna round and reroutes; it ended worse than it began. Trial e01 ran
the reordered stage of commit c0ca469 on r03's detailed route
(``5_2_route.odb`` of the r03 build) at 4 threads in a folder of its own:

1. ``flow/eco_antennas.tcl`` (first): one antenna round, the route of the
   changed nets, then extraction with the platform's rules and a report;
2. ``flow/eco.tcl``: repair against the ``func`` SDC (setup margin
   0.3 ns), hold with the test controls free, long wires split at 600 um,
   legalization with the antenna diodes left free, an incremental global
   route and a detailed route of the changed nets;
3. ``flow/eco_antennas.tcl`` (last): one more antenna round, extraction and
   the final report.

Figures from the stage's own reports (ss, ``func``, platform extraction;
estimates):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Slew, capacitance misses
     - Antenna nets
     - Route violations
   * - after the first round
     - -0.292
     - -3.2
     - -0.072 (test controls free)
     - 1,127, 17
     - 55 (from 194)
     - 2
   * - after the repair's route
     -
     -
     -
     -
     - 367
     - 2
   * - after the last round
     - -1.349
     - -48.9
     - +0.039
     - 1,719, 104
     - 18
     - 2

What it decided:

* The diodes left free for the legalizer cleared the placement check,
  which failed on padding in r03's stage (DPL-0033); the last round's
  diodes are placed after it again.
* Two antenna rounds with the repair between them end at 18 nets (r03:
  45), although the repair's route raised the count to 367 in between.
* The repair made timing far worse. ``repair_design`` worked on the
  extracted parasitics alone; the resizer then had no estimate for the
  nets it changed (EST-0027, "no estimated parasitics. Using wire load
  models."), took each new net for a bare pin and put ``clkbuf_1`` cells
  on long wires (``max_length12831`` with 1.04 ns slew on the worst path,
  ``u_reference/bits_left[0]`` to ``u_reference/pn_table[1829]``).
  A probe on the database after the first round read the placement
  estimate first and the extraction over it: ``repair_design`` then left
  83 slew misses of 1,127 and inserted no ``clkbuf_1``, though setup after
  it read -0.776 ns against -0.292 before it, with 600 um under the
  buffers' best spacing of about 3 mm (RSZ-0065). Commit a7018a6 takes
  the estimate and goes back to splitting at 1 mm.

Run r04 was started from commit 02f197d before this finding and so runs
the stage as tried here; trial e02 runs the corrected stage (a7018a6) on
r04's route.
