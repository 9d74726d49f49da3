Smaller leaf clusters (trial, not taken)
========================================

Run r02 failed the sign-off check of clock-pin slew at tt (487 ps against
150 ps, 4,349 of 11,036 pins). ``scripts/leaf_slew_report.tcl`` on r02's
final database with the sign-off run's tt parasitics grouped the 407 leaf
buffers of the core clock by the half perimeter of the box around each
leaf and its sinks (see ``leaf_slew_r02.txt`` beside this page): 57 of the 58
leaves spanning 600 um or more exceeded the limit (up to 487 ps), 83 of
the 111 spanning 300 to 600 um did, and 1 of the 141 under 200 um; even
those average 122 ps against the 150 ps limit.

Trial c04 changed ``split_sinks`` in ``flow/cts.tcl`` so that a cluster
also splits while its sinks span more than 180 um, with at most 20 sinks
(against 32), and ran the clock-tree stage on r02's placed database
(commit f569f36 placement, 4 threads). The delay chains that balance the
groups then ran away:

.. list-table::
   :header-rows: 1

   * - Round
     - r02 target (ns)
     - r02 delay buffers
     - c04 target (ns)
     - c04 delay buffers
   * - 0
     - 3.797
     - 0
     - 4.150
     - 0
   * - 1
     - 3.778
     - 407
     - 4.150
     - 1,224
   * - 2
     - 3.778
     - 1,046
     - 5.325
     - 9,036
   * - 3
     - 3.778
     - 1,078
     - 5.325
     - 15,737

About two and a half times as many cluster drivers hang on each tap, so
the latest group arrived 0.35 ns later and every early group had a wider
gap; chains of stacked ``clkbuf_2`` cells, spread apart by legalization,
then delayed more than the first round's step of 0.080 ns each and pushed
the target up. The trial was stopped at timing repair and the change was
not committed; the full run that followed uses r02's tree. Clock-pin slew
stays open. Next step, judged at the tree stage: split only the leaves
that span more than about 400 um, cap the chain added to a group in one
round, and keep the first round's target.
