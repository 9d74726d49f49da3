Run r04: one uninterrupted ``make signoff`` from a clean checkout
=================================================================

``make signoff FLOW_THREADS=10`` ran once, in a fresh clone of commit
02f197d with an empty ``build``, from 19:05 to 22:39 UTC (3 h 34 min):
synthesis (123,187 cells, with small arrays mapped word by word), scan,
the clock tree with wide clusters and leaves split (record c05), global
and detailed routing, the reordered repair stage (antenna round, repair,
antenna round), fill, GDS, the whole ``signoff run`` in both modes with
``--record`` (``runs/signoff.csv``) and all of the project's own scripts.
``make views`` followed in the same clone. The excerpt is
``r04_signoff_excerpt.txt``.

Stage figures (ss, estimates): clock-tree balancing target 3.830 ns with
1,537 delay buffers; global route 2,163 overflows (met1 1,338), WNS
-1.264 ns on global-route parasitics; detailed route 0 violations, 1,203
antenna nets before its round and 199 after; repair stage: 55 antenna nets
after its first round, setup -1.400 ns on the platform's extraction, 1,070
buffers from ``repair_design``, 2,536 nets rerouted with 0 violations, 383
antenna nets before the last round and 32 after, and at its end -2.391 ns
with 2,314 slew misses.

Verdict: SIGNOFF FAIL, 21 checks pass. Failed: ``slack`` (setup -3.367 ns
at ss in ``func``, 65 endpoints, and hold -0.050 ns at ff and -0.036 ns at
tt, which had no pending row), ``routing`` and ``drc`` only through stale
pending rows (the router's check and m5.2 are clean now). Open:
``antenna`` (32 nets), ``clocks`` (clock-pin slew 313 ps at tt, 715 pins
over), ``electrical`` (2,651 slew and 135 capacitance misses at ss) and
``rtl`` (517 registers). LVS, gatesim, equiv, crossings, IR and power
pass. Own scripts: insertion 4.553 ns and skew 0.766 ns at ss (fail);
trunk segments 1,062 and padding 162 (fail), reserved tracks pass; cell
count 123,187 against 40,000 (fail), utilization 45.00% (pass); scan
shift through 9 chains and the four-state reset run pass.

What it decided: the flow runs from a clean checkout to a sign-off report
in one invocation. Its repair stage is the one that trial e01 found
wrong after this run had started: the resizer had no estimate for the
nets it changed, so the timing and electrical figures are worse than
r03's. Commit a7018a6 corrects it, and trial e02 ran the corrected stage
on this run's route (setup -0.233 ns, slew 600, capacitance 4, antenna
25, clock-pin slew 660 pins). The next full run starts from that commit.
