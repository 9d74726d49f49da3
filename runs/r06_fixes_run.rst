Run r06: the fixes of r05 and the trials, in a full flow
=========================================================

Run r06 was ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10`` in a fresh
clone of commit 815048c with an empty ``build``, started at 01:29 UTC. It
took these changes from r05 and the trials:

* two copies of the transform engine's ``inverse`` register for the
  rotation ROMs' index selects (8e80428);
* every flip-flop kept apart in synthesis for the rtl check (18d366f);
* leaves of at most 24 registers and 200 um, one gate clone for each
  gated leaf, and setup repair after the tree against the functional
  constraints (446f08e, trial c06);
* 50% slew and 30% capacitance margins in the repair stage (e600b67);
* and2_0 padded like conb_1 against npc.2 (b8801cb, trial g14);
* no met5 capacity over the macros at global route (a6b76a8, trial g14).

Synthesis gave 123,896 cells (r05: 123,187), and the outline, still sized
from the netlist at 45%, grew to 3405.84 x 2276.64 um, past the die area
limit of 7,740,000 um2; commit c367bef fixes the outline at RTL freeze for
later runs. The tree stage balanced to 3.843 ns with 2,004 delay buffers
(r05: 3.830 ns, 1,537), and setup after its repair was +0.027 ns in
``func``. Global route left 1,329 overflows (met1 498, met2 182, met3 426,
met4 62, met5 161; r05: 2,160), and the detailed route reached 0
violations, with 1,149 antenna nets before its round and 181 after.

The repair stage's first antenna round stopped at its route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sync/best_cost\[13\]$_DFFE_PN0P_/RESET_B does not have access point
   Error: eco_antennas.tcl, 49 DRT-1231

Three attempts to carry the stage past it failed. Removing the round's 852
diodes and routing the changed nets again stopped on the same pin.
Dropping the wires of the nets round the named pin's cell and routing
again moved the fault to another flop's ``RESET_B``, and the third route
then broke with 122 unconnected nets (``checkConnectivity break``) and a
crash. These changes were taken back. The route of a repair that changes
a reset net appears to need the access points that the first route used;
the cause was not found.

The stage was then run again by hand on r06's route database with no
antenna round before the repair (``ECO_ROUNDS=0``, commit 8196665). Before
the repair, on the platform's extraction, setup was -0.048 ns and hold
+0.025 ns in ``func`` (r05: -1.400 and -0.039 before its repair), with
1,545 slew and 6 capacitance misses at ss. The repair then failed four
times:

* with the 50% slew and 30% capacitance margins, ``repair_design`` ended
  in a segmentation fault in its first iteration (commit cd07794 sets the
  margins back to 15%);
* with 15% margins the repair ran (221 new cells, 1,614 resized or moved,
  1,790 nets to route again), and its route stopped with DRT-1231 at
  ``u_transform/write_count[5]/RESET_B``;
* with the 54 reset nets set dont-touch the route stopped at the same pin,
  so the cause is the flop's access points, not its net being changed;
* a trial of the same repair in a folder of its own (e04), whose route
  skipped pin access (``detailed_route -no_pin_access``) to keep the
  access points of the first route, aborted (signal 6) before routing.

So r06 has no repaired database. Its route database before the repair
(the repair stage's extraction with no antenna round) was taken through
the finishing stage and judged by ``signoff run --only
parasitics,slack,clocks,electrical,antenna -j 6``, to measure what the
tree, the register copies and the route changes did before any repair.
No GDS was streamed, and the other sign-off checks were not run.

.. list-table::
   :header-rows: 1

   * - Check
     - r05 (after its repair stage)
     - r06 (before any repair)
   * - setup, ``func``, ss
     - -0.233 ns, 23 endpoints, ``u_transform/inverse`` into the rotation
       ROMs
     - -0.172 ns, 18 of 23,988 endpoints, ``u_profile/read_lag[3]`` to
       ``u_profile/half_value[30]``
   * - hold, worst
     - +0.022 ns
     - +0.019 ns at ff
   * - clock-pin slew at tt
     - 317 ps, 660 of 11,036 pins over 150 ps
     - 281 ps, 102 of 11,356 pins over
   * - core insertion and skew at ss (platform extraction)
     - 4.072 ns, 0.543 ns
     - 3.991 ns, 0.605 ns
   * - slew misses at ss, tt, ff
     - 600, 37, 10
     - 2,845, 97, 2 (no repair)
   * - capacitance misses at ss, tt, ff
     - 4, 2, 1
     - 4, 2, 1
   * - antenna nets
     - 25
     - 181 (no round after the detailed route's)
   * - trunk segments off met4 and met5, padding
     - 6,497, 91
     - 7,353, 683 (the detailed route's diodes, not legalized)
   * - global route overflow
     - 2,160
     - 1,329

The register copies removed the ``inverse`` paths from the worst list
before any repair, and the smaller leaves cut the clock-pin slew misses at
tt from 660 pins to 102 (``runs/r06_signoff_excerpt.txt``,
``runs/r06_clock_report.txt``). Insertion delay fell by 0.08 ns and skew
rose past 0.6 ns, since this tree had no repair after the route. The die
area, at 7,753,870 um2, misses its limit; later runs use the outline of
c367bef.

What is left for the next run: the repair stage's route must get past the
flops whose ``RESET_B`` loses its access points (DRT-1231); a route of all
signal nets from their guides after the repair, in place of the
incremental one, is the next thing to try.
