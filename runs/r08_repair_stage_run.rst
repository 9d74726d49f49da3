Run r08: the full sign-off of the current repair stage
======================================================

Run r08 is the first full ``make signoff`` with the repair stage of
commit 705bbc7 (leftover slew and capacitance fixes, two antenna rounds in
the repair's routing process and two in its extraction step), which trial
e07 had judged only with a sign-off subset. Its design and flow are those
of commit b540fa8; it ran on 24 December from 19:41 to 22:17 UTC.
Timing figures rest on the SRAMs' typical-only Liberty with a 10% derate,
so they are estimates.

How it was run. A fresh clone of b540fa8 got an empty ``build``, into
which the stages up to the detailed route (``1_synth.v`` to
``5_2_route.odb``, with their logs and reports) were linked from run
r07. Their inputs are the same in b540fa8 and in r07's commit 9246114
(``git diff 9246114 b540fa8`` touches no file that those stages read:
only the repair stage's scripts, the Makefile and records changed), and
their dates were set in stage order so that ``make`` takes them as built.
Then ``make signoff FLOW_THREADS=14 SIGNOFF_JOBS=14`` ran the repair
stage (19:41 to 21:03), the finishing stage and the GDS (to 21:07) and
``make signoff-only`` (21:07 to 22:17), followed by ``make views
FLOW_THREADS=8 VIEW_RUN=r08`` and ``make views-check``. So r08 is not a
build from a clean checkout: synthesis to the detailed route are r07's.

The repair stage
----------------

It repeated trial e07, which ran the same scripts at the same thread
count on the same route, figure for figure: on the platform's
extraction before the repair 1,720 slew and 7 capacitance misses; 487 new
cells, 1,818 resized or moved (209 buffers for slew and length, 2 for
setup, 4 for hold), 7 drivers set to their strongest cell and 6 SRAM
outputs buffered; the full reroute to 0 violations, two antenna rounds in
its process and two in the extraction step, all routing clean. After it,
on the platform's extraction: setup +0.203 ns, hold +0.077 ns, 450 slew
and 3 capacitance misses, 3 antenna nets.

Sign-off
--------

``SIGNOFF OPEN``, 24 checks passing, open ``rtl``, ``antenna``,
``clocks`` and ``electrical`` (``runs/r08_signoff_excerpt.txt``). Against
release 1.0 (run r07) the ``slack`` and ``drc`` checks now pass without
pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - r08
     - r07
   * - setup, worst, ``func``, ss
     - +0.102 ns (``u_transform/rotation_inverse_p`` to
       ``u_rotation_rom_p/cosine[8]``); shift +19.226 ns
     - +0.082 ns
   * - hold, worst
     - +0.072 ns at ff, +0.151 ns at tt, +0.335 ns at ss
     - +0.065 ns at ff
   * - antenna
     - 3 nets (two scan inputs on met1, one tap net)
     - 71 nets
   * - slew, ss / tt / ff
     - 727 / 144 / 20 pins, worst 1.623 ns at ss on the gate clones of
       tap ``trunk_tap_1_middle_high_1`` (record c07)
     - 652 / 80 / 18, worst 5.672 ns
   * - capacitance
     - 1 pin, ``u_capture/u_c2/u_macro/dout1[24]`` 28.75 fF at ss against
       27.56 (under its limit on the flow's extraction, so not buffered)
     - 2 pins
   * - clock-pin slew at tt
     - 274.6 ps against 150, 115 of 11,356 pins
     - 284 ps, 110 pins
   * - rtl registers
     - 80 of 11,366 unmatched
     - 80
   * - DRC, LVS, routing, gate-level simulation, equivalence, crossings,
       IR drop, power
     - pass; DRC 0 markers of 236 rules; drop 0.723% on VPWR and 0.720%
       on VGND; 171.8 mW at tt on the workload
     - the same

The project's own checks (``build/reports`` of the run):

* ``scripts/clock_report.tcl`` (``runs/r08_clock_report.txt``): core
  clock insertion 3.407 to 4.560 ns against 3.5, skew 1.153 ns against
  0.6 (r07: 4.546 and 1.150); latest ``u_reference/pn_table[635]``,
  earliest the C3 SRAM's clk0. FAIL.
* ``scripts/check_rules.py`` (``runs/r08_compliance.txt``): clock trunks
  7,307 wire segments off met4 and met5 on 2,928 trunk nets (FAIL);
  padding 0 occupied gaps beside 16,351 cells and reserved met4 tracks 0
  shapes (776 exempt at macro pin edges) pass.
* ``scripts/check_size.tcl``, the scan shift simulation and the
  four-state reset run on the final netlist: pass.
* ``make views`` and ``make views-check``: the abstract check passes
  (164 of 164 reserved tracks open, 0 shapes uncovered, 0 pin faults) and each corner's Liberty model is within 10 ps
  of the block's own timing (0 of 237 figures off at ss, tt and ff). The
  views' manifest names the commit ``v1.0-6-gb540fa8-dirty``: the only
  change in the clone was ``runs/signoff.csv``, which ``--record`` writes.

What it settles
---------------

The repair stage of 705bbc7 now has a full sign-off run: the antenna
nets fall from 71 to 3 and the worst slew from 5.672 to 1.623 ns, at the
cost of 75 more slew misses at ss (most at diodes of the antenna rounds
after the repair, record e07). The clock tree, the trunk rule and the
global-route overflow are those of r07, since the stages that make them
are r07's.
