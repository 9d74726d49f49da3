Run r05: the corrected repair stage in a full flow
===================================================

Run r05 was ``make signoff FLOW_THREADS=8`` in a fresh clone of commit
aadfa02 (the flow of a7018a6 with the locked limits copied again) with an
empty ``build``, started at 00:12 UTC. The flow reached GDS at 02:19
(2 h 07 min, beside other runs). Its full sign-off was then stopped to
give its cores to run r06, and a subset was run on its database:
``signoff run --only parasitics,slack,clocks,electrical,antenna -j 3 -D
build=...`` (about 22 minutes). The other sign-off checks were not run on
r05. Timing figures rest on the SRAMs' typical-only Liberty and are
estimates.

r05 repeated trial e02 exactly, since e02 had run the same repair stage on
the same route: synthesis gave 123,187 cells, global route 2,160
overflows, the detailed route 0 violations after its antenna round (1,203
nets with antenna violations before it, 199 after), and the repair stage
the same counts as e02.

.. list-table::
   :header-rows: 1

   * - Check
     - r05 (sign-off subset)
   * - setup, ``func``, ss
     - -0.233 ns, 23 of 23,027 endpoints, ``u_transform/inverse`` to
       ``u_rotation_rom_p/cosine[8]``
   * - hold, worst corner
     - +0.022 ns
   * - slew misses at ss, tt
     - 600 (worst ``ANTENNA_26/DIODE`` 3.257 ns), 37
   * - capacitance misses at ss, tt
     - 4 (``u_capture/_1797_/Y`` 220.7 fF, ``u_p0/u_macro/dout1[5]``
       42.53 fF against 27.56), 2
   * - clock-pin slew at tt
     - 317 ps, 660 of 11,036 pins over 150 ps
   * - antenna
     - 25 nets, worst ``w_p0_addr[11]`` on met5 (ratio 7,880 against
       5,781)

The project's scripts on r05's databases:

* ``scripts/clock_report.tcl`` on the repair stage's input
  (``5_3_eco_antennas.odb`` and the platform's extraction): insertion
  3.529 to 4.072 ns, skew 0.543 ns. The latest sink's path is traced
  level by level in record c06.
* ``scripts/check_rules.py`` on ``6_final.odb``: padding 91 occupied
  sites (all the last antenna round's diodes), reserved tracks pass. The
  trunk rule first read 772 segments on 294 trunk nets: an antenna diode
  on a trunk net counted as a load that is not a clock cell and ended the
  walk there. With diodes left out of the loads (commit 382119a) it reads
  6,497 segments off met4 and met5 on 2,205 trunk nets, and 2,907 pin
  landings inside cells exempt. The figures of runs r03 and r04 (840 to
  1,081 segments) had the same fault.

What it decided: the repair stage of a7018a6 is reproducible in a full
run, and its misses are those of e02. Run r06 took the fixes that came
out of them: the ``inverse`` copies, kept registers for the rtl check,
the repair margins for the diodes, smaller leaves, and the global route
without met5 over the macros.
