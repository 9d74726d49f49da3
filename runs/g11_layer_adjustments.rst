Lower layer adjustments, and the first prefix adder
===================================================

Two trials on the way to run p11.

Run g11a routed the tree of p10 globally again with the met1 adjustment at
0.30 (from 0.45) and met2 at 0.25 (from 0.35), 6 threads. Overflow by
layer, from the gcell map:

.. list-table::
   :header-rows: 1

   * - Layer
     - g10 (0.45 / 0.35)
     - g11a (0.30 / 0.25)
   * - met1
     - 1,336
     - 1,359
   * - met2
     - 128
     - 126
   * - met3
     - 480
     - 193
   * - met4
     - 37
     - 18
   * - met5
     - 54
     - 169

Met1, the largest part, did not move, so its overflow is not a matter of
the reserve that the adjustment keeps for pin access; the adjustments
stay at 0.45 and 0.35, which leave the detailed router room on met1 and
met2.

Run p11a placed the first prefix-adder RTL (commit 5477570), in which the
prefix network was written as a SystemVerilog function. At global route
(g11b, 7 threads, overflow 2,422: met1 1,501, met2 267, met3 555, met4 48,
met5 51) the worst setup path was still the butterfly's p_re add, as a
ripple chain of 30 NOR and inverter stages from ``extra_shift_m3``:
-1.105 ns at ss, hold +0.082 ns at ff (estimates). The logic optimizer
(ABC with the flow's area script) had folded the prefix network back into
a ripple carry, which is smaller. The adder is now a module of its own
whose generate and propagate terms of each level are kept wires: alone,
its longest path is 16 cells against 35 for a plain three-operand add, for
618 cells against 243 (Yosys with the flow's ABC script and the ss
Liberty).
