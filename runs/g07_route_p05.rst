Global route of p05
===================

Run p05 placed the design with the profile macros stacked at the east end
of the middle band and a target density of 0.40. Its clock tree (run c05,
the c04 script) was routed globally with ``-allow_congestion`` and the
g-cell grid read back per layer.

.. list-table:: Overflow after 30 congestion iterations
   :header-rows: 1

   * - Layer
     - p04a (g06)
     - p05
   * - met1
     - 5,014
     - 1,315
   * - met2
     - 173
     - 118
   * - met3
     - 1,945
     - 770
   * - met4
     - 22
     - 17

Moving P0 and P1 cut the overflow by two thirds. What is left has two
causes. Six nets still cross P0 and P1, four of them toward the east
pins, which the pin placer had spread over the whole middle band and so
behind the macros. The rest lies where the logic is densest, at the west
end of the middle band (about 330 met1 and 270 met3 overflows) and along
its centre line.

Fix for run p06: the east pins go into the channel between P0 and P1,
and global placement runs in its routability mode, which inflates cells
where its wiring estimate is crowded.
