Global route of p06
===================

Run p06 put the east pins into the channel between P0 and P1 and placed
in routability mode at density 0.40; routability mode inflated cells by
4% and stopped at a weighted congestion of 1.15. Its clock tree (c06) was
routed globally with ``-allow_congestion``.

.. list-table:: Overflow after 30 congestion iterations
   :header-rows: 1

   * - Layer
     - p05 (g07)
     - p06
   * - met1
     - 1,315
     - 1,188
   * - met2
     - 118
     - 94
   * - met3
     - 770
     - 654
   * - met4
     - 17
     - 6

Thirteen nets still cross P0 and P1, mostly the wrapper nets of u_p1 and
u_p0 to the macros' east pins (port-1 address and select), which the 60 um
strip east of the macros could not carry. The largest hot spot is the
reference generator at the west end of the middle band: its cells hold
34,631 pins in the 0.1 mm2 at x = 200 to 600 um, y = 1,150 to 1,400 um,
and 46% of that area, with about 220 met1 and 215 met3 overflows there.

Fix for run p07: the east strip widens to 100 um, and every cell of
u_reference gets two sites of padding each side.
