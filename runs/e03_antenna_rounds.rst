Three antenna rounds with legalized diodes (trial e03)
======================================================

Run r05's last antenna round, one round after the repair's route, left
25 nets over the antenna rule, and its diodes sat in 91 padded sites, since
the repair places them without the rule's padding. Trial e03 ran the last
stage of commit dbae049 (``flow/eco_antennas.tcl``: up to three rounds,
each with its new diodes legalized while every other cell is locked) on
r05's repair route (``5_3_eco_route.odb``) at 4 threads in a folder of its
own, then the finishing stage, and was judged by ``signoff run --only
parasitics,slack,clocks,electrical,antenna -j 3`` and
``scripts/check_rules.py``. No GDS was streamed. Timing figures are
estimates on the SRAMs' typical-only Liberty.

.. code-block:: text

   [INFO ANT-0002] Found 154 net violations.
   [INFO GRT-0015] Inserted 643 diodes.
   [INFO ANT-0002] Found 20 net violations.
   [INFO GRT-0015] Inserted 113 diodes.
   [INFO ANT-0002] Found 7 net violations.
   [INFO GRT-0015] Inserted 50 diodes.
   [INFO ANT-0002] Found 4 net violations.
   eco: 3 antenna rounds

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (one round)
     - e03 (three rounds, diodes legalized)
   * - antenna nets (sign-off)
     - 25
     - 4
   * - padded sites holding a cell
     - 91
     - 0
   * - setup, ``func``, ss
     - -0.233 ns, 23 endpoints
     - -0.221 ns, 20 endpoints
   * - hold, worst
     - +0.022 ns
     - -0.040 ns at ff, 4 endpoints (``u_transform/w_p0_wdata[51]`` to
       ``w_p0_wdata[45]/SCD``)
   * - slew misses at ss, tt, ff
     - 600, 37, 10
     - 661, 42, 10
   * - capacitance misses at ss, tt, ff
     - 4, 2, 1
     - 4, 2, 1
   * - clock-pin slew at tt
     - 660 pins, 317 ps
     - 695 pins, 316 ps
   * - trunk segments off met4 and met5
     - 6,497
     - 6,371

The rounds converge and the legalization clears the padding rule, but the
rounds come after the last repair, so their reroutes cost hold on four
scan paths (the 0.05 ns hold margin of the repair was spent) and added
61 slew misses at ss. The remaining antenna nets are a reference
generator net on met2, an address net on met5 into ``u_w1`` and the tap
net ``trunk_tap_m1_middle_high_net`` on met3. What follows is a repair
after the last round, limited to hold and slew on the nets that the
rounds changed, with one more antenna check; it has not been tried.
