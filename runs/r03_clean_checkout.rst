Clean-checkout build with the repair stage: r03
===============================================

Run r03 is ``make signoff FLOW_THREADS=10`` in a fresh clone with an empty
``build``, started at commit 7483a68. Synthesis to the detailed route ran
in one make process from 12:59 to 14:08. The repair stage
(``flow/eco.tcl``, new in this run) then started with the version of
commit c92673e, whose antenna rounds the stage's trial on r02 had shown to
stop (DRT-0352); that process was stopped at 14:40 and ``make signoff`` was
started again at commit 860f730, which rebuilt from the repair stage on
(the earlier stages' inputs were unchanged). So the run is two make
invocations, not one: stages to ``5_2_route.odb`` from 7483a68, the repair
stage, fill, GDS and the sign-off from 860f730.

Stages (threads 10):

* synthesis: 123,116 cells (as r02; the RTL is the same);
* placement and tree: the same tree as r02 (balance target 3.778 ns,
  1,078 delay buffers), setup +0.001 ns and hold +0.100 ns after repair on
  placement parasitics; ``-max_wire_length 1000`` at placement repair
  changed nothing that the tree stage reports;
* global route: 2,930 overflows (met1 2,217, met2 137, met3 430, met4 62,
  met5 84), setup -1.258 ns and hold +0.017 ns on global-route parasitics,
  antenna repair skipped for the overflow;
* detailed route: 10 violations after the first route (27 minutes), one
  antenna round (1,200 nets with violations, 4,377 diodes), 15 violations
  after its route (17 minutes), 194 nets still over the antenna rule;
* repair stage, first process: on the platform's extraction of the routed
  database, worst setup -0.418 ns (TNS -53.9 ns), 939 slew and 15
  capacitance misses; ``repair_design`` resized 592 cells and put 254
  buffers on 461 nets; ``repair_timing`` (margin 0.3 ns) resized 71 cells
  and cloned 48, and ended at -0.253 ns on the clock gates' ``SCE`` pins,
  paths from ``test_mode`` that the flow's SDC times and that sign-off
  holds constant; hold repair added 23 buffers. 325 new cells, 652 resized
  or moved; the wires of 1,607 nets were dropped and routed again (11
  minutes), leaving 4 violations;
* repair stage, second process: one antenna round (1,135 diodes) left 45
  nets over the rule and 1 routing violation; rerouting that net from its
  guides left 3 (two met5 spacing faults and one met4 short between
  ``u_p1/net9036`` and the VGND strap and P1's pin at P1's top edge). After
  the stage, on the same extraction: worst setup -0.453 ns (TNS -31.2 ns),
  1,020 slew and 49 capacitance misses: the reroutes and the new diodes
  undid most of what the repair had won, and the repair had spent its
  effort on the flow SDC's test-control paths;
* fill: 313,494 decap cells, 109,065 cut back beside logic cells; design
  area 7,150,781 um2 with fill; GDS streamed at 15:27.

The sign-off and the project's scripts on this database follow below.

Sign-off (``make signoff-only`` inside the same ``make signoff``, 12
jobs, ``--record``; 126.6 minutes for the second make invocation with the
repair stage): **SIGNOFF FAIL**, 20 checks pass (gatesim, equiv,
crossings, placement, grid, ir, power, corners, sdc, constrained,
exceptions, mutants, coverage among them). ``runs/r03_signoff_excerpt.txt``
holds the verdict, the worst setup and hold in each mode and corner, every
item that did not pass and the congestion summary. Against r02:

* setup at ss in ``func`` -0.319 ns, 27 endpoints, TNS -3.9 ns (r02
  -0.401, 40, -7.8); hold passes at every corner in both modes (worst
  +0.023 ns at ff);
* slew 1,204 pins at ss (r02 2,949), now worst at antenna diodes on long
  nets (5.154 ns); capacitance 44 pins at ss (r02 4), worst at long-wire
  repeaters: the second process's antenna round came after the repair;
* antenna 45 nets (r02 67); routing 2 faults and DRC m5.2 once, all on
  one net at P1's top edge (r02 7 faults, 3 signal shorts to VGND); LVS
  has no short left; npc.2 once at the same place as in r02;
* rtl: the ``sync`` item of ``fabric_rst_n`` passes; 488 registers still
  differ (the cause found since is in ``signoff/pending``);
* clock-pin slew at tt 488 ps, 4,258 pins (as r02).

The FAIL comes from four pending rows that no longer match a miss
(``record``, ``lvs:shorts``, ``routing:shorts``, ``rtl:sync/fabric_rst_n``:
each check says "remove the row"), which this commit removes, and from the
record check's own row. Every other miss has its pending row. A sign-off run
with the updated rows has not been made.

The project's scripts on the database: rules fail (trunk segments 1,081,
padding 840, reserved tracks pass with 789 exempt); core clock insertion
3.625 to 4.303 ns and skew 0.679 ns at ss (fail); cell count 123,116
(fail), starting utilization 45.00%; scan shift through all 9 chains and
the four-state reset run pass. ``make views`` then wrote the three Liberty
models and the LEF abstract from the sign-off parasitics (worst setup in
those sessions -0.318, +2.803 and +3.737 ns at ss, tt and ff; worst hold
-0.023 ns at ff, where the session has no port driver, against +0.023 in
sign-off).

What r03 decided: the repair stage as written does not hold its gains, as
its own antenna round and reroutes come after the repair, and it must time
the sign-off modes rather than the flow SDC; the trunk, padding and
antenna misses need the diodes placed with the padding in the antenna
repair itself.
