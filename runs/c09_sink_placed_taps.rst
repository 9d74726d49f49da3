Clock tree with taps placed from the sinks (c09)
================================================

Run r11's clock report (``runs/r11_clock_report.txt``) put the core
clock's insertion at 3.718 to 4.685 ns at ss against 3.5, and its skew at
0.967 ns against 0.6. Record c09 reads where the tree stage's own
estimate already loses that time, changes the levels below the root, and
judges the change at the tree stage and at global route. Every trial ran
the tree stage on run r11's placed database (``3_5_detail_place.odb``,
commit 231a2e5, whose inputs are unchanged), in a scratch folder, at 2
or 4 threads, on 26 December. Trials a to d ran copies of
``flow/cts.tcl`` cut before the balancing chains, with a few lines that
list each group's latest sink and each tap's arrivals; those copies are
not committed. Figures are the stage's placement estimate at ss (clock
wires as met4) unless a line says global route; all rest on the SRAMs'
typical-only Liberty with the SDC's derate, so they are estimates.

Where the time goes in r11's tree
---------------------------------

Trial a (r11's tree stage, before balancing): the taps' inputs arrive at
1.77 to 2.12 ns and their outputs at 2.10 to 2.86 ns; the groups' latest
sinks (a group is a gate clone or cluster buffer with its leaves) arrive
at 2.56 to 3.98 ns, so the balancing target was 3.949 ns and it took
2,505 ``clkbuf_2`` delay buffers. The taps stand in fixed rows (the
bands, the macro gaps, the strips) and take sinks by distance up to 384
each. Where the registers are dense (the reference generator, the
search lanes) the near taps fill, and the rest go to far taps: a tap
drives up to 55 cluster drivers over up to 2,383 um (half perimeter),
and ``trunk_tap_1_south_gap_0``, in the south macro gap, drives 46
drivers in the middle band 300 to 700 um north of it. Below a tap, the
gate clone or cluster buffer and the leaf buffer take about 0.9 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Taps, column drivers
     - Tap inputs, tap outputs (ns)
     - Latest group (ns)
   * - a
     - r11's tree (commit 3b6aae0's ``flow/cts.tcl``)
     - 47, 14
     - 1.77 to 2.12, 2.10 to 2.86
     - 3.975
   * - b1
     - four tap rows in the middle band in place of two, at most 256
       sinks a tap
     - 66, 14
     - up to 2.27, up to 2.92
     - 3.862
   * - c1
     - taps placed from the sinks: clusters first (as before), then the
       cluster centres halved until a region holds at most 12 within
       400 um, a ``clkinv_16`` tap at each region's centre on the nearest
       fixed column inverter
     - 136, 14
     - up to 2.59, up to 3.03
     - 3.821
   * - c2
     - as c1 with 8 clusters within 300 um
     - 183, 14
     - up to 2.77, up to 3.23
     - 3.978
   * - c3
     - as c1 with ``clkbuf_16`` column and tap cells (a fifth of
       ``clkinv_16``'s input capacitance)
     - 136, 14
     - 1.81 to 2.30, 2.17 to 2.93
     - 3.662
   * - c4
     - as c2 with ``clkbuf_16`` column and tap cells
     - 183, 14
     - 1.87 to 2.39, 2.23 to 3.02
     - 3.732
   * - d1
     - as c3, the fixed columns replaced by column buffers on the spine,
       one for each group of at most 6 taps within 1,200 um of each half
     - 136, 33
     - 1.76 to 2.05, 2.06 to 2.52
     - 3.195
   * - d2
     - as d1 with groups of at most 4 taps within 800 um
     - 136, 44
     - 1.75 to 2.02, 2.08 to 2.44
     - 3.187

Smaller tap regions shorten the tap nets (c1: at most 411 um, mean
229 um) but hang more taps on each fixed column, whose inverters then
arrive late (c1, c2); the column level needs its own grouping (d1, d2),
and the cheaper inputs of ``clkbuf_16`` help both the column and the
root nets (c3 against c1). Polarity stays right: the pin and root
inverters are the only inversions.

The stage with d2's tree (trial g1)
-----------------------------------

Trial g1 ran the whole tree stage of this commit (d2's tree, then the
balancing chains, the fabric clock's tree, ``repair_design`` and the
timing repair) and the global route stage on r11's placed database, at 4
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (commit 231a2e5)
     - g1 (this commit)
   * - balancing target at the tree stage
     - 3.949 ns
     - 3.187 ns
   * - delay buffers in the balancing chains
     - 2,505
     - 478
   * - worst setup slack after the tree stage's repair
     - -2.859 ns
     - -2.600 ns
   * - worst hold slack after the tree stage
     - +0.100 ns
     - +0.100 ns
   * - latest core clock sink on the global route (OpenSTA on the global
       route's parasitics, ss)
     - 4.511 ns
     - 3.559 ns (``u_p0/p1_rdata[24]``)
   * - core clock latency at ss on the global route, earliest to latest
       (a second run of the global route stage, g1b, with the report at
       ss; r11's figure is its fast-corner minimum)
     - 4.511 ns latest
     - 2.647 to 3.559 ns (earliest ``u_reference/phase_bits[239]``)
   * - global route overflow
     - 1,740 (met1 644, met2 170, met3 608, met4 75, met5 243)
     - 1,446 (met1 645, met2 147, met3 501, met4 31, met5 119)
   * - worst setup and hold slack on the global route
     - -3.157 ns, -0.061 ns
     - -2.971 ns, +0.023 ns

For calibration, r11's latest sink read 3.949 ns at the tree stage (its
target), 4.511 ns on its global route and 4.608 ns on the kit's max
extraction of its detailed route (``scripts/clock_report.tcl`` on
``5_3_eco.odb`` and ``5_3_eco_max.spef``, before the later stages added
their split levels; skew there 0.823 ns). With the same ratio from
global route to routed extraction (1.02), g1's tree would come to about
3.63 ns routed: still over the 3.5 ns limit, by less than r11's 4.608 by
a factor of ten. This is an estimate from one pair of runs; the first
routed run of the new tree calibrates it. The groups that the tree stage
balanced to within 0.1 ns on its estimate spread over 0.911 ns on the
global route: the reference generator's came out 0.5 ns earlier than
estimated, and the latest, a cluster by the P0 SRAM, behind two delay
buffers that the estimate had asked for.

Per level on g1's tree stage estimate (rising edge, ss), the latest
gated path: port 0.159 ns, pin inverter 0.446 (0.48 pF), root inverter
0.697 (23 loads, 0.41 pF), column buffer 0.563, tap buffer 0.358, gate
clone 0.320, leaf buffer 0.250. The root and column levels take most;
their input slews (0.43 to 0.51 ns) come from the 2.8 mm pin net and the
1.6 mm spine halves.

The new tree routed (run r13, first look)
-----------------------------------------

Run r13 (``make signoff`` from a clean clone of 37a0704) routed this tree.
Its tree and global route stages came out as g1's (the same balancing
target, 478 delay buffers, 1,446 overflows, the same latencies). On its
first routed database (``5_3_eco_antennas.odb``, after the detailed route
and the first antenna round), with the kit's max extraction of it
(``flow/closure_extract.tcl`` in a scratch folder) and
``scripts/clock_report.tcl``: core clock insertion 2.967 to 3.809 ns at
ss, skew 0.843 ns (r11 at the same point, on ``5_3_eco.odb``: 3.785 to
4.608 ns, 0.823 ns). The global route had read 3.559 ns, so the routed
ratio is 1.07 here against r11's 1.02. The latest sink's levels on the
routed extraction: port 0.155 ns, pin inverter 0.460 (2,780 um, mostly
met5 and met4), root 0.690 (1,710 um), column buffer 0.890 (its net
2,177 um to taps in the south macro gap), tap buffer 0.463, one delay
buffer 0.211, cluster buffer 0.230, leaf buffer 0.367 and its net 0.168
(1,102 um on met1 and met2 to 8 read-data registers along the W0 SRAM).

The trunk rule on that database (``scripts/check_rules.py``): 3,635
wire segments off met4 and met5 on 1,308 trunk nets (r11's final
database: 8,671 on 3,525), besides 2,433 exempt pin landings. By net
kind (a one-off odb script over the rule script's own functions, not
committed): tap nets 1,356 segments (9,721 um), gate clone to leaf
buffer nets 735, delay chains 658, cluster buffer to leaf buffer nets
415, column nets 334 (4,121 um), pin and root nets 96; on met2 1,689,
met3 1,116, met1 790. The padding rule read 665 occupied gaps there, on
a database before the later stages' legalization.

Balance on the global route (trials g1c to g1f)
-----------------------------------------------

A new step of the global route stage (``flow/clock_balance.tcl``) makes
each group's chain again from the route's parasitics: it shortens the
chains of late groups and lengthens those of early ones. Runs of the
global route stage on g1's tree database, at 3 or 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule
     - Delay buffers removed, added
     - Sinks at ss after (ns), skew
   * - g1c
     - every group to the latest chainless group less 0.05 ns, in steps
       of the median buffer; the script's own buffers not yet counted as
       chain members
     - 1, 1,291
     - up to 3.773 (P0's clk1); met4 and met5 overflow 118 and 262
   * - g1e
     - a group's latest sink between the target less 0.25 ns and the
       target less 0.05 ns; each chain's own step
     - 7, 0
     - 2.594 to 3.384, 0.790
   * - g1f
     - as g1e, the lower bound on the group's earliest sink, 0.3 ns
     - 8, 308
     - 2.594 to 3.384, 0.790; overflow met4 49, met5 95
   * - g3
     - g1f's rule on the tree of this commit (below), from r11's placed
       database through the tree and global route stages
     - 105, 1
     - 2.615 to 3.310, 0.696 (before the step 2.708 to 3.668)

The latencies in this table are OpenSTA's ``report_clock_latency`` at ss
on the route's parasitics, whose minimum is the early (derated) arrival;
the step now also prints the spread of the groups' sinks' late arrivals,
as the clock report measures them.

The latest group before balancing, the cluster by P0, had two delay
buffers of 0.3 ns each that the tree stage's estimate had asked for;
g1e removed them. g1f's earliest sinks stay early because their own
groups are wide: ``u_w1/p1_addr_q[8]`` shares a leaf of 8 registers round
the P0 SRAM's corner with the group's latest sink, and another leaf holds
8 registers below and above the W0 SRAM, 468 um apart on its box.

Leaves and regions round macros, shorter column nets (trial g3)
----------------------------------------------------------------

r13's latest routed sink and g1f's early groups point to three changes
in the tree stage, all in this commit: a cluster, leaf or tap region
whose box reaches more than 5 um into a macro in both directions is split
(``crosses_macro``), down to single sinks; a part of 8 sinks or fewer may
span at most one and a half times the span limit (it had no bound); and
column groups span at most 500 um instead of 800. Trial g2 (the macro
rule alone) stopped in its tree stage when ``flow/cts.tcl`` was edited
under it, and left no result. Trial g3 (all three, at 3 threads): 759
clusters, 165 tap regions, 78 column buffers; balancing target 3.298 ns
on the tree stage's estimate (g1 3.187), 533 delay buffers; on the global
route before the balance step the latest sink read 3.668 ns (P1's
``clk0``), and after it 3.310 ns. The tree stage's target rose since the
roots now drive 78 column buffers; the global route's spread narrowed.

g3's tree routed (run r14, first look)
--------------------------------------

Run r14 (``make signoff`` from a clean clone of 2da4e5a, g3's tree with
two balance rounds) reproduced g3's tree and global route (sinks at
2.890 to 3.310 ns on the route; overflow 1,558: met1 691, met2 147, met3
605, met4 46, met5 69) and was stopped after its detailed route and first
antenna round, for run r15. On ``5_3_eco_antennas.odb`` with the kit's
max extraction (``flow/closure_extract.tcl`` in a scratch folder) and
``scripts/clock_report.tcl``: insertion 2.872 to 3.608 ns at ss, skew
0.736 ns; registers 3.038 to 3.608 ns, the SRAM clock pins 2.872 to
3.487 ns (r13: 2.967 to 3.809 ns, 0.843 ns). The routed latest sink is
1.09 times its route figure. The trunk rule there: 4,216 segments off
met4 and met5 on 1,419 trunk nets (r13 3,635 on 1,308). Its levels: root 0.663 ns, column buffer
0.714, tap buffer 0.618 (709 um of net in the reference generator), gate
clone 0.456, leaf buffer 0.341 and its net 0.013. The earliest sink is an
SRAM clock pin behind one delay buffer that the balance step left.

One level below the taps (trials g4 and g5)
-------------------------------------------

The gate clone (or cluster buffer) with the leaf buffers beside it took
0.5 to 0.6 ns of r13's latest routed sink, and the nets between them were
1,150 of its trunk-rule segments. Trials g4 and g5 hang the registers
directly on the clone or buffer (copies of ``flow/cts.tcl`` with the
sizes from the environment, not committed; tree and global route stages
on r11's placement at 3 threads, regions of at most 16 groups). Clock-pin
slew at tt is counted on the tree stage's placement estimate (an OpenSTA
script with a 130 ps limit, register clock pins only).

.. list-table::
   :header-rows: 1

   * - Trial
     - Groups, taps, column buffers
     - Target at the tree stage; delay buffers
     - Sinks after the balance step (ns), skew
     - Clock pins over 130 ps at tt (worst)
   * - g3 (leaves)
     - 759, 165, 78
     - 3.298 ns; 533
     - 2.890 to 3.310, 0.420
     - 297 (0.15 ns)
   * - g4: clones of at most 12 registers within 120 um, cluster
       buffers of at most 24 within 200 um
     - 1,317, 215, 82
     - 3.115 ns; 744
     - 2.860 to 3.196, 0.336
     - 6,418 (0.20 ns)
   * - g5: clones of at most 8 within 80 um
     - 1,678, 217, 85
     - 3.067 ns; 530
     - 2.627 to 3.162, 0.535
     - 425 (0.16 ns)

The g3 figures of this table are r14's (the same tree on the same
placement). g4's clones are too weak for 12 registers at tt. g5 keeps the
clock-pin slew near g3's, which the final ECO stage's splits then take
below the limit, and takes the latest sink 0.15 ns below g3's; its
skew came out of a second balance round whose changes were not checked
again, so the step now runs three rounds. Trial g5b ran the global route
stage of commit 99826e1 (three rounds) on g5's tree database: sinks at
2.853 to 3.162 ns at ss on the route, skew 0.309 ns, after 8 delay
buffers removed and 153 added; overflow 1,507 (met1 650, met2 138, met3
565, met4 101, met5 53). With r14's routed ratio (1.09), g5's latest
sink would route at about 3.45 ns: an estimate until a run routes it.
Run r15 (a clean clone of f896130) is that run.

What follows
------------

- Commit 37a0704 made d2's tree the tree stage (``flow/cts.tcl``); the
  closure, timing and final ECO stages recognize its ``clkbuf_16``
  column and tap cells as trunk cells (``drives_trunk``), and the global
  route stage prints the core clock's latency at ss on its parasitics.
  Run r13 routes that commit.
- Commit 84c394b added g3's tree changes and the balance step of the
  global route stage; run r14 routed them (above). Commit 99826e1 makes
  g5's single level below the taps the tree stage, with three balance
  rounds; run r15 is its first route.
- Open on the routed tree: the SRAM clock pins arrive early on the
  routed extraction (r14: 2.872 ns against 3.038 ns for the earliest
  register), and the tap and column levels still take 0.6 to 0.7 ns each
  where their nets run 700 to 2,200 um.
- ``scripts/trunk_estimate.tcl`` (the floorplan's trunk estimate) still
  models the fixed tap rows.
