Run r19: the final ECO stage's leftover passes, from a clean checkout
====================================================================

Run r19 is ``make FLOW_THREADS=14 build/flow/6_final.gds`` in a fresh
clone of commit 3b9d292 with an empty build folder, started 1 January at
06:33 UTC. It lays out the flow whose final ECO stage ends with leftover
passes (``flow/final_eco.tcl`` with ``ECO_PASS``, ``flow/final_check.tcl``,
``flow/flow.mk``), the repair of run r17's slew miss:
``timing_slew_buffer_1916687/A`` at 0.818 ns at ss in ``func`` and
``shift`` (at most 0.75), the west load of ``net16124``, which the final
ECO stage's reroute round an SRAM (``flow/met5_keepout.tcl``) took about
1.6 mm round ``u_capture/u_c1`` after the stage's slew fixes had run on
the earlier route. Every stage is of 3b9d292; the commits after it up to
the record's change documents only. Run r18, of the same flow, ended in
its closure stage (``runs/r18_leftover_passes.rst``).

Not run: the check on r17's final database (``make final-check``), which
was to list ``timing_slew_buffer_1916687/A`` over 0.75 ns before the
repair; that database is no longer on this machine, and a rebuild of r17
takes as long as this run.

Stages
------

========================  ===========  ====================================
Stage                     Ended (UTC)  Notes
========================  ===========  ====================================
synthesis to detailed     06:55
placement
clock tree                07:00
global route              07:20        2,241 overflows (met1 914, met2
                                       316, met3 802, met4 49, met5 160),
                                       as r16, r17 and r18
detailed route (5_2)      09:18        0 violations; 160 nets over the
                                       antenna rule on the router's own
                                       check
repair stage (5_3)        10:11        its log before repair: worst
                                       setup -0.160 ns, hold
                                       -0.043 ns, 1,964 slew and 7
                                       capacitance violations; 1,136 new
                                       cells, 5,428 resized or moved;
                                       global and detailed route of every
                                       net again, 0 violations
closure stage (5_4)       running      extraction 10:14; repair 10:21
                                       (its log: setup -0.089 to +0.058
                                       ns, hold +0.077 to +0.074 ns on
                                       its estimate; 1,260 new cells);
                                       global route of every net 10:33,
                                       2,140 overflows; detailed route
                                       at 7,827 violations in the second
                                       pass of its route after the met5
                                       keep-out at 11:26
========================  ===========  ====================================

The closure stage's route writes ``5_4_closure.odb`` after its first
route, before its route after the met5 keep-out and its antenna rounds
(11:06 here), so a stop inside the stage leaves a database that make
takes for the stage's result; the stage has ended only when
``logs/5_4_closure_route.log`` shows its last antenna round. The same
holds for the timing ECO and final ECO stages, which write their
database after each route.

At this record's commit, r19 had reached no stage that shows the
leftover passes, and nothing of it has been signed off.

