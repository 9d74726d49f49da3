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
routed run of the new tree calibrates it.

Per level on g1's tree stage estimate (rising edge, ss), the latest
gated path: port 0.159 ns, pin inverter 0.446 (0.48 pF), root inverter
0.697 (23 loads, 0.41 pF), column buffer 0.563, tap buffer 0.358, gate
clone 0.320, leaf buffer 0.250. The root and column levels take most;
their input slews (0.43 to 0.51 ns) come from the 2.8 mm pin net and the
1.6 mm spine halves.

What follows
------------

- This commit makes d2's tree the tree stage (``flow/cts.tcl``); the
  closure, timing and final ECO stages recognize its ``clkbuf_16``
  column and tap cells as trunk cells (``drives_trunk``), and the global
  route stage now prints the core clock's latency at ss on its
  parasitics.
- Not yet run on the new tree: detailed routing, the later stages and
  sign-off. The clock report on its routed extraction is the measure.
- ``scripts/trunk_estimate.tcl`` (the floorplan's trunk estimate) still
  models the fixed tap rows.
