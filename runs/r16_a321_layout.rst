Run r16 and trial t1: the A/321 RTL, the met5 keep-out and SRAM inputs at 0.2 ns
================================================================================

Run r16 is ``make signoff`` in a fresh clone of commit e44ef2d with an empty
build folder, the first layout of the A/321 decoding, crossing, abort and
``TIMING`` repairs. Trial t1 ran the flow of a6f2d63 on the RTL before those
repairs, in a clean clone, to try the flow changes first. Both ran at 8
threads beside each other, t1 at 6 from its repair stage on.

SRAM input slew
---------------

OpenSTA takes no pins in ``set_max_transition``: synthesis stopped on the
SDC of ee277a5, which set 0.2 ns on every SRAM input::

  [ERROR STA-0100] unsupported object type Pin.
  Error: 1_2_yosys.sdc, 3 STA-0100

The limit moved into the flow's copy of the SRAM Liberty
(``flow/platform/make_views.tcl``), which ``repair_design`` then reads. On
t1's tree-stage database, with placement parasitics at ss, 336 of the 586
SRAM inputs still read over 0.2 ns (worst 0.243 ns), each at the end of a
chain of ``buf_1`` repeaters from a distant register::

  u_w3/p0_wdata_q[18]$_DFF_P_/Q (sdfxtp_2)   0.386
  u_w3/wire10780/X (clkbuf_2)                0.058
  ...
  u_w3/wire14183/X (buf_1)                   0.182
  u_w3/u_macro/din0[18]                      0.243

The detailed placement stage now inserts a ``buf_4`` at each input over
0.14 ns and legalizes it. On t1's resized database that took 356 buffers
and left no data, address or control input over 0.2 ns; r16 placed 359.
``scripts/sram_pin_slew.tcl`` fails on t1's detailed route (the flow before
the buffers) with the kit's max extraction, as it should on such an input::

  sram_pin_slew: 586 SRAM input pins, 334 over 0.20 ns, worst 0.410 ns at u_w2/u_macro/addr0[0]
  sram_pin_slew: FAIL

Signals on met5
---------------

Each detailed route now obstructs met5 outside corridors round the clock
trunk nets' met5 guides and wires (``flow/met5_keepout.tcl``). In t1's
detailed route the corridors left 41,441 of 167,835 tiles of 6.8 um open.
The first route reached 0 violations with 0 signal shapes on met5, but the
route of its antenna round left 108 shapes on 15 nets, all inside the
corridors::

  met5_keepout: 108 signal shapes on met5 on 15 nets, e.g. _1892_ _1994_ {w_p0_wdata\[94\]} net3735 net4385

Commit ee5d6cc drops those nets' wires, covers met5 within 20 um of their
met5 shapes except 3 um round each trunk wire, and routes again. On t1's
routed database one round took 12 minutes at 4 threads and ended with 0
route violations and 0 signal shapes on met5. r16's detailed route ran the
keep-out of e44ef2d, and its clone was moved to ee5d6cc during that stage,
so its later stages run the new step. ``scripts/check_rules.py`` reports
the count on the final database (``LAYERS signal_layers``); it fails on the
small broken database of ``tests/cases/scripts/make_rules_cases.py``, which
has one signal wire on met5.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - met1
     - met2
     - met3
     - met4
     - met5
   * - t1 (a6f2d63, earlier RTL)
     - 1,440
     - 647
     - 171
     - 498
     - 54
     - 70
   * - r16 (e44ef2d)
     - 2,241
     - 914
     - 316
     - 802
     - 49
     - 160

Both runs' worst gcells lie over the reference generator: in t1 at x 250
to 750 um and y 1,250 to 1,500 um (480 overflows in two 250 um squares,
5,167 of the 6,870 cells there in ``u_reference``), in r16 at y 750 to
1,000 um (871 overflows, 5,019 of 6,756 cells). The A/321 generator keeps
half the table of the earlier one but reads it through a 1,024-to-1
multiplexer for each of its two lanes, and the placement put it lower.
The SRAM input buffers are not the cause: they sit within 13 um of their
pins (median 6.9 um), at most 4 in any 20 um square.

r16's balance step read the core clock's register groups at 2.916 to
3.214 ns at ss on the global route (skew 0.298 ns).

Detailed route and repair stage
-------------------------------

r16's detailed route reached 0 violations in 9 iterations with 0 signal
shapes on met5, and the route of its antenna round left 136 shapes on 29
nets, which the repair stage's route takes off met5 with the step of
ee5d6cc. On the route's own extraction at ss the stage read setup
-0.192 ns and hold -0.041 ns, with 2,021 slew and 10 capacitance misses
before the repair. The repair added 1,159 cells and resized or moved
5,379 (13,392 nets changed).

The clone was stopped after its detailed route and ``make signoff`` was
started again in it at 12 threads (06:54 UTC), and at 13 threads from the
repair stage's second try on (09:18 UTC). Trial t1's repair stage routed
to 3 met1 shorts, which 40 more iterations did not remove, and t1 was
stopped there (07:46 UTC) to give its cores to r16.

The repair stage's route was tried four ways on that repair, each at 12
or 13 threads in r16's clone:

.. list-table::
   :header-rows: 1

   * - Commit
     - Route
     - Violations after passes 1, 2, 3, 4 ... last
   * - ee5d6cc
     - every wire dropped; the changed nets' guides from the incremental
       global route, the others' from the global route stage
     - 96,535, 57,835, 53,198, 19,694, 13,815, 11,818, 10,257, 9,447
       (pass 9 stopped by the end of the session, about 20 minutes a pass)
   * - 6740717
     - the same guides; wires kept except on the changed nets and on the
       11,692 signal nets with li1, met1 or met2 over a changed cell
     - 106,817, 40,734, 33,992, 18,677, 13,597, 11,038, ..., 9,483 after
       pass 8 (stopped)
   * - b10585c
     - global route of every net again in the same process, then every
       wire dropped
     - stopped before its first pass: DRT-0155, fabric_clk's met5 guide
       outside the range met1 to met4, although ``set_routing_layers``
       had set met1 to met5 after the global route
   * - a0f7704
     - global route of every net (``flow/reroute_global.tcl``) and detailed
       route of every net (``flow/reroute_detail.tcl``), each in a process
       of its own, as the global and detailed route stages run
     - 50,555, 19,653, 17,700, 1,323, 32, 25, 24, 24, 9, 7, 7, 3, 3, 0
       (14 passes, about 25 minutes at 13 threads; global route 2,036
       overflows)

The report after the fourth pass of 6740717 held 12,642 violations
(10,000 shorts, 8,907 on met1, 3,250 on met2), 1,681 of them in the 50 um
square at x 350, y 800 um and most of the rest round it, over the
reference generator. Of the 300 nets named most often, 230 touch a cell
that the repair changed; the first ones are the generator's nets of
buffers resized to ``buf_12`` and ``clkbuf_16``, with 11 to 23 pins. A
copy of the repair at 2 threads (scratch, the same inputs) changed 456
cells in the hot spot (x 250 to 650 um, y 700 to 1,000 um); the
legalizer, which keeps the unchanged cells where they are, moved 204 of
them more than 5 um and 65 more than 20 um from their places, against 8 of
3,842 elsewhere. Two variants of that copy were tried, to placement only:
with ``buf_12``, ``buf_16``, ``clkbuf_12`` and ``clkbuf_16`` barred, the
repair took ``bufbuf_16`` instead (261 in the hot spot) and 143 moved
more than 20 um; with the unchanged cells free to move at most 20 um by
5 um, the legalizer failed on 32 cells (DPL-0036). Neither was routed.

The detailed route stage, routing every net from the global route
stage's guides, had 50,583 violations after its first pass and 1,445
after its fourth; the repair stage's routes, with the changed nets'
guides from an incremental global route among the other nets' guides,
had 96,535 and more after the first. Commit a0f7704 therefore routes the
repaired block globally again with the global route stage's settings and
every net in detail from those guides, in new processes. The closure
stage keeps the route of the changes (``flow/eco_route.tcl``) for twelve
passes and falls back to the same two steps when violations are left.

The route of a0f7704 left 0 signal shapes on met5 and 551 nets over the
antenna rule (the stage runs no antenna rounds; the closure stage runs
four). On the platform's extraction of it the stage ended at setup
-0.188 ns (TNS -0.324 ns) and hold +0.079 ns, with 188 slew and 12
capacitance misses; the closure stage read -0.181 ns and +0.077 ns with
246 slew misses on the kit's extraction before its repair.

Closure stage
-------------

The closure stage (closure.tcl of 378b2b7, the Makefile recipe of
a0f7704, which runs the same two routing steps when closure.tcl writes
``5_4_closure_placed.odb``) set 343 drivers to their strongest cell and
inserted 154 buffers on signal nets over the aim, left the 4 clock nets
over it alone (trunk nets), and repaired to setup +0.060 ns and hold
+0.079 ns with 97 slew and 13 capacitance misses left on its estimate;
981 new cells, 246 resized or moved. Its global route overflowed 2,120
times, and its detailed route of every net reached 0 violations in nine
passes (51,427, 19,860, 17,814, 1,539, 54, 15, 8, 8, 0; about 15
minutes), with 0 signal shapes on met5 and 552 nets over the antenna
rule.

The first antenna round's route reached 0 violations in 19 passes and
left 93 signal shapes on met5 on 15 nets; three reroutes with met5
obstructed round them left 98 shapes on the same 15 nets, and the round
ended with 64 nets over the antenna rule. Each of those nets had one met5
guide, from the antenna repair's jumpers, which the router followed.
Commit 231e262 has the rounds place diodes only and has every route turn
signal nets' met5 guides into met4 guides first (180 guides of 179 nets
on this database). The stage was stopped in its second round, at 13:16
UTC, to leave time for the later stages in this session; its database
after the first round (written 13:02 UTC) stands as ``5_4_closure.odb``.
After pulling 231e262, which changes scripts that the route, repair and
closure stages list as inputs, the clone's databases of those three
stages were touched so that ``make`` would not build them again; the
timing ECO stage and everything after it run 231e262.

Timing ECO stage
----------------

The first try (231e262, 13:17 UTC) read the closure database at setup
-0.025 ns (TNS -0.081 ns) and hold +0.073 ns with 136 slew and 10
capacitance misses on the kit's extraction, and repaired to +0.081 ns and
+0.080 ns on its estimate (41 drivers set to their strongest cell, 40
signal buffers; 241 new, resized or moved cells). Its route moved 217
met5 guides of 198 signal nets to met4 and dropped those nets' wires;
from 4,261 violations it came down to 1 after about 55 passes, and left
165 signal shapes on met5 on 25 nets, among them the closure stage's
``u_reference/_05446_``, whose guides were now all on met1 to met4: the
router left its guides for met5 inside the trunks' corridors, which in
this stage leave 41,297 of the 167,835 tiles of 6.8 um open. The
in-process reroute with met5 obstructed round the 25 nets left 161
shapes on them.

``flow/met5_cleanup.tcl`` on a copy of the closure database after its
first round (scratch, 2 threads): the 15 nets' wires dropped, met5
obstructed round them except 3 um beside the trunk wires, and the router
called once in a new process; from 1,605 violations after its first pass
it reached 0, with 0 signal shapes on met5::

  met5_cleanup: 15 nets rerouted, 0 left on met5

Commit d178034 makes the in-process reroutes 0 and ends the final ECO
stage with that step, up to three times. The first try was stopped in
its second reroute (14:20 UTC), and the stage started again at d178034;
175e23e (diodes only in the global and detailed route stages' antenna
repair, which r16 ran before it) came with the pull, and the clone's
databases of the four stages before this one were touched again so that
``make`` would not build them again.

The second try (d178034, from 14:22 UTC) repeated the first's repair and
route (the same figures, 165 signal shapes on met5 on 25 nets after the
route, no reroute within the process). Its first antenna round took the
nets over the rule from 69 to 26 and left 151 signal shapes on met5 on 24
nets; its second round was running at 16:25 UTC. The stage writes its
database after its route and after each completed round, so a stop in a
round leaves the previous round's result in ``5_5_timing.odb``; whether
both rounds completed shows in the stage's log (``timing_eco: 2 antenna
rounds completed``).

The second round did not complete: the session stop cut it at 2
violations after its 27th pass, and the next session took the first
round's database (15:47 UTC, 1 violation, 26 nets over the antenna rule,
151 signal shapes on met5 on 24 nets) as the stage's result rather than
run the stage again.

Final ECO stage
---------------

On the kit's extraction of that database the stage began at setup +0.027
ns and hold +0.080 ns with 98 slew and 6 capacitance misses, 92 of the
slew misses at the column buffers' inputs of the clock trunk (below). It
put a buffer beside 47 gates of the 26 antenna nets, split 29 clock nets
whose register clock pins were over 130 ps at tt, added 2 slew repeaters,
rebalanced the delay chains (sinks at 3.243 to 3.652 ns at ss, skew
0.410 ns, on its extraction) and repaired to setup +0.058 ns and hold
+0.082 ns on its estimate; 124 new, resized or moved cells.

The first try (d178034, from 17:48 UTC) stood at 12 route violations from
its 21st pass to its 44th, each pass from the 40th taking 7 to 8 minutes,
and was stopped at 18:53 UTC. Commit af3d2e1 stops the routes of the
timing and final ECO stages after 25 passes; the second try (af3d2e1,
with ``ECO_ROUNDS=1``, one antenna round, for time) ended its route at 12
violations, with 180 signal shapes on met5 on 31 nets and 6 nets over the
antenna rule, and its antenna round at about 18 violations, 196 shapes on
35 nets and 4 nets over the rule. Its clean-up route, which had no pass
limit, was stopped at 20:40 UTC in its fourth pass (4,302, 712, 525, 353
violations); ``make`` then deleted the stage's database, since the stop
came inside the stage's recipe. Commit de25a73 gives the clean-up the
same 25-pass limit.

So r16 is signed off without the final ECO stage: the clean-up
(``flow/met5_cleanup.tcl`` of de25a73) ran by hand on the timing ECO
stage's database and its result stands as ``5_6_final_eco.odb``; ``make
signoff`` then ran the finish stage and the sign-off. A copy of the
clone (r16f) runs the final ECO stage again from the same database.

Clock trunk root nets
---------------------

Each root inverter (``clkinv_16``) drives 43 or 49 column buffers over
1.6 mm of the spine (0.80 pF, 0.45 pF of it wire, on the kit's max
extraction of the timing ECO stage's route). On the kit's extraction at
ss the root outputs read 0.80 and 0.84 ns and the column inputs 0.81 to
1.15 ns, against the 0.75 ns limit; the root inverters' inputs read 0.49
to 0.52 ns. The east root net's route holds 1,160 um of met5, but also 351
um of met1, 251 um of met3 and 144 um of met2: the router took the spine
down through the via stack to a column's pin and up again at most columns,
so the farthest column hangs behind a chain of via stacks and met1 jogs
(a one-off odb script over the wire, scratch). The closure and final ECO
stages never split trunk nets (trial f10 lost 0.9 ns a level doing so).
A branch level of ``clkbuf_16`` on the spine, each driving at most twelve
columns, was tried at the tree stage on r16's placement (scratch, 2
threads): 9 branch drivers, latest group 3.255 ns against 3.185 ns
without, 1,532 delay buffers against 1,093. It was not routed, so whether
it meets the limit after the detailed route is not known, and it is not
in the flow.

Clean-up and sign-off
---------------------

The clean-up of de25a73 (8 threads, from 20:39 UTC) took the 24 nets with
signal shapes on met5 off it and, working on the whole design's
violations too, ended at 0 route violations in 12 passes (2,776, 414,
338, 191, 176, 140, 126, 124, 123, 123, 56, 0)::

  met5_cleanup: 24 nets rerouted, 0 left on met5

``make signoff`` (8 threads, 8 sign-off jobs) then ran the finish stage and
the sign-off, 21:00 to 23:10 UTC (``runs/r16_signoff_excerpt.txt``)::

  SIGNOFF FAIL bootstrap_detector (not signed off): 25 passed; failed: antenna, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.029 ns at ss and hold +0.077 ns at ff pass in both modes; DRC 0
markers, LVS clean, routing, gate-level runs, crossings, IR drop (0.743%)
and power (167.3 mW at tt, an estimate) pass. What fails: antenna 25
nets, 9 clock pins over 150 ps at tt and 4 signal pins over 0.75 ns at ss,
which the final ECO stage repairs; 6 SRAM data outputs over 27.56 fF,
for which that stage had no step until 440f110 (see r16f below); and the
trunk's 92 column inputs and 2 root outputs over 0.75 ns at ss (17 pins at
tt). The project's checks on the final database:

* ``scripts/sram_pin_slew.tcl``: 0 of 586 SRAM inputs over 0.2 ns, worst
  0.152 ns (``runs/r16_sram_pin_slew.txt``).
* ``scripts/check_rules.py``: 0 signal shapes on met5; clock trunks 7,687
  segments off met4 and met5 on 2,229 trunk nets (``runs/r16_compliance.txt``).
* ``scripts/clock_report.tcl``: core clock 3.249 to 3.672 ns, skew 0.423
  ns (``runs/r16_clock_report.txt``).
* ``scripts/scan_shift_sim.py`` and ``scripts/reset_xsim.sh`` pass.

``make views VIEW_RUN=r16 VIEW_COMMIT=de25a73`` wrote the hand-off views from
the final database and the sign-off parasitics (23:10 to 23:14 UTC), and
``make views-check`` passed: 164 of 164 reserved tracks open, 0 of
4,662,169 shapes outside the abstract's obstructions and pins, 0 pin
faults, and 0 of 237 timing-model figures off by more than 10 ps at each
corner.

Run r16f: the final ECO stage again
-----------------------------------

r16f is a copy of the r16 clone that ran the final ECO stage of de25a73
again from the same timing ECO database (6 threads, ``ECO_ROUNDS=1``,
20:40 to 22:32 UTC), then the clean-up (35 nets with signal shapes on met5
to 0, route violations 4,302 to 0 in 22 passes, to 23:20 UTC) and ``make
signoff`` (finish and sign-off, 13 threads and 13 jobs, 00:05 to 01:35
UTC on 28 December; the first start at 23:21 UTC was cut by the session
stop). The stage put a buffer beside 47 gates of the antenna nets, split
29 clock nets with register clock pins over 130 ps at tt, added 2 slew
repeaters and 5 delay buffers, and repaired to setup +0.058 ns and hold
+0.082 ns on its estimate; 124 new, resized or moved cells. On its own
estimate 94 slew and 6 capacitance misses were left after its fixes: its
trunk step (loads moved to a sibling inverter) found no column buffer
nearer another root, and it had no step for capacitance.

Sign-off (``runs/r16f_signoff_excerpt.txt``)::

  SIGNOFF FAIL bootstrap_detector (not signed off): 26 passed; failed: antenna, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Against r16: clocks now pass (no register clock pin over 150 ps at tt);
antenna falls from 25 nets to 5 (``u_reference/_05618_`` at 557.94 against
400, ``u_reference/_05989_`` at 562.09, ``u_reference/_06243_`` at 403.14
and 2 more, all on met3); slew is 94 pins at ss (the 92 trunk column
inputs, up to 1.176 ns, and the 2 root outputs) and 17 at tt; the same 6
SRAM data outputs are over 27.56 fF at every corner. Setup +0.063 ns at
ss, hold +0.068 ns at ff; DRC, LVS, routing, gate-level runs, crossings,
IR drop and power pass. The project's checks on the final database:

* ``scripts/clock_report.tcl``: core clock 3.254 to 3.961 ns, skew 0.708
  ns (``runs/r16f_clock_report.txt``): the latest sink now hangs below
  one of the stage's clock splits (a ``clkbuf_16`` level of 0.374 ns
  under a gate clone), so insertion and skew both miss.
* ``scripts/check_rules.py``: clock trunks 7,923 segments off met4 and
  met5 on 2,264 trunk nets; 3 signal shapes on met5 on
  ``clknet_leaf_18_fabric_clk`` (``runs/r16f_compliance.txt``). That net
  drives only three of the stage's split buffers, below a net that also
  drives registers, so the rule counts it as a signal, while the clean-up
  took every CLOCK net for a trunk. Commit 252a93a has the keep-out and
  the clean-up find the trunks from the clock ports as the rule does; on
  r16f's final database its ``met5_signal_shapes`` finds this net's 3
  shapes and 2,264 trunk nets.
* ``scripts/sram_pin_slew.tcl``: 0 of 586 over 0.2 ns, worst 0.152 ns.
* ``scripts/scan_shift_sim.py`` and ``scripts/reset_xsim.sh`` pass.

Run r16g: trunk branches and SRAM output buffers
------------------------------------------------

r16g is a new clone of 440f110 with r16's databases up to the timing ECO
stage's, copied from r16f and touched in stage order. It ran the final
ECO stage of 440f110 (8 threads, ``ECO_ROUNDS=1``, 00:23 to 01:47 UTC)
from the same timing ECO database as r16f; a first start of 10406b1 was
stopped before its route to add the capacitance step. Against r16f the
stage now has two more steps:

* Trunk branches (10406b1): 9 ``clkbuf_16`` branch buffers on the spine,
  4 under the west root inverter (10, 11, 11 and 11 column buffers) and 5
  under the east one (9 and four of 10).
* Capacitance (440f110): a ``buf_8`` beside each of the 6 SRAM data
  outputs over 27.56 fF on the stage's estimate (``u_w1`` ``dout1[12]``,
  ``u_p1`` ``dout0[3]``, ``u_w0`` ``dout1[0]``, ``dout1[2]``,
  ``dout1[23]`` and ``u_w1`` ``dout1[0]``), each net with one or two
  register loads.

The stage's other steps did as in r16f: 47 antenna buffers, 29 clock
splits and 2 slew repeaters. With the branches the sinks read 2.804 to
3.461 ns on the stage's estimate; the delay chains were balanced again
(176 delay buffers removed, 155 added, predicted 3.002 to 3.401 ns, skew
0.399 ns) and the repair ended at setup +0.095 ns and hold +0.082 ns on
the estimate, with 0 slew and 0 capacitance misses; 291 new, resized or
moved cells. The route reached 0 violations in 17 passes; the antenna
round's route ended its 25 passes at 3 violations, with 3 nets over the
antenna rule.

The routed trunk (a one-off odb script over the first route's wires):
the west root net holds 933 um of met3 and 522 um of met5, the east root
net 1,427 um of met5 and under 60 um below met4, and the branch nets 107
to 397 um of met5 each with 20 to 154 um of met1, against r16's 351 um of
met1 on the east root net alone.

The clean-up (with 252a93a's trunk finding: 2,247 trunk nets, 34 signal
nets with 201 shapes on met5) ended its 25 passes at 36 route violations
(4,405 at the first pass, 36 from the 21st on): shorts and spacings on met1
and met2 among a dozen reference generator nets at x 395 to 423 um, y 800
to 820 um, at the pins of cells such as an ``o21ai_0``, with placement
legal there (``check_placement``) and no new cell of the stage but three
diodes and one clock split buffer within 30 um. Commit 84a9ce7 lets the
clean-up route again the nets of the last route's violations; such a pass
on the 17 nets of the 36 stood at 177 violations from its sixth pass and
was stopped. A second try of the clean-up loop of 84a9ce7 from the
stage's own database, at 4 threads (03:31 to 06:19 UTC), ended its first
pass at 38 violations, its second (the nets of those 38) at 4 with one
net back on met5, and its third (those nets) at **0 route violations and
0 signal shapes on met5**. That database was not signed off; the
sign-off below is of the first clean-up's. A trial of the clean-up's
spreading (7592759, ``CLEAN_SPREAD_UM=3``: 18 of 29 cells within 3 um of
the 36 markers moved, 74 nets routed again, 8 threads) on the first
clean-up's database ended its 25 passes at 12 violations at the same spot
and 4 nets on met5, so the spreading stays off.

``make signoff`` ran on the first clean-up's database (36 route
violations) in a copy of the clone at 84a9ce7 (10 threads, 11 jobs, 03:29
to 05:07 UTC; ``runs/r16g_signoff_excerpt.txt``)::

  SIGNOFF FAIL bootstrap_detector (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical; open: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

* Electrical: no slew and no capacitance miss at any corner. The sign-off
  fails the group only because the pending rows for the trunk slew and the
  SRAM output capacitance no longer match a miss ("remove the row"); they
  are removed in the commit of this record. The branches took the 92
  column inputs and both root outputs under 0.75 ns at ss, and the
  buffers beside the pins took the 6 SRAM outputs under 27.56 fF.
* Clocks: no clock pin over 150 ps at tt and port skew within its limits
  (core 0.160 ns about a mean of 3.254 ns, fabric 0.216 ns about 1.984
  ns at ss); it fails only on its stale pending row in the same way.
* Antenna: 4 nets (open in its pending row), e.g. ``u_reference/_05985_``
  on met2 at 496.30 against 400.
* Routing, DRC and LVS: the clean-up's 36 violations, read as 27 rule
  violations and 10 shorts, 8 spacing markers (m1.2, m2.2) and 5 LVS
  shorts, all at the reference generator spot above.
* Slack: setup -0.012 ns at ss in ``func`` on 1 of 22,393 endpoints
  (``u_transform/u_butterfly/factor_im[1]`` to ``im_cosine_high[24]``);
  hold +0.036 ns at ff. Shift mode passes.
* IR drop 0.699% on VPWR and 0.695% on VGND, power 168.3 mW at tt
  (estimate); gate-level runs (24 of 24), crossings, rtl check pass.

The project's checks on the final database:

* ``scripts/clock_report.tcl``: core clock 3.225 to 3.919 ns, skew 0.695
  ns (``runs/r16g_clock_report.txt``): the latest sink is again
  ``u_reference/pn_table[244]`` below the stage's clock split under a gate
  clone, as in r16f.
* ``scripts/check_rules.py``: 0 signal shapes on met5; clock trunks 7,893
  segments off met4 and met5 on 2,247 trunk nets; padding and reserved
  tracks pass (``runs/r16g_compliance.txt``).
* ``scripts/sram_pin_slew.tcl``: 0 of 586 over 0.2 ns, worst 0.152 ns
  (``runs/r16g_sram_pin_slew.txt``).

The antenna pass of 96271de then ran on that clean database by hand, in a
copy of the clone (r16h, at 7592759, 12 threads, from 06:27 UTC, with the
commands of the recipe): on the kit's extraction it began at 3 nets over
the antenna rule and setup -0.013 ns, put a ``buf_8`` beside 10 gates of
those nets and repaired to setup +0.104 ns and hold +0.080 ns on its
estimate (14 new, resized or moved cells); its route reached 0 violations
in 7 passes, its antenna round's in 8, and 1 net stayed over the rule by
``check_antennas``. Its clean-up took the 2 nets with 14 shapes on met5
off it in one pass, ending at **0 route violations and 0 signal shapes on
met5** (07:11 UTC); ``check_antennas`` on that database still finds 1 net.
Nothing of r16h has been signed off.

What is left: the sign-off of r16h's database, and the clock split below
a gate clone that sets the latest sink.
