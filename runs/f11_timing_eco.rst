Timing repair on the closure stage's route (f11, f12)
=====================================================

Trials f11 and f12 ran ``flow/timing_eco.tcl`` (``make timing-eco``) on
trial f10's routed closure result (``5_4_closure.odb``, record
``runs/f10_closure_stage.rst``), each in a folder of its own with f10's
stage outputs hard-linked, on 25 December. Each read the kit's max,
nominal and min extraction of that route (``flow/closure_extract.tcl``).
Figures marked "step log" are the step's own on that extraction, with the
placement estimate for the nets that it makes.

Why
---

f10 met setup and hold in the closure stage's log before its route
(+0.072, +0.050 ns) and missed them at sign-off after it (-0.301 ns at
ss on 8 endpoints, -0.065 ns at ff on 18), all in
``u_transform/u_rotator_q``. On the extraction of the route itself the
step's log read -0.306 ns and -0.069 ns and 359 slew misses at ss, the
same count as sign-off's: the kit's rules and the platform's via
resistances give this step sign-off's view.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Step log before the route
     - Route
   * - f11 (12 threads, commit 2cc42eb's flow with this step)
     - setup by sizing and pin swaps only (15 cells up, 3 swaps), hold
       with buffers (6) at 0.03 ns margin
     - setup +0.096 ns, hold +0.030 ns, 359 slew misses
     - 43 changed cells, 0 violations in about 3 minutes, no DRT-1231,
       0 antenna nets; 10 minutes for the step
   * - f12 (3 threads, beside f11's sign-off)
     - as f11, with ``repair_design`` at 20% margins and the test
       controls free first (35 sized, 35 buffers in 83 nets)
     - setup +0.075 ns, hold +0.030 ns (30 hold buffers), 32 slew misses
     - 112 changed cells; F12_ROUTE

Sign-off of f11
---------------

F11_SIGNOFF
