Closure stage on run r09's repair result (f10)
==============================================

Trial f10 ran the new closure stage (``flow/closure_extract.tcl`` and
``flow/closure.tcl``, ``make closure``) on run r09's repair-stage result
(``5_3_eco.odb`` of commit a61dbce, clean checkout, 12 threads), in a
folder of its own with r09's stage outputs hard-linked, on 25 December,
at 12 threads. The repair stage of commit 830bb72 has no antenna rounds in
its extraction step; r09's had three, whose first stopped with DRT-1231,
after which the Makefile extracted the repair's route without rounds. So
r09's ``5_3_eco.odb`` is the database that the flow of 830bb72 makes from
the same inputs, and this trial stands for that flow from the closure
stage on. Slack and slew figures marked "closure log" are the stage's
own, on the kit's extraction for the routed nets and the placement
estimate for the nets that it makes, so they are estimates until the
sign-off row below.

Why
---

Run r09 (``runs/r09_clean_checkout_run.rst``) ended with SIGNOFF FAIL:
setup -0.105 ns at ss on one endpoint, hold -0.020 ns at ff on two, 14
nets over the antenna rule and 634 slew misses at ss, 162 at tt. The
repair stage timed the platform's single extraction, which reads slack
better than the kit's max rules (0.21 ns on r02's worst path), and its
last antenna rounds, in a process of their own, stopped with DRT-1231.

A breakdown of r09's 634 slew misses at ss on sign-off's extraction
(by the net of each pin) gave: 295 pins of the tree's delay buffers
(``clock_delay_*``), 192 antenna diodes and 44 clock-gate and tap pins on
ten trunk tap nets, each a ``clkinv_16`` driving 46 to 86 loads spread over
up to 1.4 by 1.0 mm (worst ``trunk_tap_1_north_gap_0_net``, 1.43 ns); 55
pins on the twiddle ROM's ``clkbuf_1`` drivers of ten loads (1.37 ns),
which the repair stage's leftover fix does not size since it leaves clock
cells alone; and about 30 pins on long wires of ``o21ai_4`` and
``clkbuf_16`` drivers. The SRAMs' address pins (176 more at their 0.04 ns
Liberty limit) are not among sign-off's 634.

The stage
---------

1. The repair result is extracted with the kit's max, nominal and min
   rules (``rules.openrcx.sky130A.*.calibre``), three processes side by
   side at 4 threads (about 4 minutes), and each corner reads its own.
2. ``repair_design`` at 25% and 20% margins with the test controls free
   (under the functional case analysis the scan enable's nets are
   constant and ``repair_design`` leaves them alone), then every signal
   net still over 0.55 ns at ss gets its driver's strongest size, or a
   ``buf_8`` halfway to its loads where the driver is the strongest.
3. Every clock net over 0.55 ns at ss, or with a clock pin over 130 ps at
   tt, is split into groups of at most 12 loads by location, each driven
   by a ``clkbuf_16`` at its centre (a single far load: beside the
   driver); its antenna diodes go with the nearest group.
4. Setup at 0.05 ns margin, hold at 0.05 ns with the test controls free.
5. Legalization of the new and changed cells only, the incremental global
   route, a detailed route of the whole block from its guides, and up to
   three antenna rounds in that process.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - t1
     - clock split before ``repair_design``
     - ``insert_buffer`` stopped with EST-0104 (inconsistent parasitics
       state) on the extraction as read; the split now follows
       ``repair_design``, as the repair stage's SRAM buffers do
   * - t2
     - route of the changed nets only, keeping every other wire
     - the route stopped with DRT-1231 at
       ``u_sync/sum_re[5]$_DFFE_PN0P_/RESET_B`` (the pin of r09's stopped
       rounds); with that net's wires dropped it ran on, but its passes
       came from 26,682 violations only to 9,599 after six, nearly all
       shorts on met1 and met2 where the 438 new cells sat under kept
       wires; stopped. Its repair also left the scan enable's leaves at
       0.93 ns (constant nets) and ``fabric_clk`` at 0.89 ns (its buffer
       at the far load); both fixed before t3
   * - t3
     - every wire dropped, route from the guides (as the repair stage)
     - closure log before the route: setup +0.063 ns, hold +0.051 ns, 0
       slew and 0 capacitance misses; route clean (0 violations) in 44
       minutes; the first antenna round (210 nets) then stopped with a
       segmentation fault in ``repair_antennas`` (``dbInst::getBBox``
       from ``setDiodeLoc``): the split had removed 225 diodes with
       ``odb::dbInst_destroy`` after the incremental global route had
       begun
   * - t4
     - diodes kept, each with the nearest group (commit 79a7284)
     - closure log before the route: setup +0.072 ns, hold +0.050 ns, 0
       slew and 0 capacitance misses, 63 clock buffers, 453 new cells;
       route clean in about 45 minutes; three antenna rounds (193, 25
       and 7 nets, 569 diodes) to 0 nets; stage 06:30 to 08:07. Full
       sign-off below

The extraction of t1 to t4 ran at 4 threads each by its environment;
``flow/closure_extract.tcl`` now sets 4 itself.

Sign-off of t4
--------------

``make finish gds`` and ``make signoff-only SIGNOFF_JOBS=12`` in the
trial folder, updated to commit 79a7284, 08:09 to about 09:30. Excerpt:
``runs/f10_signoff_excerpt.txt``; rules: ``runs/f10_compliance.txt``;
figures: ``runs/signoff.csv`` (``--record``); clock report:
``runs/f10_clock_report.txt``.

SIGNOFF FAIL with 24 checks passing; failed: antenna (only because its
pending row now holds nothing; the row is removed) and clocks; open:
slack and electrical.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r09
     - Trial f10
   * - antenna nets
     - 14
     - 0
   * - slew misses at ss, tt, ff
     - 634, 162, 0 (worst 1.426 ns)
     - 359, 0, 0 (worst 1.1 ns, ``u_capture/u_c1/p1_addr_q[5]/D``)
   * - clock-pin slew at tt
     - 452.3 ps, 152 pins
     - 327.6 ps, 116 pins
   * - setup at ss (func)
     - -0.105 ns, 1 endpoint
     - -0.301 ns, 8 endpoints (``u_transform/u_rotator_q``)
   * - hold at ff, tt
     - -0.020 ns (2), +0.014 ns
     - -0.065 ns (18), -0.030 ns (4)
   * - core clock port skew at ss
     - pass
     - 0.536 ns against 0.5, 16 of 247 port registers
   * - clock insertion and skew at ss (``scripts/clock_report.tcl``)
     - 4.601 ns, 1.074 ns
     - 5.419 ns, 1.425 ns
   * - clock-trunk rule
     - 8,830 segments
     - 8,723 segments
   * - DRC, LVS, gate-level simulation, IR drop, power
     - pass, 174.1 mW
     - pass, 176.0 mW

What it shows
-------------

* The antenna rounds in the stage's own routing process completed all
  three, and closed the antenna check.
* Splitting the clock nets took the slew misses at tt to zero and those
  at ss from 634 to 359, and the clock-pin slew at tt from 452 to 328 ps.
  The split also reached the trunk's root and column nets (their slew was
  over the 0.55 ns aim). There a ``clkbuf_16`` drives the next trunk
  level's 850 um or so of met5 and takes up to 0.9 ns
  (``closure_clock_split_5014706``, ``runs/f10_clock_report.txt``), so
  the latest sink moved from 4.601 to 5.419 ns and the skew from 1.074 to
  1.425 ns, and the port-skew check, which passed in r09, now fails.
* Setup and hold were met in the stage's log before its route (+0.072
  and +0.050 ns), on the kit's extraction for the routed nets but the
  placement estimate for every net that the stage made or changed,
  including the 63 new clock nets. The route of the whole block and the
  569 diodes then cost 0.37 ns of setup and 0.115 ns of hold at ff in
  ``u_transform/u_rotator_q``. The stage has no timing repair after its
  route.

Next
----

* A timing repair on the extraction of the closure stage's own routed
  result, with sizing first and the few hold buffers routed as an ECO in
  the same process as the antenna rounds.
* Split only the tap nets, not the trunk's root and column nets, and
  judge port skew before the route.
* The repair stage's route is what this stage extracts, but its two
  antenna rounds (about 55 minutes in r09) are redone here, and could go.
