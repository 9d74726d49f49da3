Runs
====

Each row is one run of the flow or of the sign-off command. Slack figures
are at the ss corner (1.60 V, 100 C) in ``func`` unless the row says
otherwise. Figures from a placed database use estimated wires and rest on
the SRAMs' typical-only Liberty with a 10% derate, so they are estimates.
A record (``.rst``) beside this page explains each run that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - s01 synthesis, ABC area script
     - 9b13edf
     - synthesis
     -
     -
     -
     -
     -
     - 894,000 (161,179 cells)
     - :doc:`s01_synthesis_scripts`
   * - s02 synthesis, default ABC script and adder map
     - 9b13edf
     - synthesis
     -
     -
     -
     -
     -
     - 744,000 (77,802 cells)
     - :doc:`s01_synthesis_scripts`
   * - p01 first placement
     - 588203f
     - detailed placement, after repair_design
     - -3.408
     - -268.9
     -
     -
     -
     - 3,798,582 (with macros)
     - :doc:`p01_first_placement`
   * - p02 placement after pipelining
     - 8262073
     - detailed placement
     - 1.236
     - 0.0
     - -0.324 (ff, ideal clocks)
     -
     -
     - 3,721,305 (with macros)
     - :doc:`p02_pipelined_placement`
   * - c01 trial clock tree
     - 8262073
     - clock tree, repaired
     - -2.461
     -
     - 0.100
     -
     -
     -
     - :doc:`c01_trial_clock_tree`
   * - g01 trial global route
     - 8262073
     - global route, not converged
     -
     -
     -
     - 8,066
     -
     -
     - :doc:`g01_trial_global_route`
   * - p02b placement, synchronizer stages stitched in order
     - af84d9b
     - detailed placement
     - -1.098
     -
     - -0.27 (ff, ideal clocks)
     -
     -
     -
     - :doc:`p03_lower_density`
   * - p03 placement at density 0.3
     - 8262073
     - detailed placement
     - -0.523
     - -6.2
     - -0.182 (ff, ideal clocks)
     -
     -
     - 3,770,862 (with macros)
     - :doc:`p03_lower_density`
   * - g02 global route at density 0.3
     - 8262073
     - global route, stopped with overflow (count not printed)
     - -3.689 (after the trial tree)
     -
     - -0.252
     - not known
     -
     -
     - :doc:`g02_lower_density_route`
   * - c02 clock gates cloned at the taps
     - 440b02d
     - clock tree, repaired
     - +0.003
     -
     - 0.100
     -
     -
     -
     - :doc:`c02_clock_gates_at_taps`
   * - g03 global route after gate cloning
     - 440b02d
     - global route, not converged
     -
     -
     -
     - 6,161
     -
     -
     - :doc:`g03_route_after_gate_cloning`
   * - c03 balanced clusters below the taps
     - eefe8ca
     - clock tree, repaired
     - +0.040
     -
     - 0.100
     -
     -
     -
     - :doc:`c03_balanced_clusters`
   * - g04 global route after the balanced tree
     - c8dea9b
     - global route, not converged
     -
     -
     -
     - 7,004
     -
     -
     - :doc:`g04_route_after_balanced_tree`
   * - g05 congestion map of the g04 database
     - c8dea9b
     - global route, three iterations, map read back
     -
     -
     -
     - 22,110 (three iterations)
     -
     -
     - :doc:`g05_congestion_map`
   * - p04a thin outer bands, density 0.45
     - working tree of d8f36ba
     - detailed placement
     - -1.056
     - -36.8
     - +0.100 (ff, ideal clocks)
     -
     -
     - 3,816,488 (with macros)
     - :doc:`p04_thin_outer_bands`
   * - p04b thin outer bands, density 0.30
     - working tree of d8f36ba
     - detailed placement
     - -1.356
     - -62.8
     - +0.119 (ff, ideal clocks)
     -
     -
     - 3,852,068 (with macros)
     - :doc:`p04_thin_outer_bands`
   * - g06 global route of p04a
     - working tree of d8f36ba
     - global route, not converged
     -
     -
     -
     - 7,291
     -
     -
     - :doc:`g06_route_p04a`
   * - p05 profile macros at the east end
     - working tree of d8f36ba
     - clock tree, repaired
     - 0.000 (after tree; -0.536 placed)
     - -9.3 (placed)
     - +0.100
     -
     -
     - 3,825,447 (with macros)
     - :doc:`p05_profile_macros_east`
   * - g07 global route of p05
     - working tree of d8f36ba
     - global route, map read back
     -
     -
     -
     - 2,220 (met1 1,315, met3 770)
     -
     -
     - :doc:`g07_route_p05`
   * - p06 east pins in the channel, routability mode
     - working tree of d8f36ba
     - clock tree, repaired
     - +0.025 (after tree; -0.496 placed)
     - -11.2 (placed)
     - +0.100
     -
     -
     - 3,823,173 (with macros)
     - :doc:`p05_profile_macros_east`
   * - g08 global route of p06
     - working tree of d8f36ba
     - global route, map read back
     -
     -
     -
     - 1,942 (met1 1,188, met3 654)
     -
     -
     - :doc:`g08_route_p06`
   * - p07 wider east strip, reference padded
     - working tree of d8f36ba
     - clock tree, repaired
     - +0.050 (after tree; -0.904 placed)
     - -22.3 (placed)
     - +0.100
     -
     -
     - 3,826,031 (with macros)
     - :doc:`p05_profile_macros_east`
   * - g09 global route of p07
     - working tree of d8f36ba
     - global route with overflow; detailed route lost with the machine
     - -1.588 (global-route parasitics)
     -
     - +0.053
     - 1,637 (met1 940, met3 415)
     -
     -
     - :doc:`g09_route_p07`
   * - p08 placer padding two sites, density 0.40
     - working tree of d8f36ba
     - clock tree, stopped before repair
     - -3.6 (after tree, before repair)
     -
     -
     -
     -
     -
     - :doc:`p08_placer_padding`
   * - p09 placer padding two sites, density 0.60
     - c9e4294
     - placement; lost with the machine
     -
     -
     -
     -
     -
     -
     - :doc:`p08_placer_padding`
   * - p10 committed placement on a new machine
     - c9e4294
     - clock tree, repaired
     - +0.006 (after tree)
     -
     - +0.101
     -
     -
     - 3,836,461 (with macros)
     - :doc:`g10_route_p10`
   * - p10b the same at density 0.52
     - c9e4294
     - clock tree, repaired
     - 0.000 (after tree)
     -
     - +0.100
     -
     -
     - 3,848,411 (with macros)
     - :doc:`g10_route_p10`
   * - g10 global route of p10
     - c9e4294 and the map of 5477570
     - global route; antenna repair stopped on congestion
     - -1.584 (global-route parasitics)
     -
     - -0.031
     - 2,040 (met1 1,339, met3 480)
     -
     -
     - :doc:`g10_route_p10`
   * - g10b global route of p10b
     - c9e4294
     - global route; antenna repair stopped on congestion
     - -1.627 (global-route parasitics)
     -
     - -0.022
     - 2,601 (met1 2,018, met3 408)
     -
     -
     - :doc:`g10_route_p10`
   * - g11a global route of p10, met1 0.30 and met2 0.25
     - working tree of 5477570
     - global route
     -
     -
     -
     - 1,865 (met1 1,359, met5 169)
     -
     -
     - :doc:`g11_layer_adjustments`
   * - p11a and g11b first prefix adder (function)
     - 5477570
     - global route
     - -1.105 (global-route parasitics)
     -
     - +0.082
     - 2,422 (met1 1,501, met3 555)
     -
     -
     - :doc:`g11_layer_adjustments`
   * - r01 detailed route of g10, trial sign-off
     - working tree of f569f36
     - GDS; trial sign-off to gatesim (stopped there)
     - -1.104 (sign-off timing report, ss, ``func``)
     -
     - +0.119 (ff, ``func``)
     - 2,040 at global route
     - 0 routing; KLayout DRC and LVS pass; 29 antenna nets
     - 7,130,732 with fill and decap
     - :doc:`r01_first_detailed_route`
   * - p11 placement and tree of the kept-term adder
     - f569f36
     - clock tree, repaired
     - +0.003 (after tree)
     -
     - +0.101
     -
     -
     - 3,879,648 (with macros, at global route)
     - :doc:`r02_full_flow`
   * - g12 global route of p11
     - 5fc20ee
     - global route with overflow
     - -1.240 (global-route parasitics)
     - -33.9
     - +0.068
     - 2,954 (met1 2,226, met3 466)
     -
     -
     - :doc:`r02_full_flow`
   * - r02 detailed route, fill, GDS and the whole sign-off
     - 5fc20ee (stages), 4c3af39 (sign-off)
     - GDS and ``signoff run``, both modes
     - -0.401 (sign-off, ss, ``func``)
     - -7.8
     - met at every corner
     - 2,954 at global route
     - 28 after the last router pass; 7 in sign-off's routing check
     - 7,150,061 with fill and decap
     - :doc:`r02_full_flow`
   * - c04 smaller leaf clusters (trial on r02's placement)
     - working tree of 7483a68's parent with the trial tree
     - clock tree, stopped at repair
     -
     -
     -
     -
     -
     -
     - :doc:`c04_smaller_leaf_clusters`
   * - r03 clean-checkout build with the repair stage, GDS and the whole sign-off
     - 7483a68 (to detailed route), 860f730 (repair stage on)
     - GDS and ``signoff run``, both modes
     - -0.319 (sign-off, ss, ``func``)
     - -3.9
     - +0.023 (ff)
     - 2,930 at global route
     - 2 in sign-off's routing check; KLayout DRC 2 (m5.2, npc.2); LVS no fault
     - 7,150,781 with fill and decap
     - :doc:`r03_clean_checkout`
   * - c05 wide clusters and leaves split (five trees on r03's placement)
     - working tree of c0ca469
     - clock tree, repaired
     - +0.034 (tree E, placement parasitics)
     -
     - +0.100
     -
     -
     -
     - :doc:`c05_split_wide_leaves`
   * - e01 repair stage between two antenna rounds (on r03's route)
     - c0ca469
     - repair stage
     - -1.349 (platform extraction, ``func``)
     - -48.9
     - +0.039
     -
     - 2 route violations; 18 antenna nets
     -
     - :doc:`e01_repair_stage_order`
   * - g13 soft blockages in the strips beside the macros
     - patch on c0ca469
     - global route
     - -0.778 (global-route parasitics)
     - -93.8
     - +0.061
     - 2,892 (met1 1,629, met3 661)
     -
     -
     - :doc:`g13_edge_strip_blockages`
   * - r04 one uninterrupted clean-checkout ``make signoff``
     - 02f197d
     - GDS, ``signoff run`` in both modes, own scripts, views
     - -3.367 (sign-off, ss, ``func``)
     - -53.4
     - -0.050 (ff)
     - 2,163 at global route
     - 0 in sign-off's routing check; KLayout DRC 1 (npc.2); LVS no fault
     - 1,188,880 (cell area, sign-off)
     - :doc:`r04_clean_run`
   * - e02 corrected repair stage on r04's route
     - a7018a6
     - final database (no GDS); sign-off parasitics, slack, clocks, electrical, antenna
     - -0.233 (sign-off, ss, ``func``)
     - -2.7
     - +0.022
     - (r04's)
     - 0 after the last route; 25 antenna nets
     -
     - :doc:`e02_repair_with_estimates`
   * - c06 clock tree trials on r05's placement (six trees, before balancing)
     - aadfa02 and trial copies of ``flow/cts.tcl``
     - clock tree, before balancing
     -
     -
     -
     -
     -
     - latest group 3.766 to 5.516 ns (base 3.891)
     - :doc:`c06_clock_breakdown`
   * - g14a-d global-route trials on r05's tree (top rows free, no met5 over macros)
     - working tree of aadfa02
     - global route
     -
     -
     -
     - 1,143 (g14c; r05 2,163)
     -
     -
     - :doc:`g14_macro_routing`
   * - g14 npc.2 check of r05's placement, and2_0 padded
     - working tree of aadfa02
     - detailed placement, legalized again
     -
     -
     -
     -
     - npc.2 1 to 0 (cells only, before fill)
     -
     - :doc:`g14_npc2_padding`
   * - r05 full flow of the corrected repair stage
     - aadfa02
     - GDS; sign-off subset (parasitics, slack, clocks, electrical, antenna)
     - -0.233 (sign-off)
     - -2.7
     - +0.022
     - 2,160 at global route
     - 0 in the detailed route; 25 antenna nets
     - 123,187 cells after synthesis
     - :doc:`r05_baseline_run`
   * - g15 macro top edges below a gcell boundary, outline fixed
     - c367bef with ``snap_top`` changed
     - global route
     -
     -
     -
     - 1,500 (r06: 1,329)
     -
     -
     - :doc:`g15_macro_top_edges`
   * - e03 three antenna rounds with legalized diodes on r05's repair route
     - dbae049 (last stage only)
     - final database (no GDS); sign-off parasitics, slack, clocks, electrical, antenna
     - -0.221 (sign-off)
     - -1.6
     - -0.040 (ff)
     - (r05's)
     - 4 antenna nets; padding 0
     -
     - :doc:`e03_antenna_rounds`
   * - r06 the fixes of r05 and the trials; repair stage stopped (DRT-1231), judged before repair
     - 815048c (repair stage again by hand at 8196665)
     - detailed route; finishing stage on the database before repair, no GDS; sign-off subset
     - -0.172 (sign-off, before repair)
     - -1.1
     - +0.019
     - 1,329 at global route
     - 0 in the detailed route; 181 antenna nets
     - 123,896 cells after synthesis; die 7,753,870 um2 (over)
     - :doc:`r06_fixes_run`
   * - e05 repair-stage routes with the stored access points cleared, on r06's databases
     - 8196665 with the clearing added (trial folder)
     - antenna round's detailed route: stopped (DRT-1231, same pin as r06); repair stopped before its route
     -
     -
     -
     -
     -
     -
     - :doc:`e05_cleared_access_points`
   * - e06 repair stage with every net routed again from its guides, on r06's extracted route
     - b023675 (trial folder)
     - repair route 0 violations; first in-process antenna round 265 to 60 nets; second round stopped (DRT-0206), no database
     -
     -
     -
     -
     - 0 after the first round
     -
     - :doc:`e06_full_reroute`
   * - r07 release run of 1.0: the whole flow, sign-off and views
     - 9246114 (stages before the repair built at f1e5b31 with the same inputs)
     - GDS, full sign-off (SIGNOFF FAIL: stale pending rows; antenna, electrical, clocks, rtl open), views
     - +0.082 (sign-off)
     - 0
     - +0.065 (ff)
     - 1,401 at global route
     - 0 markers; 71 antenna nets
     - 123,896 cells after synthesis; die 7,732,048 um2
     - :doc:`r07_release_run`
   * - c07 routed clock tree by layer and level, on r07's databases (no run)
     - 9246114 (r07's databases read only)
     - analysis: the tap nets of the latest and earliest sinks routed on met2 and met3 against met4 and met5 guides
     -
     -
     -
     -
     -
     -
     - :doc:`c07_routed_tree_layers`
   * - e07 repair stage with leftover fixes and four antenna rounds, on r07's extracted route
     - this row's commit (trial folder)
     - GDS; sign-off subset (antenna, electrical, slack, clocks)
     - +0.101 (sign-off)
     - 0
     - +0.072 (ff)
     -
     - 3 antenna nets (sign-off)
     -
     - :doc:`e07_leftover_fixes_four_rounds`
   * - c08 tree-stage and trunk-route trials, and trial t08 (trunk-first route stage), on r07's placed database
     - b6861e4 (trial folders)
     - tree stage; detailed route of the trunk nets alone; t08 stopped in its second route call
     -
     -
     -
     - 1,558 at global route
     -
     -
     - :doc:`c08_trunk_route_trials`
   * - r08 full sign-off of the repair stage of 705bbc7 (stages to the detailed route from r07)
     - b540fa8
     - sign-off, views
     - +0.102 (sign-off)
     - 0
     - +0.072 (ff)
     - 1,401 at global route (r07's)
     - 0 markers; 3 antenna nets
     - 123,896 cells after synthesis; die 7,732,048 um2
     - :doc:`r08_repair_stage_run`
   * - e08 repair margins and SRAM outputs near their limit, on r08's extracted route
     - 800fcce (r08's databases read only)
     - repair only (no route)
     -
     -
     -
     -
     -
     -
     - :doc:`e08_repair_margins`
   * - r09 full run from a clean checkout (rtl change, repair margins, SRAM outputs near their limit)
     - a61dbce
     - sign-off, views
     - -0.105 (sign-off, one endpoint)
     - -0.105
     - -0.020 (ff, two endpoints)
     - 1,746 at global route
     - 0 markers; 14 antenna nets
     - 1,249,043 (sign-off); 123,750 cells after synthesis
     - :doc:`r09_clean_checkout_run`
   * - f10 closure stage on r09's repair result (kit extraction per corner, clock nets split, reroute, three antenna rounds), full sign-off
     - 79a7284
     - sign-off
     - -0.301 (sign-off, 8 endpoints)
     - -1.089
     - -0.065 (ff, 18 endpoints)
     - 1,746 at global route (r09's)
     - 0 markers; 0 antenna nets
     - 1,258,840 (sign-off)
     - :doc:`f10_closure_stage`
   * - f11 timing repair step on f10's route (sizing, pin swaps, 6 hold buffers), full sign-off
     - 662cd06 (step); closure of 79a7284
     - sign-off
     - +0.002 (sign-off)
     - 0
     - +0.030 (ff)
     - 1,746 at global route (r09's)
     - 0 markers; 0 antenna nets
     - 1,259,180 (sign-off)
     - :doc:`f11_timing_eco`
   * - f12 timing repair step with repair_design on the routed extraction, on f10's route (and a second pass)
     - 966f4fe (step); closure of 79a7284
     - step's route and the kit's extraction; no sign-off
     - +0.019 (step report, ss); second pass +0.046
     -
     - +0.030; second pass +0.037
     - 1,746 at global route (r09's)
     - 5 antenna nets; second pass 0
     -
     - :doc:`f11_timing_eco`
   * - f13 timing repair step with slew leftovers split by location, on f10's route
     - b7ca9aa (step); closure of 79a7284
     - step's route and the kit's extraction; no sign-off
     - +0.018 (step report, ss)
     -
     - +0.030
     - 1,746 at global route (r09's)
     - 1 antenna net after two rounds
     -
     - :doc:`f11_timing_eco`
   * - f14 (step of 231a2e5 on f10's route) and r10 (make signoff, clean clone of 90485bf): ended by a machine stop
     - 231a2e5; 90485bf
     - none (r10 reached the repair stage's reroute)
     -
     -
     -
     -
     -
     -
     - :doc:`f11_timing_eco`
   * - r11 full run from a clean checkout (closure stage, timing step, slew leftovers split by location)
     - 231a2e5
     - sign-off, views
     - +0.102 (sign-off)
     - 0
     - +0.033 (ff)
     - 1,740 at global route
     - 0 markers; 3 antenna nets
     - 1,260,890 (sign-off)
     - :doc:`r11_clean_checkout_run`
   * - r11 sign-off again with the pending file of 95f940b (no new build)
     - dc5e1d0 (checks); r11's build
     - sign-off: SIGNOFF OPEN, 26 passing
     - +0.102
     - 0
     - +0.033 (ff)
     - 1,740 at global route
     - 0 markers; 3 antenna nets (pending)
     - 1,260,890
     - :doc:`r11_clean_checkout_run`
   * - f15 final ECO stage on r11's timing-step result
     - 586aa80
     - sign-off
     - +0.111 (sign-off)
     - 0
     - -1.071 (ss), -0.413 (ff): a moved SRAM clock buffer behind a clkbuf_2
     - 1,740 at global route (r11's)
     - 0 markers; 0 antenna nets
     - 1,264,396 (sign-off)
     - :doc:`f15_final_eco`
   * - f16 final ECO stage, moves only behind strong drivers, on r11's timing-step result
     - b5d8eca and the move rule of the commit that adds its record
     - sign-off (size, equiv, gatesim synthesis item run apart)
     - +0.112 (sign-off)
     - 0
     - -0.027 (ff, 3 scan shift endpoints)
     - 1,740 at global route (r11's)
     - 0 markers; 0 antenna nets
     - 1,264,888 (sign-off)
     - :doc:`f15_final_eco`
   * - f17 final ECO stage with a 0.08 ns hold margin, on r11's timing-step result
     - 5b3dfd8
     - sign-off of slack, electrical, clocks and antenna only
     - +0.112 (sign-off)
     - 0
     - +0.033 (ff)
     - 1,740 at global route (r11's)
     - DRC not run; 0 antenna nets
     -
     - :doc:`f15_final_eco`
   * - f18 final ECO stage with repeaters round macros, diodes moved with their loads and the trunk move, on r11's timing-step result
     - this row's commit
     - sign-off of slack, electrical, clocks and antenna, then of DRC and LVS
     - +0.069 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 1,740 at global route (r11's)
     - 0 markers, LVS clean; 0 antenna nets; 0 slew pins
     -
     - :doc:`f15_final_eco`
   * - r12 make signoff from a clean clone (stopped)
     - 3b6aae0
     - stopped in the repair stage (5_3) after 1 hour 16 minutes, to give the machine to r13; no result kept
     -
     -
     -
     - 1,740 at global route (as r11)
     -
     -
     -
   * - r13 make signoff from a clean clone (stopped)
     - 37a0704
     - stopped in the repair stage (5_3) after 1 hour 54 minutes, for r14; first routed database read by the clock report
     - -2.971 at global route
     -
     - +0.023 at global route
     - 1,446 at global route
     -
     -
     - :doc:`c09_sink_placed_taps`
   * - r14 make signoff from a clean clone (stopped)
     - 2da4e5a
     - stopped after its detailed route and first antenna round (1 hour 17 minutes), for r15; routed clock figures read from that database
     -
     -
     - +0.067 at global route
     - 1,558 at global route
     -
     -
     - :doc:`c09_sink_placed_taps`
   * - r15 make signoff from a clean clone, ended in its final ECO stage with the machine, no sign-off
     - f896130, moved to bbe20f6 in its detailed route stage and to 75e1d59 after its closure stage
     - final ECO stage, where it ended (the timing ECO stage's first try stopped on a buffer name, fixed in 75e1d59); timing ECO result read 2.958 to 3.412 ns at ss, skew 0.454 ns, setup +0.305, hold +0.080 (the flow's kit extraction); closure stage's result 2.909 to 3.420 ns, skew 0.511 ns; detailed route read 2.699 to 3.473 ns at ss on the kit's max extraction (skew 0.775 ns); closure stage's balance step predicted 2.961 to 3.361 ns, setup +0.077 and hold +0.080 after its repair, on the extraction before its route
     -
     -
     -
     - 1,507 at global route
     -
     -
     - :doc:`c09_sink_placed_taps`, :doc:`c10_routed_clock_balance`
   * - c09 tree stage with taps placed from the sinks and column buffers on the spine (trials a to d), and trial g1 (tree and global route stages), on r11's placed database
     - this row's commit
     - tree stage; g1 to global route
     - -2.971 at global route (g1)
     -
     - +0.023 at global route (g1)
     - 1,446 at global route (g1)
     -
     -
     - :doc:`c09_sink_placed_taps`
   * - c10 trial b1: core clock balance on the routed extraction (flow/clock_balance_routed.tcl) on r14's first routed database, then routed and extracted again
     - this row's commit
     - detailed route of the 218 new delay buffers (0 violations), kit's max extraction, clock report
     -
     -
     -
     - 1,558 at global route (r14's)
     - 0 route violations
     -
     - :doc:`c10_routed_clock_balance`
   * - t1 trial of the flow of a6f2d63 (met5 keep-out, SRAM inputs at 0.2 ns) on the RTL before the A/321 repairs, in a clean clone
     - a6f2d63
     - detailed route with its antenna round; stopped in its repair stage's route (3 met1 shorts after 40 iterations)
     -
     -
     -
     - 1,440 at global route (met1 647, met2 171, met3 498, met4 54, met5 70)
     - 0 route violations; 0 signal shapes on met5
     -
     - this row
   * - r16 make signoff from a clean clone: the A/321 decoding, crossing, abort and TIMING repairs, the met5 keep-out and SRAM inputs at 0.2 ns; later stages pulled forward to de25a73; no final ECO stage (its database lost), the met5 clean-up run by hand on the timing ECO stage's database
     - e44ef2d to de25a73
     - SIGNOFF FAIL, 25 passed; failed antenna (25 nets), clocks (clock-pin slew at tt, 9 pins), electrical (98 slew misses at ss, 92 of them clock trunk column inputs; 6 SRAM outputs over capacitance); DRC 0, LVS clean; clock report 3.249 to 3.672 ns, skew 0.423 ns; SRAM inputs 0 over 0.2 ns; 0 signal shapes on met5
     - +0.029 (sign-off)
     - 0.000
     - +0.077 at ff (sign-off)
     - 2,241 at global route; 2,036 and 2,120 in the repair and closure stages' new global routes
     - 0 route violations after the met5 clean-up; 7,687 trunk segments off met4 and met5
     -
     - :doc:`r16_a321_layout`
   * - r16f the final ECO stage of de25a73 again on r16's timing ECO database (one antenna round), in a copy of the r16 clone
     - de25a73
     - SIGNOFF FAIL, 26 passed; failed antenna (5 nets), electrical (94 slew misses at ss, 92 of them clock trunk column inputs; 6 SRAM outputs over capacitance); clocks pass; clock report 3.254 to 3.961 ns, skew 0.708 ns; 3 met5 shapes on a fabric clock leaf net
     - +0.063 (sign-off)
     - 0.000
     - +0.068 at ff (sign-off)
     - as r16
     - 0 route violations after the met5 clean-up; 7,923 trunk segments off met4 and met5
     -
     - :doc:`r16_a321_layout`
   * - r16g the final ECO stage of 440f110 (trunk branches, buffers beside SRAM outputs over their capacitance) on r16's timing ECO database, one antenna round, the met5 clean-up of 252a93a; sign-off at 84a9ce7
     - 440f110 to 84a9ce7
     - SIGNOFF FAIL, 21 passed; electrical and clocks clean (failed only on stale pending rows); antenna 4 nets; routing, DRC and LVS fail on the clean-up's 36 route violations at one reference generator spot; clock report 3.225 to 3.919 ns, skew 0.695 ns; 0 signal shapes on met5
     - -0.012 (sign-off, 1 endpoint)
     - -0.012
     - +0.036 at ff (sign-off)
     - as r16
     - 36 route violations after the met5 clean-up; 7,893 trunk segments off met4 and met5
     -
     - :doc:`r16_a321_layout`
   * - r17 the flow of e9b40da to its timing ECO stage (stopped after one antenna round), then the final ECO stage of a047690 (reroute of nets along macro obstructions, SRAM outputs buffered near their limit) in a fresh clone
     - e9b40da to a047690
     - SIGNOFF FAIL, 22 passed; LVS macro items and SRAM output capacitance pass; routing, DRC and LVS clean; failed electrical (1 pin at 0.818 ns slew at ss, the rerouted net's load) and stale pending rows; antenna 2 nets; clock report 3.212 to 4.086 ns, skew 0.874 ns; 9 signal shapes on met5 on 3 nets
     - +0.075 (sign-off)
     - 0.000
     - +0.083 at ff (sign-off)
     - as r16
     - 0 route violations after the clean-up; 7,745 trunk segments off met4 and met5
     -
     - :doc:`r17_macro_crossing`
   * - r18 the flow of 71c0cfa and 3b9d292 (the final ECO stage's leftover passes) in a fresh clone; ended in the closure stage's detailed route
     - bbdd5cb to 3b9d292
     - closure stage (5_4), not ended; the final ECO stage's check failed on its first detailed route (3,296 violations) and on its repair stage's result (313)
     - -0.089 (flow's kit extraction of the repair stage)
     -
     - +0.077 at ff (same)
     - 2,241
     - 0 route violations after the first detailed route
     -
     - :doc:`r18_leftover_passes`
   * - r19 the flow of 3b9d292 in a fresh clone
     - 3b9d292
     - closure stage (5_4), running; its detailed route was at 7,827 violations at 11:26 UTC
     -
     -
     -
     - 2,241 (met1 914, met2 316, met3 802, met4 49, met5 160)
     -
     -
     - :doc:`r19_leftover_passes`
