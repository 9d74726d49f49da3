Repair margins and SRAM outputs near their limit (e08)
======================================================

Trial e08 ran the first part of the repair stage (``flow/eco.tcl`` up to
the leftover fixes, no legalization, route or antenna round) on run r08's
extracted detailed route (``5_3_eco_antennas.odb`` and its SPEF, read in
place) at 4 threads, four processes side by side, on 24 December. It
wrote no database. Figures are the flow's own counts on the platform's
extraction (``sta::max_slew_violation_count`` and
``sta::max_capacitance_violation_count`` at the real limits), not
sign-off's.

Why
---

Run r08 ended with 727 slew misses at ss, 254 of them at diodes of the
antenna rounds after the repair, most within 0.05 ns of the 0.75 ns
limit, and one SRAM read-data pin over its capacitance limit at sign-off
(``u_capture/u_c2/u_macro/dout1[24]``, 28.75 fF against 27.56) that the
flow's extraction read under it. In run r06 margins of 50% (slew) and
30% (capacitance) had stopped ``repair_design`` with a segmentation fault
on r06's route.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``repair_design`` margins (slew, capacitance)
     - Outcome
     - Slew misses after
     - Capacitance misses after
   * - before the repair
     -
     - 1,720
     - 7
   * - 15%, 15% (the stage's setting until now)
     - completed
     - 337
     - 6
   * - 25%, 25%
     - completed
     - 329
     - 0
   * - 40%, 30%
     - completed
     - 317
     - 0
   * - 50%, 30%
     - stopped without a message in its first iteration, after more than
       20 minutes (the others took about 3); its exit status was not kept,
       so whether it crashed as in r06 is not known
     -
     -

With the SRAM outputs near their limit added to the leftover fixes (a
``buf_4`` at each SRAM output above 90% of 27.56 fF on the flow's
extraction, besides those over it), at 15% margins: 7 drivers set to their
strongest cell and 22 SRAM outputs buffered, 16 of them under the limit
but above 90% of it; 323 slew and 0 capacitance misses left.

What it decided
---------------

The repair stage now uses 40% and 30%, and buffers SRAM outputs above 90%
of their limit; the leftover fixes run before the setup repair, so that
the setup repair sees their delay. The misses left after the repair are
mostly clock nets (tap nets and delay-buffer inputs), which
``repair_design`` does not repair, and SRAM input pins held to the SDC's
limit. What the margins do to the misses at sign-off, after the antenna
rounds, is for the next full run (r09) to show; this trial did not route.
