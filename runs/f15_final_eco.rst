Final ECO stage on run r11's database (f15, f16)
================================================

Trials f15 and f16 ran the new final ECO stage (``make final-eco``,
``flow/final_eco.tcl``) on run r11's timing-step result
(``5_5_timing.odb``, hard-linked into a folder of each trial's own), then
the finishing stage, the GDS and the full sign-off command, on 25 and 26
December. The stages up to the timing step are r11's (record
``runs/r11_clean_checkout_run.rst``); this commit's changes to
``flow/split_nets.tcl`` (an optional span for clock groups, unset there,
and comments) leave those stages' behaviour as in r11, but no clean
checkout has run them with the new stage yet. Timing figures rest on the
SRAMs' typical-only Liberty with a 10% derate, so they are estimates.

Why
---

r11 left three nets over the antenna rule, 26 pins over the slew limit at
ss and 147 clock pins over the 150 ps clock-pin slew limit at tt. A
reading of r11's final database and its sign-off parasitics (OpenSTA and
odb scripts on the sign-off SPEF, in a scratch folder) gave a cause for
each:

* Antenna. ``u_w2/net9620`` runs 635 um of met4 from a ``buf_16`` to the
  W2 SRAM's ``csb0``, and ``timing_clock_net_014949`` 703 um of met5 from
  the timing step's split ``clkbuf_16`` (placed beside its driver, as the
  split does for a lone load) to the W0 SRAM's ``clk0``. The SRAM inputs
  carry the 0.06 um2 gate area of the run-time LEF, and the rule's
  allowance grows only slowly with diode area beyond the driver's own: 57
  diodes left the first net at 16,955 against 13,937. The third net, a tap
  leaf, runs 129 um of met1 from ``u_capture/u_c0/p0_addr_q[0]``'s clock
  pin to ``p0_we_q``, with no diffusion on met1.
* Clock-pin slew at tt. Leaf nets of 6 to 9 registers spread over 600 to
  1,100 um, and the SRAMs' clock nets (one ``clkbuf_16`` 900 um from the
  pin). The timing step's pass for clock pins over 130 ps at tt listed
  none: ``set_max_transition -clock_path`` is not judged by
  ``report_check_types``, whose report came out empty (r11's
  ``5_5_timing_eco_slew_typical.txt`` has 0 lines; the closure stage's
  listed only pins over the design's 0.75 ns).
* Slew at ss. 16 pins at the timing step's own slew buffers, whose input
  wires from ``clkbuf_16`` repair buffers run 1,200 to 1,300 um (half
  perimeter); two SRAM data inputs 460 to 510 um from a ``buf_8``; and 8
  pins of the clock trunk's east root net (``clkinv_16`` driving seven
  column inverters over 1,600 um of met5) at 0.76 to 0.77 ns.

The stage
---------

On the kit's max, nominal and min extraction of the timing step's route
(``flow/closure_extract.tcl``): a buffer beside each antenna gate
(``buf_8``, or ``clkbuf_8`` on a clock net), or on a clock net with one
load the driver moved beside the gate; register and SRAM clock pins over
130 ps at tt (listed under a design-wide limit and filtered to register
clock pins) fixed by a split by location into groups of at most 200 um
half perimeter with ``clkbuf_16`` cells, or, for a lone load, by moving
its driver or adding a ``clkbuf_8`` beside it; a ``buf_8`` halfway to the
signal loads over 0.7 ns at ss; setup repair by sizing and hold repair by
buffers as in the timing step; legalization of the changed cells with
every other cell locked; the route of the changed nets; up to two antenna
rounds.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage
     - Result
   * - f15 (commit 586aa80, 8 threads)
     - 21:18 to 21:36; 3 antenna fixes (two ``buf_8``/``clkbuf_8``, the W0
       split buffer moved), 49 clock nets (40 split with 119 ``clkbuf_16``,
       9 SRAM clock drivers moved), 13 repeaters, 24 hold buffers, 168 changed cells; route
       to 0 violations; 13 antenna nets, one round (24 diodes), 0
     - sign-off (``-j 8``, 21:39 to 23:15): antenna 0 nets; clock-pin slew
       at tt 128.8 ps, 0 of 11,336 pins (passes); setup +0.111 ns; but
       hold -1.071 ns at ss, -0.612 at tt, -0.413 at ff on 62 to 78
       endpoints at the W1 SRAM's port 1, 28 slew misses at ss (worst
       1.834 ns) and one capacitance miss (223.3 fF against 181.3), all on
       ``clock_delay_1606``: the moved clk1 buffer of W1 had been driven by
       that ``clkbuf_2`` delay buffer, which then drove 919 um of wire in
       1.48 ns. The clock report read 5.890 ns (W1's clk1) and 2.167 ns.
       ``size``, ``equiv`` and the synthesis item of ``gatesim`` stopped:
       the trial folder lacked ``1_synth.v``
   * - dry run (f15's stage to its fixes, 3 threads)
     - a clone of ``trunk_root_east`` beside it, driving two of its seven
       column inverters
     - slew at ss 0 on the stage's estimate, but hold at ff -0.485 ns
       before repair (f15: -0.069) and setup +0.038 ns (f15: +0.105): with
       less load the east columns arrive earlier than the west ones, to
       which the tree was balanced. Not kept; the stage leaves trunk nets
       alone
   * - f16 (b5d8eca with the move rule below, which is committed with this record; 6 threads)
     - 22:42 to 23:05; a driver moves only if its input net's driver is a
       cell of strength 8 or more, so the nine SRAM clock nets got a
       ``clkbuf_8`` beside the pin and only the W0 split buffer moved; 49
       clock nets (40 split with 119 ``clkbuf_16``, 9 ``clkbuf_8``), 13
       repeaters, 56
       hold buffers, 200 changed cells; route to 0 violations; 18 antenna
       nets, one round (44 diodes), 0. The kernel's OOM killer ended the
       process in its last antenna check, after the database was written
       (two sign-off runs beside it held about 21 GB); finish and GDS ran
       from that database
     - see below

Sign-off of f16
---------------

``signoff run signoff/bootstrap_detector.toml -D build=FOLDER -j 8`` from
the checkout (23:25 to 00:57), and ``--only size,equiv,gatesim -j 3``
after ``1_synth.v`` (r11's) was linked into the folder (from 23:41; see
below). Excerpt: ``runs/f16_signoff_excerpt.txt``.

SIGNOFF FAIL, 22 checks passing. ``size``, ``equiv`` and the synthesis
item of ``gatesim`` stopped in the main run for the missing ``1_synth.v``
(a fault of the trial folder); in the second run ``size`` and ``equiv``
pass, and its ``gatesim`` had not ended when this record was written.
``record`` failed only on ``synth_cells``, which the main run could not
measure. ``antenna`` and ``clocks`` failed only because their pending
rows had nothing left to hold; this commit removes both rows.

.. list-table::
   :header-rows: 1

   * - Check
     - f16
     - r11
   * - antenna
     - 0 nets
     - 3 nets
   * - clock-pin slew at tt
     - 128.8 ps, 0 of 11,336 pins (worst
       ``u_capture/u_c3/p1_addr_q[6]``)
     - 326.3 ps, 147 pins
   * - slew, ss / tt / ff
     - 9 / 0 / 0 pins: the trunk's east root net (8, up to 0.773 ns) and
       ``u_w3/u_macro/din0[30]`` at 0.923 ns, whose halfway repeater
       drives 0.221 pF of routed wire to the SRAM pin
     - 26 / 0 / 0 (0.900 ns)
   * - capacitance
     - 0 pins at every corner
     - 0
   * - setup, worst, ss
     - +0.112 ns (``u_transform/rotation_inverse_q`` to
       ``u_rotation_rom_q/cosine[8]``)
     - +0.102 ns
   * - hold, worst
     - -0.027 ns at ff on 3 endpoints (``u_p0/p0_wdata_q[25]`` to
       ``p0_wdata_q[26]`` SCD, a scan shift path), +0.018 ns at tt,
       +0.211 ns at ss
     - +0.033 ns at ff
   * - core clock port skew
     - 0.291 ns at ss against 0.5, pass
     - 0.279 ns, pass
   * - DRC, LVS, routing, grid, IR drop, power, crossings, rtl, the final
       netlist's gate-level simulation (12 tests), bench, mutants,
       coverage
     - pass; IR drop 0.763%, power 177.5 mW at tt on the workload
     - pass; 0.754%, 175.7 mW

The project's own checks on f16:

* ``scripts/clock_report.tcl`` on the sign-off ss parasitics
  (``runs/f16_clock_report.txt``): insertion 3.723 to 4.940 ns against
  3.5, skew 1.217 ns against 0.6 (r11 4.685 and 0.967), FAIL. The latest
  sink, ``u_capture/u_c3/p1_addr_q[2]``, now passes three ``clkbuf_16``
  split levels below its leaf buffer (the closure stage's, then this
  stage's), which added about 0.25 ns at ss; the earliest sink is r11's.
* ``scripts/check_rules.py`` (``runs/f16_compliance.txt``): clock trunks
  9,101 wire segments off met4 and met5 on 3,574 trunk nets (r11 8,671 on
  3,525: the rule finds the trunk by structure, and the split nets that
  drive only buffers count), FAIL; padding and reserved tracks pass.

What it settles
---------------

* The antenna leftovers have a cause-level fix: a long wire that ends at
  an SRAM input of 0.06 um2 gate area, or a lower-metal run onto a
  register's clock pin, ends at a buffer's larger gate instead. Both
  trials end with 0 nets.
* Clock-pin slew at tt passes for the first time (128.8 ps on 11,336
  pins), once the pins over 130 ps are found under a design-wide limit
  and their nets are split into groups of at most 200 um. The price is a
  clock level on 40 leaf nets: the clock report's insertion rose from
  4.685 to 4.940 ns and its skew from 0.967 to 1.217 ns, and hold at ff
  missed by 0.027 ns on three scan shift endpoints whose clock the splits
  moved. The stage repairs hold at a 0.03 ns margin on the placement
  estimate of its new nets; a larger margin, or a hold pass on the
  extraction of its own route, is the next step, not yet run.
* Moving a clock driver beside its lone load keeps the clock's arrival
  only where the driver's input comes from a strong cell: f15's move
  behind a ``clkbuf_2`` delay buffer cost 1.2 ns at the W1 SRAM's clk1 and
  broke hold by 1.07 ns.
* Slew at ss is down to 9 pins. The trunk's 8 need a change of the tree
  (the root's load or a balanced pair of roots on both halves), not an
  ECO; the SRAM data pin needs its repeater beside the pin rather than
  halfway, since the routed wire into the SRAM's pin row is far longer
  than the half perimeter.
* Not run: a clean-checkout ``make signoff`` with the final ECO stage, and
  the views of f16 (the views of r11 stand).

Trial f17
---------

Commit 5b3dfd8 raises the stage's hold margin from 0.03 to 0.08 ns, for
f16's three endpoints. Trial f17 runs the stage of that commit on the same
r11 database at 10 threads from 01:15 UTC on 26 December, then finish,
GDS and ``signoff run --only slack,electrical,clocks,antenna -j 10``
(01:35 to 02:00). The stage inserted 131 hold buffers (f16 56) and
changed 275 cells; its route ended at 0 violations, and one antenna round
brought its new nets to 0.

* ``slack``: pass in both modes at every corner; setup +0.112 ns at ss,
  hold +0.033 ns at ff (``u_p0/p0_wdata_q[31]`` to
  ``u_search/g_lane[1].u_lane/weight_q[6]`` SCD), +0.104 ns at tt,
  +0.266 ns at ss.
* ``antenna``: pass, 0 nets.
* ``clocks``: pass (no pending row left), clock-pin slew 128.8 ps at tt,
  port skew 0.287 ns.
* ``electrical``: open, 9 slew pins at ss under the pending row (the
  trunk's 8, ``u_w3/u_macro/din0[30]`` at 0.931 ns); capacitance 0.

Not run on f17: DRC, LVS, gate-level simulation and the other checks of
the full command, the clock report and the rules script.


Trial f18
---------

f17 left two causes of slew at ss, both found on its final database and
sign-off parasitics (OpenSTA and odb scripts in a scratch folder):

* ``u_w3/u_macro/din0[30]`` sits on the W3 SRAM's north edge and its
  driver south of the SRAM. The halfway point of the straight line fell
  on the SRAM, so the legalizer put the repeater back beside the driver,
  and the repeater drove 0.222 pF round the SRAM to the pin (0.544 ns at
  its output, 0.931 ns at the pin). The pin's 11 antenna diodes stayed
  on the driver's net, so that net ran round the SRAM as well.
* The east root's net carried 0.750 pF (7 column inverters, 1,640 um of
  wire) against the west root's 0.586 pF (6), and its pins read 0.76 to
  0.77 ns. The tree stage had hung the column pair at the die centre on
  the east root to even the pin counts, although it sits 10 um from the
  west root and 30 um from the east one.

The stage now (this commit, ``flow/final_eco.tcl``) places a repeater
whose straight halfway point falls on a macro halfway along the shorter
way round that macro (``repeater_place``), moves the antenna diodes
within 25 um of the repeated loads to the repeater's output, and moves
each load of a trunk net over the aim that sits nearer another trunk
cell driven from the same net to that cell's output net (the two nets'
wires are dropped and routed again). Trial f18 ran it on r11's
timing-step result at 4 threads from 02:31 UTC on 26 December, then
finish, GDS and ``signoff run --only slack,electrical,clocks,antenna
-j 4`` (03:10 to 03:35).

* The stage moved ``trunk_column_2_north`` and ``trunk_column_2_south``
  to the west root, placed 13 repeaters round macros (the two SRAM data
  pins with 11 diodes each), inserted 138 hold buffers and changed 283
  cells. Its route ended at 0 violations; one antenna round took 17 pins
  to 0.
* ``electrical``: nothing over the slew limit at any corner; the command
  failed the check only because the pending slew row had nothing left
  under it. The row is removed in this commit.
* ``slack``: pass in both modes at every corner; the command's figures
  are setup +0.069 ns and hold +0.034 ns (f17: +0.112 and +0.033; the
  trunk move shifts the arrivals of the two column pairs).
* ``antenna``: pass. ``clocks``: pass.
* ``signoff run --only drc,lvs -j 3`` on f18's GDS afterwards: both
  pass. The other checks of the full command, the clock report and the
  rules script were not run on f18.
