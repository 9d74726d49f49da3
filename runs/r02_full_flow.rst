Full flow and sign-off: p11, g12, r02
=====================================

Run r02 is ``make`` in ``build/flow`` on a new machine, every stage from
the committed files:

* synthesis to the clock tree (p11) at commit f569f36, 7 threads: 123,116
  cells after synthesis; tree balanced to 3.778 ns (met4 model, 1,078
  delay buffers); setup +0.003 ns and hold +0.101 ns after repair on
  placement parasitics;
* global route (g12) at commit 5fc20ee, 7 threads: 2,954 overflows (met1
  2,226, met2 133, met3 466, met4 46, met5 83), so antenna repair waited
  for the detailed route; setup -1.240 ns (TNS -33.9 ns) and hold
  +0.068 ns on global-route parasitics; cell area 3,879,648 um2 with the
  macros (51%);
* detailed route (r02) at commit 5fc20ee, 7 threads: 10 violations after
  the first route (37 minutes), then two antenna rounds (nets with
  violations 1,222, 227, 67) whose last route ended with 28 violations
  (11 shorts on met4, 11 shorts and 6 spacing faults on met5, where
  signal wires meet the met5 straps or the macros' met4 pins at P0, P1, W0
  and C0); the database was written at 09:48. The stage's process then
  started a further detailed route, for a reason not found, and was
  stopped; the written database is the one used;
* fill and final views, GDS (``make gds``, 8 threads), then ``make
  signoff-only``.

The padding line of ``flow/detail_route.tcl`` (commit 97f5bfb) came after
this run's detailed route, so its diodes sit in padded sites, as in r01.

143,354 cells after routing (logic, buffers, the tree and 5,546 antenna
diodes), besides fill, decap and taps.

The project's own scripts on its database (``build/reports`` of ``make
signoff-only``):

* rules: rule a fails (689 wire segments off met4 and met5 on 189 of the
  core-clock trunk nets, 216 of them 1 um or shorter, at the buffers'
  pins), rule b fails (805 padded sites holding antenna diodes), rule c
  fails (4 shapes of ``fabric_clk`` on two reserved tracks at the south
  edge, at x = 1,184.50 and 1,721.78 um, by its pin), 789 shapes exempt
  in the pin-access strips;
* scan shift through all 9 chains of the final netlist: pass;
* four-state reset run on the final netlist: pass;
* cell count: 123,116 after synthesis against 40,000 (fail); starting
  utilization 45.00%.
