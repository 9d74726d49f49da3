Run r17: no wire through an SRAM, SRAM outputs buffered near their limit
=========================================================================

Run r17 is ``make build/flow/6_final.gds`` in a fresh clone of commit
e9b40da with an empty build folder, 13 threads, started 29 December at
07:24 UTC, then ``make signoff-only SIGNOFF_JOBS=14``. Its stages up to
the timing ECO stage ran the flow of e9b40da; the final ECO stage and
everything after it ran the flow of a047690. It answers two sign-off
misses of a clean-checkout ``make signoff`` of 9d36f77:

* ``lvs:macro/sky130_sram_2kbyte_1rw1r_32x512_8``: 1007 faults, a wire
  touching the macro's inner met1 along y 187.85 um inside
  ``u_capture/u_c1/u_macro``;
* ``electrical:capacitance/{func,shift}/ss_100C_1v60``:
  ``u_capture/u_c3/u_macro/dout0[2]`` at 27.8 fF, at most 27.56 fF.

What ran, in order
------------------

1. Stages 1 to 5_4 (synthesis to the closure stage) with e9b40da, 07:24 to
   10:57 UTC. A scratch scan of each routed database for signal wire
   shapes more than 1 um inside a macro's outline found none in
   ``5_2_route``, ``5_3_eco`` and ``5_4_closure``.
2. The timing ECO stage (5_5) routed and wrote its database after its
   first antenna round; it was stopped in its second round, when the
   machine's processes ended. That database holds one such wire: net
   ``net16124`` on met1 from x 951.9 to 1612.6 um at y 186.83 um across
   ``u_capture/u_c1/u_macro``, with a met2 jog inside the macro's west
   edge. The net, split by the stage, is driven by a ``buf_16`` above the
   macro and has loads east and west of it; its guide across the macro was
   on met4, which the 2 kbyte SRAM obstructs from 115 to 599 um of its 683
   um width, moved there from met5 by ``met5_signal_guides_down``. The
   stage's first route ended at 5 violations (2 met1 and 3 met2 shorts).
3. a047690 (``flow/met5_keepout.tcl``): before each detailed route, a
   signal net with a guide along a macro obstruction of its layer is
   routed again by the global router with met4 as its top layer. A
   scratch test on the timing ECO database found 6 such nets, left none
   along an obstruction, and took ``net16124`` round the macro's south
   edge.
4. The final ECO stage of a047690 from that timing ECO database (``make
   -o build/flow/5_5_timing.odb``, 15:09 to 18:15 UTC): its SRAM output
   pass buffered 15 outputs over 22.0 fF on the flow's extraction, among
   them ``u_capture/u_c3/u_macro/dout0[2]`` at 27.97 fF; the reroute
   handled the same 6 nets; the route ended at 10 violations, and the
   clean-up's three passes at 0 route violations and 3 nets on met5; the
   antenna pass found 0 SRAM outputs over 22.0 fF, added 8 buffers for
   antenna nets, and its clean-up again ended at 0 route violations and 3
   nets on met5. The scratch scan of ``6_final.odb`` finds no signal wire
   inside a macro.
5. Sign-off, 18:27 to 19:47 UTC (``runs/r17_signoff_excerpt.txt``).

Sign-off
--------

SIGNOFF FAIL, 22 passed. The two items above pass::

  lvs pass macro/sky130_sram_2kbyte_1rw1r_32x512_8 0 faults at the macro's edge
  lvs pass macro/sky130_sram_1kbyte_1rw1r_32x256_8 0 faults at the macro's edge
  electrical pass capacitance/func/ss_100C_1v60 0 pins over; worst u_w1/u_macro/dout1[24] 21.69 fF (at most 27.56)
  electrical pass capacitance/shift/ss_100C_1v60 0 pins over; worst u_w1/u_macro/dout1[24] 21.69 fF (at most 27.56)

Routing, DRC and LVS are clean and setup and hold pass at every corner
(setup +0.075 ns at ss); those groups fail only on pending rows that no
longer match a miss, which the commit of this record removes.

Misses:

* Slew at ss, func and shift: ``timing_slew_buffer_1916687/A`` 0.818 ns
  (at most 0.75). That buffer is the west load of ``net16124``, which now
  runs about 1.6 mm round ``u_c1`` from its ``buf_16`` driver; the final
  ECO stage's slew fixes ran before the reroute that lengthened it. A
  reroute that lengthens a net is not followed by a slew check in the same
  stage.
* Antenna: 2 nets on met3, ``u_reference/_05635_`` (ratio 453.69) and
  ``u_reference/_05961_`` (1109.30), at most 400.
* Project checks (``make signoff-only``): clock report 3.212 to 4.086 ns,
  skew 0.874 ns against 3.5 and 0.6 (``runs/r17_clock_report.txt``); rules
  script: 7,745 trunk segments off met4 and met5 and 9 signal shapes on
  met5 on 3 nets (``runs/r17_compliance.txt``); SRAM input slew 0 of 586
  over 0.2 ns (``runs/r17_sram_pin_slew.txt``); size, scan shift and the
  netlist reset simulation pass.

What this run is not
--------------------

A clean rebuild of a047690 runs every routed stage again, since
``flow/met5_keepout.tcl`` is an input of each; r17 ran its stages 5_2 to
5_4 with e9b40da and its timing ECO stage stopped after one of its two
antenna rounds. The scratch scans are one-off scripts, not project
checks; the sign-off's LVS macro item is the check. The SRAM figures rest
on the kit's typical-only SRAM model derated by the SDC and are estimates.
