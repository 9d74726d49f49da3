Repair stage with leftover fixes and four antenna rounds (e07)
==============================================================

Trial e07 ran the repair stage of this commit on run r07's extracted
detailed route (``5_3_eco_antennas.odb`` and its SPEF, built at
f1e5b31 with the inputs of 9246114, copied into a folder of its own),
then the finishing stage and the GDS, at 14 threads. It was judged by
``signoff run --only antenna,electrical,slack,clocks -j 14`` in its own
output folder, and by ``scripts/check_rules.py`` and
``scripts/clock_report.tcl`` on the sign-off extraction at ss. The other
checks (DRC, LVS, gate-level simulation, IR drop, power and the rest)
were not run on it.

What changed
------------

- Leftover fixes after the repair (``flow/eco.tcl``). Run r07's worst
  slew miss, 5.672 ns at ``ANTENNA_64/DIODE``, was not a diode of the
  last round: the diode came from the detailed route's own round, and
  the net, ``p_p1_addr[15]``, is driven by an ``o21ai_0`` over 560 um of
  wire to ``u_p1/p1_addr_q[7]``. The driver's inputs make the net
  constant in the netlist, so no timing path runs through it
  (``report_checks -unconstrained`` finds none, in either mode) and
  ``repair_design`` left it alone in every probe on r07's final
  database. Its two capacitance misses were SRAM read-data pins, which
  ``repair_design`` did not buffer either. The stage now lists the slew
  and capacitance misses that remain after the repair, sets the driver
  of each such signal net to the strongest cell of its kind (clock-tree,
  delay, diode and tie cells excepted), and puts a ``buf_4`` at each SRAM
  output pin that is over its limit. In e07 that was 7 drivers and 6 SRAM
  outputs.
- Antenna rounds: two in the repair's routing process (``ECO_ROUNDS``),
  and two in the process that extracts the result (``ECO_LAST_ROUNDS``),
  where a round had stopped with DRT-1231 in run r06 and in trial e05.
  The trial exported ``ECO_ROUNDS=2`` for its whole script, so the
  extraction step ran its two rounds as well; the Makefile now gives
  both counts, and repeats the extraction without rounds if they stop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r07 (one round)
     - Trial e07
   * - antenna nets, flow's check after each round
     - 314, then 71 at sign-off
     - 296, 78, 22, 7, then 3
   * - antenna nets, sign-off
     - 71
     - 3 (two scan-input nets on met1, ratios 529 and 1,469 against 400,
       and one tap net into a delay buffer on met3, 669)
   * - setup at ss, sign-off
     - +0.082 ns
     - +0.101 ns (both modes pass every corner)
   * - hold at ff, sign-off
     - +0.065 ns
     - +0.072 ns
   * - slew misses at ss, tt, ff
     - 652, 80, 18
     - 727, 144, 20
   * - worst slew at ss
     - 5.672 ns (the constant net above)
     - 1.623 ns (a tap net's gate clones' clock pins)
   * - capacitance misses at ss
     - 2 (30.38 fF)
     - 1 (``u_capture/u_c2/u_macro/dout1[24]``, 28.75 fF against 27.56)
   * - clock-pin slew at tt
     - 284 ps, 110 pins
     - 275 ps, 115 pins
   * - insertion and skew at ss (clock report)
     - 4.546 ns, 1.150 ns
     - 4.560 ns, 1.153 ns
   * - clock-trunk rule
     - 7,344 segments
     - 7,307 segments
   * - padding rule
     - pass
     - pass

The slew misses at ss by kind, from sign-off's report (a pin counted
once; SRAM pins that sign-off holds to the SDC's limit left out):

.. list-table::
   :header-rows: 1

   * - Pins
     - r07
     - e07
   * - antenna diodes
     - 152 (worst 5.672 ns)
     - 254 (worst 1.463 ns)
   * - logic pins
     - 222 (worst 5.672 ns)
     - 196 (worst 1.163 ns)
   * - trunk taps' gate clones
     - 151 (worst 1.602 ns)
     - 144 (worst 1.623 ns)
   * - balancing delay buffers
     - 106
     - 112
   * - other clock-tree pins
     - 21
     - 21

Reading
-------

The leftover fixes removed the 5.672 ns miss and one capacitance miss;
the SRAM pin still over (28.75 fF) read under its limit on the flow's
extraction, which is why it got no buffer. Four rounds took the antenna
check from 71 nets to 3, and the two rounds after the repair added about
a hundred slew misses at diodes, since no repair follows them: of the
254 diode pins over the limit at ss, 155 are within 15% of it (median
0.807 ns against 0.75) and the worst is 1.463 ns.
The 277 clock-tree misses are unchanged: they are the tap nets that the
detailed router puts on met2 and met3 (record c07), which the repair
does not touch. Trial e07 was not a full sign-off run, so no release
figure changes; its figures apply to the next full run only as far as
its inputs are the same.

Run time: repair and main route 75 minutes with its two rounds, the
extraction step and its two rounds 14 minutes, finishing and GDS 2
minutes, the sign-off subset 25 minutes.
