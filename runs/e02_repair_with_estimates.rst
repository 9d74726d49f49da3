Repair stage with estimates under the extraction (trial on r04's route)
=======================================================================

Trial e02 ran the repair stage of commit a7018a6 (the placement estimate
read before the extracted parasitics, long wires split at 1 mm) on run
r04's database after its first antenna round (``5_3_eco_antennas.odb``
and its SPEF, which the two commits make alike), then the last antenna
round and the finishing stage, at 3 and 4 threads in a folder of its own.
No GDS was streamed. It was judged by ``signoff run --only
parasitics,slack,clocks,electrical,antenna -D build=FOLDER`` (3 jobs),
``scripts/check_rules.py`` on its final database and
``scripts/clock_report.tcl`` on that run's ss parasitics. Its timing
figures rest on the SRAMs' typical-only Liberty: estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (sign-off)
     - r04 (stage report, old repair)
     - e02
   * - setup, ``func``, ss
     - -0.319 ns, 27 endpoints, TNS -3.9
     - -2.391 ns, TNS -39.7 (platform extraction)
     - -0.233 ns, 23 of 23,027 endpoints, TNS -2.7 (sign-off)
   * - hold, worst corner
     - +0.023 ns
     - -0.051 ns (platform extraction)
     - +0.022 ns (sign-off)
   * - slew misses at ss, tt, ff
     - 1,204, 394, 371
     - 2,314 at ss (stage report)
     - 600, 37, 10 (worst ``ANTENNA_26/DIODE`` 3.257 ns at ss)
   * - capacitance misses at ss, tt, ff
     - 44, 33, 16
     - 118 at ss (stage report)
     - 4, 2, 1 (worst ``u_capture/_1797_/Y`` 220.7 fF at ss)
   * - clock-pin slew at tt
     - 488 ps, 4,258 pins over
     -
     - 317 ps, 660 of 11,036 pins over
   * - core clock insertion and skew at ss
     - 4.303 ns, 0.679 ns
     -
     - 4.491 ns, 0.751 ns
   * - antenna nets
     - 45
     - 32
     - 25
   * - padded sites holding a cell
     - 840
     -
     - 91
   * - clock trunk segments off met4 and met5
     - 1,081
     -
     - 1,065

The repair itself (``flow/eco.tcl``): 197 buffers in 401 nets and 487
cells resized by ``repair_design``, 124 resized, 99 buffers and 2 clones
by setup repair, 26 hold buffers; 1,925 nets rerouted, with one route
violation after the repair's route and none after the last round.

What it decided: the estimate under the extraction is what the repair
stage needs, and the next full run takes commit a7018a6. The worst setup
path is still the transform's ``inverse`` register into the rotation
ROMs, and the worst slews are at the last round's diodes. The split tree
of c05 cut clock-pin slew at tt from 4,258 pins over to 660, but routed
insertion and skew grew (4.491 ns and 0.751 ns against 4.303 and 0.679).
