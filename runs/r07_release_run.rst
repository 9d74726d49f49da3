Run r07: the release run of 1.0
===============================

Run r07 is release 1.0's run: ``make signoff`` and ``make views`` in a
fresh clone with an empty ``build``, on 24 December from 05:33 to 10:37
UTC. Its design is that of commit 9246114.

How it was run. The clone was made at commit f1e5b31, and ``make
FLOW_BUILD=build/flow build/flow/5_2_route.odb`` at 8 threads built
synthesis to the detailed route in 80 minutes (05:33 to 06:53). While it
ran, trials e05 and e06 on run r06's databases changed the repair stage,
and the clone was moved to b023675, c8ec2e0 and 9246114 by ``git pull``
before the repair stage started. Between f1e5b31 and 9246114 only the
repair stage's scripts (``flow/eco.tcl``, ``flow/eco_antennas.tcl``,
``flow/antenna_rounds.tcl``), its prerequisite list in ``flow/flow.mk``,
the Makefile's ``compliance`` target and records in ``runs/`` changed, so
the stages before the repair have the inputs of 9246114. The first
repair stage (commit c8ec2e0, ``make signoff`` at 8 threads) stopped in
its antenna round's route with DRT-0206 (``checkConnectivity break`` on
``u_capture/net9981``, whose two diodes came from the detailed-route
stage), since the round's legalization was free to move routed diodes
(record e06). With 9246114, ``make signoff FLOW_THREADS=14
SIGNOFF_JOBS=12`` ran the repair stage again from its start (08:16 to
09:07), then the finishing stage, the GDS and ``make signoff-only``
(09:12 to 10:37). ``make views FLOW_THREADS=2 VIEW_RUN=r07`` and ``make
views-check`` ran on the sign-off parasitics beside the sign-off run.
Timing figures rest on the SRAMs' typical-only Liberty with a 10% derate,
so they are estimates.

The flow
--------

* Synthesis: 123,896 cells (118,095 logic cells); outline fixed at RTL
  freeze (c367bef), die 3400.32 x 2273.92 um, 45.1% starting utilization.
* Tree: balanced to 3.824 ns with 1,967 delay buffers on the stage's
  estimate; setup repair against the functional constraints ended at
  +0.075 ns.
* Global route: 1,401 overflows (met1 505, met2 147, met3 525, met4 47,
  met5 173), at the reference generator and the search engine.
* Detailed route: 0 violations after 7 iterations (24 minutes), then its
  one antenna round (221 nets, 4,290 diodes).
* Repair stage: on the platform's extraction before repair, setup -0.128
  ns and hold -0.211 ns with the flow's free test controls, 1,720 slew
  and 7 capacitance misses. The repair added 481 cells and resized or
  moved 1,811 (209 buffers for slew and length, 2 for setup, 4 for hold
  at a 0.1 ns margin). Every wire was dropped, and the block routed again
  from its guides to 0 violations after 23 iterations, without DRT-1231.
  One antenna round in the same process (314 nets, 1,104 diodes) routed
  clean. After it, on the platform's extraction: setup +0.246 ns, hold
  +0.063 ns, 375 slew and 6 capacitance misses, 71 antenna nets.

Sign-off
--------

``SIGNOFF FAIL``, 22 checks passing (``runs/r07_signoff_excerpt.txt``).
Two checks fail only on stale pending rows: ``slack`` (setup passes, so
its row is removed) and ``drc`` (236 KLayout rules clean, npc.2 gone, so
its row is removed); the pending file of the release commit has neither.
Open are ``antenna``, ``electrical``, ``clocks`` and ``rtl``.

.. list-table::
   :header-rows: 1

   * - Check
     - r07
   * - setup, worst, ``func``, ss
     - +0.082 ns (``u_transform/u_butterfly/im_sine_low[10]`` to
       ``twiddled_re[34]``); shift +19.219 ns
   * - hold, worst
     - +0.065 ns at ff (``u_capture/u_c3/p1_rdata[22]`` to
       ``p1_read_pending/SCD``); +0.166 ns at tt, +0.323 ns at ss
   * - LVS, routing, gate-level simulation, equivalence, crossings
     - pass (LVS: 798,047 instances, 143,798 nets, 176 ports; 0 opens, 0
       shorts)
   * - DRC
     - 0 markers of 236 rules
   * - static IR drop
     - 0.723% on VPWR, 0.720% on VGND against 3%
   * - power, tt, workload in ``func``
     - 171.8 mW
   * - die area goal
     - 7,732,048 um2 against 7,740,000
   * - antenna
     - 71 nets
   * - slew misses at ss, tt, ff
     - 652, 80, 18, worst at a diode of the antenna round (5.672 ns)
   * - capacitance misses
     - 2 at ss and tt, SRAM read data (30.38 fF against 27.56)
   * - clock-pin slew at tt
     - 284 ps, 110 of 11,356 pins over 150 ps
   * - port skew
     - pass (core_clk 0.359 ns at ss against 0.5)
   * - rtl registers
     - 80 of 11,366 unmatched

The project's own checks
------------------------

* ``scripts/clock_report.tcl`` on the sign-off ss parasitics: core_clk
  insertion 3.396 to 4.546 ns, skew 1.150 ns: FAIL against 3.5 and 0.6
  ns (``runs/r07_clock_report.txt``). The earliest sink is an SRAM clock
  pin (C3's ``clk0``, 3.396 ns) and the latest a register of the
  reference generator's PN table. fabric_clk 1.990 to 2.072 ns.
* ``scripts/check_rules.py``: clock trunks 7,344 segments off met4 and
  met5 on 2,928 trunk nets (FAIL), padding 0 (PASS), reserved met4 tracks
  0 (PASS) (``runs/r07_compliance.txt``).
* ``scripts/check_size.tcl``: every unit within 5% of its planned count,
  utilization 45.12%: PASS.
* ``scripts/scan_shift_sim.py``: 9 chains (8 of 1,381 or 1,382 flops,
  one of 305), 11,356 scan flops: PASS.
* ``scripts/reset_xsim.sh``: no control output unknown after reset: PASS.

Views
-----

``make views`` wrote 12 files with their manifest (run r07, commit
9246114). ``make views-check``: the abstract keeps 164 of 164 reserved
tracks open from edge to edge, covers all 4,731,895 routed shapes and its
176 pins (PASS); each corner's timing model agrees with the block's own
timing at every one of 237 figures within 10 ps (PASS at ss, tt and ff).
