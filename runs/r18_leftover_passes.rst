Run r18: the final ECO stage checks and repairs after its last route
==================================================================

Run r18 is the flow of the commit that adds the final ECO stage's
leftover passes (71c0cfa, with 3b9d292's labels and report digits), in a
fresh clone with an empty build folder, 13 threads, started 30 December
at 00:40 UTC: ``make build/flow/5_5_timing.odb`` first, in a clone of
bbdd5cb, whose stages up to the timing ECO stage read the same files as
those of 3b9d292 (the commits between change only the final ECO stage,
its check and the README), then ``make build/flow/6_final.gds`` in the
same clone at 3b9d292 once the timing ECO stage is done.

It answers the slew miss of run r17: ``timing_slew_buffer_1916687/A`` at
0.818 ns at ss in ``func`` and ``shift`` (at most 0.75), the west load of
``net16124``, which the final ECO stage's reroute round an SRAM
(``flow/met5_keepout.tcl``) took about 1.6 mm round ``u_capture/u_c1``
after the stage's slew fixes had run on the earlier route.

What changed
------------

The final ECO stage's antenna pass became leftover passes
(``flow/final_eco.tcl`` with ``ECO_PASS``, ``flow/flow.mk``). Each pass
extracts the stage's database at the kit's max, nominal and min rules
after the last route and clean-up, and checks it at every corner with
``flow/final_check.tcl``: pins over their slew limit and over the 0.7 ns
aim with the test controls free, pins over a capacitance limit, SRAM
outputs above 80% of 27.56 fF, worst setup in ``func`` and worst hold.
It repairs what it lists (repeaters, buffers beside drivers, the SRAM
output buffers, the antenna fixes, hold and setup repair), routes, and
the clean-up follows; the next pass checks again. A pass with nothing to
repair ends the stage; the fourth pass, or one that finds only violations
that it cannot repair, stops the stage with an error, and the database is
moved to ``5_6_final_eco_failed.odb``.

The check, seen to fail
-----------------------

``make final-check CHECK_INPUT=5_2_route.odb`` on r18's first detailed
route (before any repair stage), in a scratch build folder::

  final_check: 5_2_route_final: 3283 slew pins over their limit, 5206 over the 0.70 ns aim, 11 capacitance pins
  over their limit, 52 SRAM outputs over 22.05 fF (aim); setup -0.282 ns, hold -0.023 ns; 3296 violations
  Error: final_check_run.tcl, 30 final_check: FAIL: 3296 violations on 5_2_route.odb

An earlier call, made before that database was written, stopped on the
missing file in its extraction step.

A leftover pass run by hand on the same database and extraction
(``ECO_PASS=1``, 2 threads, stopped once its detailed route had begun):
765 slew repeaters and 394 buffers beside driver pins; on its own
placement estimate, slew violations 3,265 to 158 and capacitance 4 to 0,
setup -0.282 to +0.010 ns and hold -0.023 to +0.082 ns. Its buffers beside
drivers over the slew aim were labelled ``capacitance`` in its actions;
3b9d292 labels them ``slew at the driver``.

Not run: the check on r17's final database, which is no longer on this
machine.

Stages of r18
-------------

========================  ===========  ====================================
Stage                     Ended (UTC)  Notes
========================  ===========  ====================================
synthesis to detailed     01:12        clock tree stage
placement and clock tree
global route              01:28        2,241 overflows, as r16 and r17
detailed route            03:31        0 violations
repair stage (5_3)        04:26        its result's kit extraction read
                                       276 slew pins over their limit, 36
                                       capacitance pins, 29 SRAM outputs
                                       over 22.05 fF, setup -0.089 ns and
                                       hold +0.077 ns (``make
                                       final-check CHECK_INPUT=5_3_eco.odb``
                                       in a scratch build folder: FAIL,
                                       313 violations)
closure stage (5_4)       not ended    extraction 04:29, repair 04:37,
                                       global route 04:48; its detailed
                                       route stood at 17,608 violations in
                                       its second pass at 05:16
========================  ===========  ====================================

The run ended in the closure stage's detailed route, when the machine's
processes ended on 30 December, and its build folder was not kept. It
reached neither the timing ECO stage nor the final ECO stage, so it shows
nothing of the leftover passes in the flow. Run r19
(``runs/r19_leftover_passes.rst``) lays out the same flow again.
