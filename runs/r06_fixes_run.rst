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
antenna round before the repair (``ECO_ROUNDS=0``, commit 8196665),
followed by the repair, up to three antenna rounds after it and the
finishing stage, at 12 threads. Before the repair, on the platform's
extraction, setup was -0.048 ns and hold +0.025 ns in ``func`` (r05:
-1.400 and -0.039 before its repair), with 1,545 slew and 6 capacitance
misses at ss.
