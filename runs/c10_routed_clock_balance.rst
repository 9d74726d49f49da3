c10: core clock balance on the routed extraction
=================================================

Question
--------

On its global route, the tree of commit 84c394b read a skew small enough
for the limit, but run r14's first routed database, with the kit's max
extraction, read the core clock's sinks at 2.872 to 3.608 ns at ss, skew
0.736 ns against 0.6 ns (record ``c09_sink_placed_taps``). The detailed
router puts parts of the trunk nets on other layers than the global
router chose, so each group's arrival moves by a different amount. The
earliest sinks were SRAM clock pins behind one delay buffer
(``u_capture/u_c1/u_macro/clk1`` at 2.872 ns). Can the groups' delay
chains be made again on the routed extraction, in a scripted ECO that
routes only a few micrometres of wire again?

What was done
-------------

``flow/clock_balance_routed.tcl`` (new) reads every core-clock group (a
cluster buffer, a gate clone or an SRAM clock buffer, with its chain of
``clkbuf_2`` delay buffers; the shared procedures are now in
``flow/clock_groups.tcl``), takes each group's earliest and latest sink
and its chain's own step on the extraction, and applies the global route
step's rule once: the latest group's arrival without its chain is the
target, each group's latest sink stays at least 0.05 ns under it and its
earliest sink is brought to no more than 0.4 ns under it. A buffer is
added between the chain and the group's pin, or removed next to the pin,
so that no trunk net changes its loads where the group has a chain.

Trial b1 (scratch folder, 2 threads, commit of this record): r14's first
routed database (``5_3_eco_antennas.odb``) and its extraction with the
kit's max rules, the step as above, the new buffers legalized with every
other cell locked, the incremental global route, a detailed route, the
kit's max extraction again (``flow/closure_extract.tcl``) and
``scripts/clock_report.tcl``.

Results
-------

Trial b1, at ss with the kit's max extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14, first routed database
     - b1, predicted by the step
     - b1, routed again and extracted
   * - delay buffers added
     -
     - 218 (window 0.4 ns; 471 at a window of 0.3 ns)
     - 218
   * - register clock pins (ns)
     - 3.038 to 3.608
     -
     - 3.187 to 3.607
   * - SRAM clock pins (ns)
     - 2.872 to 3.487
     -
     - 3.200 to 3.486
   * - all sinks (ns)
     - 2.872 to 3.608
     - 3.208 to 3.608
     - 3.187 to 3.607
   * - skew (ns)
     - 0.736
     - 0.400
     - 0.421

- The new buffers moved at most 9.1 um in legalization. The detailed
  route took 10 minutes at 2 threads and ended with 0 violations.
- The latest sink did not move (``u_reference/pn_table[1242]``, 3.607 ns,
  behind no delay buffer), so the step cannot lower the insertion: that
  is the trunk's (pin 0.585 ns, root 1.319, column 2.161, tap 2.791,
  gate clone 3.253, leaf buffer 3.594 on r14's tree).
- The earliest sink after the step is a register behind a gate clone and
  a leaf buffer (``u_transform/u_butterfly/extra_shift_in``, 3.187 ns),
  0.021 ns under the prediction.

Decision
--------

The step runs in the closure stage (``flow/closure.tcl``), the timing
ECO stage (``flow/timing_eco.tcl``) and the final ECO stage
(``flow/final_eco.tcl``), after each stage's clock splits and before its
timing repair, so that setup and hold are repaired on the changed
arrivals and the last clock change of the flow is balanced. In the
closure stage, whose repair can also buffer, the step moves the groups
the most; since that stage routes every net again, the two ECO stages
balance again on their own extractions, where only sizing repairs
setup.

Not done
--------

- No trial of the step inside the two stages; b1 ran it alone, with no
  timing repair after it. Setup and hold after the step were not read.
- The insertion limit (3.5 ns) is not helped by this step.
