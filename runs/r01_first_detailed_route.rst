First detailed route: r01
=========================

Run r01 routed the global-route database of g10 (p10, RTL of c9e4294,
2,040 overflows, antenna repair not run at global route) in detail with
``flow/detail_route.tcl`` at 8 threads, in ``build/pS``. The router took
signals on met1 to met5 (``set_routing_layers``), since with met1 to met4
it stopped on the trunks' met5 guides (DRT-0155).

* The first detailed route ended with **0 violations** after 18 minutes
  (50,954 at the first iteration, 870 at the fourth), so the overflow of
  g10 did not reach the detailed route.
* The antenna loop then ran three rounds of ``repair_antennas -ratio_margin
  10`` and a detailed route each: nets with violations fell from 1,257 to
  223, 72 and 29, and each round rerouted most of the block (about 20
  minutes). The last detailed route had 0 violations.
* ``flow/finish.tcl`` placed 313,199 decap cells (108,564 cut back beside
  logic cells), and the GDS was streamed from the DEF.

The whole ``signoff run`` judged it with ``-D build=build/pS`` (synthesis
netlist of c9e4294 made again in a worktree; the checkout's RTL was that of
f569f36, equal by ``scripts/butterfly_equiv.sh``), at 4 jobs. This was a
trial of the sign-off chain before run r02. It was stopped after 1 hour 45
minutes, in the gate-level runs on the final netlist, to give r02 the
machine, so it gave no verdict; its timing reports (ss, ``func``) read a
worst setup slack of -1.104 ns on the ripple-carry RTL and a worst hold
slack of +0.119 ns at ff. The checks that ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, bench, coverage, crossings
     - pass
   * - placement, lvs, drc
     - pass (LVS 41 minutes, DRC 50 minutes)
   * - antenna
     - fail: 29 nets, all at the wrapper registers of the macros'
       port-0 address and data on met4 (ratio up to 11,517 against 8,092)
   * - rtl
     - fail: fabric_rst_n is stated ``"sync": true`` in design.json, but its
       registers reset asynchronously; 487 of 11,149 registers' next states
       differ from the RTL, with 278 RTL registers unpartnered
       (u_reference.triangle_high and others that synthesis merged)

The project's own scripts on its database: the rules script failed rule a
(1,044 wire segments off met4 and met5 on 267 core-clock trunk nets, 307 of
them 1 um or shorter, at the buffers' pins) and rule b (881 padded sites
holding antenna diodes, which the repair rounds placed without the
padding); rule c passed (0 shapes on reserved tracks, 807 exempt at macro
pin edges). Scan shift passed on all 9 chains, the four-state reset run
passed, and the clock report gave a core insertion of 3.360 to 4.233 ns
and a skew of 0.873 ns at ss on the extracted parasitics (limits 3.5 and
0.6 ns; the tree's met4 model had balanced to 3.637 ns). Fed a netlist
with one chain cut and one with ``wake`` undriven, the scan and reset
scripts failed as they should.
