Wide clusters and wide leaves split (trials, E taken)
=====================================================

Run r03 failed the sign-off check of clock-pin slew at tt (488 ps against
150 ps, 4,258 of 11,036 register clock pins). In r02's leaf report
(``leaf_slew_r02.txt``) the misses sat at the leaves whose registers span
300 um or more, and trial c04 had shown that smaller clusters everywhere
put too many cluster drivers on each tap for the balancing chains.

Five trees were built by the clock-tree stage on r03's placed database
(``3_5_detail_place.odb`` of the r03 build, commit 7483a68 placement),
each at 3 or 4 threads in a folder of its own, with copies of
``flow/cts.tcl`` that differ only in where a group is split:

* a cluster (one gate clone or buffer on the tap) is halved while its
  registers span more than the cluster span, down to 8 registers;
* a leaf (one ``clkbuf_16`` below the cluster driver) is halved while its
  registers span more than the leaf span, down to 8, all leaves of a
  cluster hanging on the same driver.

Each tree was judged by ``scripts/clock_pin_slew.tcl`` on its
``4_cts.odb``: slew at ss of the register clock pins below the leaves,
on placement parasitics with the tree stage's wire model. A pin over
250 ps at ss is taken as a likely miss of the 150 ps limit at tt; this is
an estimate at the tree stage, not the sign-off check.

.. list-table::
   :header-rows: 1

   * - Tree
     - Cluster span
     - Leaf span
     - Clones, leaves
     - Balancing target (ns)
     - Delay buffers
     - Pins over 250 ps / 300 ps, worst (ns)
     - Setup WNS after repair (ns)
   * - r03 (as built)
     - none
     - none (one leaf of up to 32)
     - 317, 407
     - 3.778
     - 1,078
     - 3,073 / 1,636, 0.691
     - +0.001
   * - A
     - none
     - 200 um, at most 16 a leaf
     - 317, 1,213
     - 4.347
     - 2,298
     - 12 / 4, 0.355
     - -0.403
   * - B
     - 600 um
     - 300 um
     - 359, 692
     - 3.930
     - 1,568
     - 143 / 12, 0.355
     - +0.002
   * - C
     - none
     - 300 um
     - 317, 692
     - 4.067
     - 1,716
     - 143 / 12, 0.355
     - -0.167
   * - D
     - 600 um
     - 250 um
     - 359, 768
     - 3.958
     - 1,651
     - 111 / 12, 0.355
     - +0.004
   * - E
     - 400 um
     - 300 um
     - 438, 692
     - 3.785
     - 1,382
     - 143 / 12, 0.355
     - +0.034

Splitting leaves alone (A, C) cuts the slew but raises the balancing
target by 0.3 to 0.6 ns: a gate clone (``sdlclkp_4``) that drives several
leaf buffers spread over a few hundred microns is slower than one that
drives a single buffer beside it. Halving the widest clusters as well (B,
D, E) brings the target back, and E, which halves every cluster over
400 um, kept it at 3.785 ns against r03's 3.778 ns while the pins over
250 ps fell from 3,073 to 143. E is taken into ``flow/cts.tcl`` (commit
c0ca469). Tree A's stage ended with a Tcl error after writing its
database, because the script it read was edited while it ran; its figures
come from that database and its log.

Open: 12 pins stay over 300 ps in every split tree but A (worst 0.355 ns
in all five; not yet examined), and the insertion delay target of 3.5 ns is not met by
any tree here. Sign-off's figure at tt comes from the next full run.
