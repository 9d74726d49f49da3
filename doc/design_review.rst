Design review
=============

The plan was reviewed before any design work by reading the requirements,
the plan, the kit's SRAM and cell views and the sign-off documentation.
A second reading of the plan added the cases R15 to R18, and a reading of
the design against ATSC A/321 and the block's own rules added R19 to R24.
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are the ``+test=`` runs of
``tb/bootstrap_detector_tb.sv``, and flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Magnitudes written in place over 1024 contiguous words overwrite
       operands of the last inverse stage that are not yet read (word 512
       holds lags 1024 and 1025 after butterfly 1, but butterfly 512 reads
       its address).
     - serious
     - Word j is written at address j below 512 and at 512 + j from 512 up.
       Each word is written after its address is read, and the two writes of
       a cycle fall in different macros.
     - Bench ``workload`` (decisions and first path against the model);
       assertion in ``transform_engine`` that no stage-11 write precedes the
       read of its address.
   * - R2
     - After a reset of one domain alone the core and the registers hold
       different configurations, so every bootstrap is missed with no status.
     - serious
     - Every configuration register is sent to the core again after either
       reset, and the core waits in acquisition idle until the set arrives.
     - Bench ``resets``: non-default configuration, each reset alone in
       mid-traffic, then a bootstrap that needs the written values.
   * - R3
     - An AHB-Lite transfer in the first cycle after ``fabric_rst_n`` rises
       meets registers still held by an internal synchronizer and is dropped.
     - serious
     - ``fabric_rst_n`` is HRESETn, released synchronously by the chip, with no
       internal synchronizer, and timed by recovery and removal.
     - Bench ``resets`` (write and read in the first cycle after each reset);
       sign-off recovery and removal slack.
   * - R4
     - At 12 lanes an odd start needs 7 magnitude words, three of them in one
       W macro with two ports.
     - serious
     - The first row of each candidate takes two cycles at 12 lanes, and
       later rows keep the previous row's last word.
     - Not built: ``LANES`` is 10, chosen by cell count (specification,
       Sizes), so the 12-lane path has no run in the testbench.
   * - R5
     - A frequency error beyond 1.5 kHz leaves a whole-bin offset, and the
       initial symbol's inverse transform shows no peak.
     - serious
     - The B-A phase selects the whole-bin offset nb, applied as an index
       offset of the reference, and the initial inverse waits for it.
     - Bench ``review`` with the ``cfo_wide`` case (both signs).
   * - R6
     - The reserved met4 tracks cannot be clear at the SRAM pin edges,
       because the macros' met4 pins are off the track grid.
     - serious
     - A 2 um pin-access strip beyond each macro's top and bottom edges is
       exempt and reported with its count.
     - Rules script on the routed database, and once on a database with a
       wire on a reserved track, which it must fail.
   * - R7
     - The B-A check was timed from the end of A, which is unknown when the
       chain starts at the C-A crossing.
     - moderate
     - Peak search over samples n + 504 to n + 1023; the blind interval after
       a false alarm is up to 1543 samples.
     - Bench ``noise`` and ``review`` with the ``false_alarm`` case.
   * - R8
     - After a reset or a completed bootstrap the C-A sum subtracts stale
       contents of W.
     - moderate
     - The sum is cleared and its subtraction suppressed for 520 samples after
       every reset and release of W; detection waits 2568 samples after a
       core reset.
     - Sign-off gate-level runs from random and all-ones starts; bench
       ``review`` with two bootstraps back to back.
   * - R9
     - A forward stage starting 13 cycles after the window's last write reads
       index 0 in the cycle that overwrites it.
     - moderate
     - Index 0 is read within 12 cycles of the last write's slot.
     - Assertion in ``transform_engine``; SRAM models flag a read and write
       of one address in one cycle.
   * - R10
     - Profile rows beyond lag 575 hold undefined weights that add a false
       score.
     - moderate
     - Every row is written in full, with zero weight beyond lag 575.
     - Sign-off gate-level runs from all-ones memories, decisions against
       the model.
   * - R11
     - SRAM address and mask pins carry a 40 ps slew limit that no cell meets.
     - moderate
     - Address registers beside the pins, ``wmask0`` tied high, an SDC limit
       and listed macro pins with their reason.
     - Sign-off electrical check.
   * - R12
     - The block takes the whole 3% drop allowance.
     - moderate
     - None needed: the block has one level, and its edge pins are the only
       sources.
     - Sign-off ir.
   * - R13
     - The gaps between macro columns carry about 160 signals in about 160
       tracks at 80 um.
     - moderate
     - Gaps widened to 100 um, west strip narrowed to 100 um.
     - Global-route congestion map of the first routed run.
   * - R14
     - The clock path to the farthest leaf is about 5.4 mm, near the 3.5 ns
       insertion limit.
     - moderate
     - Trunk estimate at floorplan before CTS; above 3.2 ns the floorplan
       changes.
     - ``scripts/trunk_estimate.tcl`` at floorplan; insertion and skew script
       on the routed database.
   * - R15
     - The search grid of multiples of 8 misses the standard's shifts of
       8g + 4, so a shift of 804 is scored at 800 and 808 only.
     - serious
     - The relative shift is 8g + 4, with the signaling bits the Gray code
       of g, in the specification, model, stimulus and search.
     - Bench ``review`` with the ``shift_804`` case.
   * - R16
     - A configuration that changes under a running bootstrap mixes seeds
       and roots between symbols.
     - serious
     - The working configuration is loaded as one set, only in acquisition
       idle; a fabric reset aborts the bootstrap with no decision or vote.
     - Bench ``resets`` (fabric reset mid-bootstrap) and ``review`` (AHB write
       during a bootstrap).
   * - R17
     - The met4 exemption along the macros' side edges hides reserved tracks
       in the gaps that the chip's tuner wiring uses.
     - serious
     - Only the strips beyond the top and bottom edges are exempt; side
       strips are checked like any other area.
     - Rules script on the routed database.
   * - R18
     - After a reset of one domain alone the status registers and the
       ``wake`` pin disagree until a later bootstrap.
     - serious
     - After either reset the core sends its complete status, and
       ``STATUS_VALID`` reads 0 until that set arrives.
     - Bench ``resets``.
   * - R19
     - A bootstrap built to ATSC A/321 is not decoded: symbol 1 sent as 0xE0
       decodes as 0x82 with reliability 0, since the PN generator, the PN
       order, the B part's phase, the direction of the cyclic shift and the
       Gray mapping each differ from A/321.
     - serious
     - Each of the five follows A/321 (sections 5.2, 5.2.2, 5.3.2, 5.4 and
       5.4.1) in the specification, model and RTL.
     - Bench ``a321`` (a bootstrap built from A/321's formulas by
       ``tests/cases/scripts/make_a321_case.py``, not by the model), and the
       model's cases in every other run.
   * - R20
     - A configuration write whose set reaches the core in the cycle in which
       sample n is judged drops the crossing at n, and the chain then starts
       on the next rising edge (a signaling symbol) as a false alarm.
     - serious
     - Detection is gated only by the conditions that the specification
       names, so the set's arrival no longer blocks it.
     - Bench ``lost_crossing`` (writes completing 36.5 to 52.5 core cycles
       after the sample).
   * - R21
     - A fabric reset during a bootstrap is acted on only when the running
       step ends, up to about 15,000 core cycles later, and a repetition
       that rises 600 samples after the abort is missed.
     - serious
     - The transfer after a fabric reset stops the running transform,
       reference, profile, search and B-A check at once, releases W and
       restarts the C-A correlation. The specification bounds the answer.
     - Bench ``abort`` (resets swept over the chain, then a repetition
       after the refill) and ``resets``, both held to the specification's
       bound.
   * - R22
     - TIMING read between a second bootstrap's B-A check and its first
       decision mixes nb of the new bootstrap with f of the old one.
     - moderate
     - Both fields are taken together when the profile is done.
     - Bench ``timing``.
   * - R23
     - SRAM inputs held only to the design-wide 0.75 ns, while the SRAM
       Liberty characterizes input constraints only to 0.04 ns. r11's
       ``din0[30]`` of W3 read 0.900 ns.
     - moderate
     - The flow's SRAM Liberty copy holds every input to 0.2 ns, detailed
       placement buffers each input over 0.14 ns at its pin, and the repair
       stages meet the limit on extracted parasitics.
     - ``scripts/sram_pin_slew.tcl`` in ``make signoff``.
   * - R24
     - Every detailed route allows signals on met5, against the rule that
       met5 holds only power straps and clock trunks, and the only check ran
       on placed databases without wires.
     - moderate
     - Each detailed route obstructs met5 outside the trunks' corridors
       and first moves signal nets' met5 guides to met4
       (``flow/met5_keepout.tcl``), after routing again on met1 to met4 the
       signal nets with a guide along an SRAM's obstructed layers; antenna
       repair places diodes only; the
       final ECO stage ends by routing any signal net left on met5 again
       with met5 obstructed round it, in a process of its own
       (``flow/met5_cleanup.tcl``).
     - ``scripts/check_rules.py`` line ``LAYERS signal_layers`` on the final
       database in ``make signoff``.

Status
------

At commit f569f36 (RTL freeze) the bench runs named above pass, including
``review_cfo`` (R5, R15), ``review_alarm`` (R7, R16), ``resets`` (R2, R3,
R16, R18), ``noise`` (R7) and ``workload`` (R1), and the transform's
assertions for R1 and R9 hold in every run (``make bench-check``).

Run r02, the first whole ``signoff run`` on a routed database, adds:

* R8 and R10: the gate-level runs on the synthesized and the final
  netlist, from three random starts and from all ones, pass (gatesim, 24 of
  24 items).
* R11: the electrical check fails, but not on the SRAM address and mask
  pins, which are listed: it fails on slew elsewhere (2,949 pins at ss)
  and on P0's read-data load (132 fF). Open.
* R12: static drop 0.66% against 3%, with the edge pins as sources (ir
  passes).
* R13: the congestion maps of g10 and g12 show overflow at the reference
  generator, across P1 and along the south macro row, not in the gaps
  between macro columns; the gaps were widened to 133.86 um. Trial g14
  traced the overflow across P1 and the macro rows to the global router's
  first stage, which counted met5 over the macros for signal nets; with
  that capacity taken off, run r06 had 1,329 overflows against r05's
  2,160, none of g14c's inside a macro. The rest, at the reference
  generator and in the middle band, is open.
* R14: on extracted parasitics the core clock's insertion is 4.270 ns
  against 3.5 and its skew 0.781 ns against 0.6 (``scripts/clock_report.tcl``).
  Run r05 read 4.072 ns and 0.543 ns on the platform's extraction. Record
  c06 breaks the path down by level and shows that each trunk level drives
  about 0.5 pF; three tree changes did not bring it under the limit. Open.
* R6 and R17: the rules script on r02 finds 4 shapes of ``fabric_clk`` on
  reserved met4 tracks at its pin, outside the exempt strips, and fails, as
  it must on a database with a wire on a reserved track; 789 shapes are
  exempt in the strips beyond the macros' top and bottom edges only. Open.

Run r03, built by ``make signoff`` in a fresh clone, changes:

* R11: slew misses fall to 1,204 pins at ss, now worst at antenna diodes on
  long nets, and capacitance misses rise to 44, at long-wire repeaters and
  the macros' read data; the SRAM address and mask pins stay listed. Open.
* R12: static drop 0.66% on VPWR and 0.64% on VGND against 3%.
* R14: insertion 4.303 ns against 3.5 and skew 0.679 ns against 0.6.
  Open.
* R6 and R17: the reserved met4 tracks pass on r03 (0 shapes, 789 exempt),
  with the blockage from die edge to die edge.

Run r04, one uninterrupted ``make signoff`` from a clean checkout, changes:

* R11: slew misses rise to 2,651 pins at ss and capacitance misses to 135,
  from a repair stage that had no estimate for the nets it changed
  (record e01); trial e02 with the corrected stage: 600 and 4. The SRAM
  address and mask pins stay listed. Open.
* R13: 2,163 overflows, 889 of them inside macro footprints; soft
  blockages beside the macros made it worse (trial g13). Open.
* R14: insertion 4.553 ns against 3.5 and skew 0.766 ns against 0.6 at
  ss, with clock-pin slew misses down from 4,258 pins to 715 (record c05).
  Open.
* R6 and R17: the reserved met4 tracks pass (0 shapes, 778 exempt).

Run r07, the release run of 1.0 (commit 9246114), changes:

* R11: slew misses 652 pins at ss, worst (5.672 ns) at a diode on a net
  that is constant in the netlist and that ``repair_design`` leaves alone
  (trial e07 found the cause); capacitance misses 2, SRAM read data at
  30.4 fF against 27.56. Open.
* R12: static drop 0.723% on VPWR and 0.720% on VGND against 3%.
* R13: 1,401 overflows, at the reference generator and the search engine.
  Open.
* R14: insertion 4.546 ns against 3.5 and skew 1.150 ns against 0.6 on
  the sign-off extraction; clock-pin slew misses 110 pins at tt. Open.
* R6 and R17: the reserved met4 tracks pass (0 shapes, 787 exempt).

Trial e07 (this project's repair stage after r07, judged by a sign-off
subset, not a full run), changes:

* R11: slew misses 727 pins at ss, worst 1.623 ns on a clock tap net; the
  5.672 ns miss is gone; capacitance misses 1 (28.75 fF). Open.
* R14: insertion 4.560 ns and skew 1.153 ns; record c07 traces the loss
  to two tap nets routed on met2 and met3 against met4 and met5 guides.
  Open.

Trials c08 and t08 (record c08, on r07's placed database), change:

* R14: routing the trunk nets alone still put most of their wire on met1
  and met2 (110 and 116 mm of 368 mm); routed alone on met3 to met5 the
  long ones (50 um or more) cleared to 0 violations, on met4 and met5
  only they did not converge. Trial t08 made the met3-to-met5 trunk route
  the flow's route stage, but its second call, which routes the other
  nets around the trunks, ran about 30 times slower than r07's route and
  was stopped; the stage is withdrawn. No trial routed every trunk pin
  to met4 by via stacks alone on this placement, so the clock-trunk rule
  stays open as well. Open.

Record c09 (a new core clock tree: taps placed from the sinks, column
buffers on the spine, gate clones and cluster buffers driving their
registers directly, the delay chains made again on the global route) and
runs r13 to r15, changes:

* R14: the tree stage's balancing target fell from 3.949 to 3.067 ns and
  its delay buffers from 2,505 to 530. On the first routed database with
  the kit's max extraction: r13 2.967 to 3.809 ns (skew 0.843 ns), r14
  2.872 to 3.608 ns (0.736 ns), r15 2.699 to 3.473 ns (0.775 ns), so the
  insertion limit is met there for the first time and the skew is not.
  The skew comes from the detailed router, which moves parts of the trunk
  nets off the global router's layers by different amounts for different
  groups. Open.

Record c10 (the delay chains made again on the routed extraction,
``flow/clock_balance_routed.tcl``), changes:

* R14: trial b1 on r14's first routed database took the skew from 0.736
  to 0.421 ns (0.400 ns predicted) with 218 delay buffers and a 10-minute
  route of the changed nets; the latest sink stayed at 3.607 ns. The step
  runs in the closure, timing ECO and final ECO stages; in run r15's
  closure stage it read 2.694 to 3.472 ns and predicted 2.961 to 3.361 ns
  after removing 41 and adding 335 delay buffers.
