Run r11: a full run from a clean checkout with the closure and timing steps
===========================================================================

Run r11 is ``make signoff FLOW_THREADS=13 SIGNOFF_JOBS=13`` in a fresh
clone of commit 231a2e5 with an empty ``build`` folder, on 25 December
from 13:57 to 19:50 UTC (5 hours 53 minutes), followed by ``make views
FLOW_THREADS=8 VIEW_RUN=r11`` and ``make views-check``. It is the first
full run of the closure stage (830bb72, 79a7284, d3a7f58), the timing
repair step (662cd06, 966f4fe) and the slew leftovers split by location
(b7ca9aa, 231a2e5), and the first with the repair stage's antenna rounds
moved to the closure stage (90485bf). Timing figures rest on the SRAMs'
typical-only Liberty with a 10% derate, so they are estimates.

The flow
--------

* Synthesis to the detailed route: 13:57 to about 14:57, the same
  figures as run r09 (same inputs): tree balanced to 3.949 ns with 2,505
  delay buffers; global route 1,740 overflows (met1 644, met2 170, met3
  608, met4 75, met5 243).
* Repair stage (to 15:57): 1,914 slew and 6 capacitance misses before it
  on the platform's extraction, 1,186 new cells, full reroute, no antenna
  rounds.
* Closure stage (16:00 to 17:56), on the kit's extraction of that route:
  477 slew misses before it; 334 drivers set to their strongest cell and
  160 buffers on the signal nets over the aim; 24 clock nets over the
  aims, 49 split buffers, the 8 trunk nets left alone; 8 slew misses on
  the stage's estimate; 399 new cells; reroute of every net to 0
  violations; four antenna rounds, 325, 66, 17 and 8 nets before them
  and 2 after.
* Timing repair step (to about 18:15), on the kit's extraction of the
  closure route: setup +0.104 ns, hold +0.020 ns, 43 slew misses before
  it; ``repair_design`` (42 found, 2 buffers), then the split pass: 37
  drivers set to their strongest cell, 49 signal and 1 clock split
  buffers; 70 new, resized or moved cells; one DRT-1231 at
  ``u_sync/sum_re[5]`` RESET_B, handled by dropping that net's wires and
  routing again; two antenna rounds, 8 to 3 to 3 nets.
* Finishing stage and GDS, then ``make signoff-only``: 18:20 to 19:50.

Sign-off
--------

``SIGNOFF FAIL``, 25 checks passing (``runs/r11_signoff_excerpt.txt``):
failed ``antenna`` and ``clocks``, open ``electrical``. ``clocks``
failed partly because its port-skew pending row had nothing left to
hold: port skew passes, and the row is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - f11 (newest sign-off before it)
   * - setup, worst, ``func``, ss
     - +0.102 ns (``u_transform/rotation_inverse_q`` to
       ``u_rotation_rom_q/cosine[8]``); shift +19.077 ns
     - +0.002 ns
   * - hold, worst
     - +0.033 ns at ff (``u_reference/pn_table[1025]`` to
       ``pn_table[1029]`` SCD), +0.087 ns at tt, +0.287 ns at ss
     - +0.030 ns at ff
   * - antenna
     - 3 nets: ``u_w2/net9620`` on met4 at the W2 SRAM's ``csb0`` (ratio
       16,955 against 13,937), a tap-leaf clock net on met1 at
       ``u_capture/u_c0/p0_addr_q[0]`` CLK (602 against 400), the timing
       step's split clock net ``timing_clock_net_014949`` on met5 at the
       W0 SRAM's ``clk0`` (28,379 against 13,436)
     - 0 nets
   * - slew, ss / tt / ff
     - 26 / 0 / 0 pins, worst ``u_w3/u_macro/din0[30]`` 0.900 ns and the
       step's ``timing_slew_buffer_214912/A`` 0.887 ns
     - 359 / 0 / 0
   * - capacitance
     - 0 pins at every corner
     - 0
   * - clock-pin slew at tt
     - 326.3 ps against 150, 147 of 11,336 pins
       (``u_capture/u_c0/p1_rdata[14]``)
     - 327.6 ps, 116 pins
   * - core clock port skew
     - pass (the closure stage no longer splits trunk nets)
     - 0.536 ns against 0.5
   * - DRC, LVS, routing, gate-level simulation, equivalence, rtl,
       crossings, IR drop, power, bench, mutants, coverage
     - pass; power 175.7 mW at tt on the workload
     - pass; 176.0 mW

The project's own checks (``build/reports`` of the run):

* ``scripts/clock_report.tcl`` (``runs/r11_clock_report.txt``): core
  clock insertion 3.718 to 4.685 ns against 3.5, skew 0.967 ns against
  0.6 (f10 5.419 and 1.425, r09 4.601 and 1.074); latest the W0 SRAM's
  clk0, earliest ``u_transform/u_butterfly/re_cosine_high[18]``. FAIL.
* ``scripts/check_rules.py`` (``runs/r11_compliance.txt``): clock trunks
  8,671 wire segments off met4 and met5 on 3,525 trunk nets (FAIL);
  padding 0 occupied gaps beside 16,363 cells and reserved met4 tracks 0
  shapes (778 exempt at macro pin edges) pass.
* ``scripts/check_size.tcl`` (starting utilization 45.12%), the scan
  shift simulation (9 chains) and the four-state reset run on the final
  netlist: pass.
* ``make views`` and ``make views-check``: see the end of this record.

What it settles
---------------

* Setup and hold pass at every corner in both modes from a clean
  checkout, with more setup margin than f11 (+0.102 against +0.002 ns).
* Port skew is closed by not splitting the trunk's own nets (d3a7f58),
  and the clock report's skew fell from f10's 1.425 ns to 0.967 ns;
  insertion and skew still miss.
* Slew at ss fell to 26 pins (r09 634, f10 359), the first full run with
  the split pass; 0 at tt and ff.
* Antenna regressed from f10's 0 to 3 nets: the timing step's route and
  its two rounds, after the closure stage's four, leave three nets that
  the rounds' diodes no longer fix.

Views
-----

``make views FLOW_THREADS=8 VIEW_RUN=r11`` and ``make views-check``
(19:51 to 20:01): the abstract check passes (164 of 164 reserved tracks
open, 0 of 4,793,336 shapes uncovered, 0 pin faults in 176 pins) and each
corner's Liberty model is within 10 ps of the block's own timing (0 of
237 figures off at ss, tt and ff). The views' manifest names
``231a2e5-dirty``: the only change in the clone was ``runs/signoff.csv``,
which ``--record`` writes.

After r11, ``signoff run signoff/bootstrap_detector.toml -j 4`` on r11's
build with the pending file of commit 95f940b (antenna row added,
port-skew row removed), from a worktree of dc5e1d0 beside the checkout,
on 25 December from 20:50 to about 23:35 UTC: SIGNOFF OPEN, 26 checks
passing; open ``antenna``, ``clocks`` and ``electrical``, each only under
its pending rows. The ``lock`` check was not applicable there, since the
worktree had no locked limits beside it; the checkout's own runs compare
them.
