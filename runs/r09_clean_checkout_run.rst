Run r09: a full run from a clean checkout
=========================================

Run r09 is ``make signoff`` in a fresh clone of commit a61dbce with an
empty ``build`` folder, at 12 threads (``FLOW_THREADS=12
SIGNOFF_JOBS=12``), on 24 and 25 December from 23:14 to 03:33 UTC,
followed by ``make views FLOW_THREADS=8 VIEW_RUN=r09`` and ``make
views-check``. It is the first full run of the request-register change
of 800fcce (the rtl check's 15 registers without a partner) and of the
repair stage of a61dbce (margins of 40% and 30%, SRAM outputs above 90%
of their limit buffered, a third antenna round after the repair, record
e08). While the flow ran, the clone was moved to 5c6d11b by ``git pull``
before the sign-off step: between a61dbce and 5c6d11b only
``README.rst``, ``doc/verification.rst`` and ``signoff/pending`` (the
rtl register row removed) changed, none of them an input of a flow
stage. Timing figures rest on the SRAMs' typical-only Liberty with a 10%
derate, so they are estimates.

The flow
--------

* Synthesis to the detailed route: 23:14 to 00:09 (55 minutes).
  Synthesis gave 123,760 cells.
* Tree: balanced to 3.949 ns with 2,505 delay buffers on the stage's
  estimate (r07: 3.824 ns, 1,967).
* Global route: 1,746 overflows (met1 644, met2 171, met3 608, met4 79,
  met5 244; r07: 1,401).
* Detailed route: 0 violations after 23 iterations; its antenna round
  found 1,374 nets on the global router's check.
* Repair stage (00:09 to 02:08): on the platform's extraction before the
  repair, setup -0.239 ns, hold -0.093 ns (flow's free test controls),
  1,914 slew and 6 capacitance misses. ``repair_design`` at 40% and 30%
  resized 4,452 cells and inserted 995 buffers; the leftover fixes set 5
  drivers to their strongest cell and buffered 4 SRAM outputs, all 4
  under the limit but above 90% of it; setup repair ended at +0.151 ns
  with its 0.3 ns margin unmet on one endpoint, hold repair at +0.100 ns
  (3 buffers). 1,186 new cells, 5,546 resized or moved. The full reroute
  reached 0 violations; its two antenna rounds completed (420, then 85
  nets on the global router's check). The extraction step's first round
  (20 nets) stopped with DRT-1231 (``u_sync/sum_re[5]`` flop's RESET_B
  without an access point), as rounds in a process of their own did in
  run r06 and trial e05, so the repair's route was extracted without
  further rounds. After it, on the platform's extraction: setup
  +0.118 ns, hold -0.118 ns with the test controls free, 490 slew and 0
  capacitance misses.
* Finishing stage and GDS: 02:08 to 02:11. ``make signoff-only``: 02:11
  to 03:33.

Sign-off
--------

``SIGNOFF FAIL``, 24 checks passing (``runs/r09_signoff_excerpt.txt``):
failed ``slack`` and ``electrical``, open ``antenna`` and ``clocks``.
``electrical`` fails on its capacitance items only because their pending
row has nothing left to hold: no pin is over its capacitance limit at
any corner. ``rtl`` passes for the first time.

.. list-table::
   :header-rows: 1

   * - Check
     - r09
     - r08
   * - rtl
     - pass: 11,335 of 11,335 registers proved equal to the RTL on the
       final netlist
     - 80 of 11,366 unmatched
   * - setup, worst, ``func``, ss
     - -0.105 ns, one endpoint (``u_transform/u_butterfly/re_sine_low[9]``
       to ``twiddled_im[33]``), the endpoint that the repair's setup
       pass left short of its 0.3 ns margin; shift +19.009 ns
     - +0.102 ns
   * - hold, worst
     - -0.020 ns at ff on 2 endpoints in both modes
       (``u_reference/zero_delay[0][3]`` to ``zero_delay[0][4]``, a
       shift register in the reference generator, whose capture clock
       arrives 0.36 ns after its launch clock at the fast corner on the
       flow's extraction); +0.014 ns at tt, +0.133 ns at ss
     - +0.072 ns at ff
   * - antenna
     - 14 nets, worst ``u_reference/_08999_`` on met3 (ratio 1,618
       against 400); the extraction step's antenna rounds did not run
       (DRT-1231)
     - 3 nets
   * - slew, ss / tt / ff
     - 634 / 162 / 0 pins; at ss 295 at clock-tree delay buffers, 192 at
       diodes, 40 at clock-gate clones and tap registers, the rest on
       logic nets; worst 1.426 ns (``clock_delay_215/A`` and a diode on
       the same net)
     - 727 / 144 / 20 (254 at diodes), worst 1.623 ns
   * - capacitance
     - 0 pins at every corner
     - 1 pin (an SRAM read-data load)
   * - clock-pin slew at tt
     - 452.3 ps against 150, 152 of 11,336 pins
       (``u_capture/u_c3/p1_rdata[27]``)
     - 274.6 ps, 115 pins
   * - DRC, LVS, routing, gate-level simulation, equivalence, crossings,
       IR drop, power, bench, mutants, coverage
     - pass; DRC 0 markers; drop 0.739%; 174.1 mW at tt on the workload
     - pass; 171.8 mW

The project's own checks (``build/reports`` of the run):

* ``scripts/clock_report.tcl`` (``runs/r09_clock_report.txt``): core
  clock insertion 3.527 to 4.601 ns against 3.5, skew 1.074 ns against
  0.6; latest ``u_capture/u_c3/p1_rdata[27]``, earliest the C3 SRAM's
  clk1. FAIL. The latest path's tap net
  (``trunk_tap_1_north_gap_0_net``) is 3,511 um, 2,799 of it on met2 and
  met3, as in record c07.
* ``scripts/check_rules.py`` (``runs/r09_compliance.txt``): clock trunks
  8,830 wire segments off met4 and met5 on 3,476 trunk nets (FAIL);
  padding 0 occupied gaps beside 16,363 cells and reserved met4 tracks 0
  shapes (781 exempt at macro pin edges) pass.
* ``make views`` (03:33 to 03:37) and ``make views-check`` (to 03:41):
  the abstract check passes (164 of 164 reserved tracks open, 0 of
  4,784,442 shapes uncovered, 0 pin faults in 176 pins) and each corner's
  Liberty model is within 10 ps of the block's own timing (0 of 237
  figures off at ss, tt and ff). The views' manifest names the commit
  ``v1.0-14-g5c6d11b-dirty``: the only change in the clone was
  ``runs/signoff.csv``, which ``--record`` writes.
* ``scripts/check_size.tcl`` (starting utilization 45.12%), the scan
  shift simulation (9 chains, 11,336 flops) and the four-state reset run
  on the final netlist: pass.

What it settles
---------------

* The rtl check is closed by the RTL change of 800fcce, on a layout from
  a clean checkout.
* The SRAM read-data loads are closed: buffering the outputs above 90%
  of their limit left none over it at sign-off.
* The margins of 40% and 30% took the slew misses at diodes from 254 to
  192 and on logic nets from about 150 to about 100; the misses on the
  tree's own delay buffers rose from 112 to 295 with this run's tree,
  which ``repair_design`` does not repair.
* The third antenna round never ran: the extraction step's first round
  stopped with DRT-1231, so this run's antenna figure is that of the two
  rounds in the repair's process (14 nets against r08's 3). A route in a
  process of its own stops this way on a pin that the repair did not
  touch (runs r06, e05, r09); the remedy in the tool notes, dropping the
  wires of that pin's net as well and routing again, is untried.
* Setup and hold regressed from r08 on this run's new placement and
  tree: one setup endpoint by 0.105 ns and two hold endpoints by
  0.020 ns. Both are for a scripted repair on the routed database of this
  run, which was not run in this session.

After the run, the pending file lost its capacitance row and got rows
for the setup and hold misses; ``signoff run --only slack,electrical
-j 6`` on r09's build folder with that file (own output folder) gives
both checks OPEN, with the same figures.
