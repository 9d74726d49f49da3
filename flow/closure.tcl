# Closure stage: the last repair, on the repair stage's routed result and the kit's extraction at each corner
# Run r09 (runs/r09_clean_checkout_run.rst) ended the repair stage with one setup miss at ss (-0.105 ns), two hold
# misses at ff (-0.020 ns), 14 nets over the antenna rule and 634 slew misses at ss, on sign-off's extraction. The
# repair stage timed the platform's single extraction, and its last antenna rounds, in a process of their own, stopped
# with DRT-1231. This stage reads the kit's max, nominal and min extraction of that result, one for each corner
# (flow/closure_extract.tcl), and on it:
#   1. splits the clock nets whose slew breaks the limit, except those that drive the trunk's own cells: 530 of r09's
#      634 slew misses at ss sat on ten trunk tap nets, each a clkinv_16 driving 46 to 86 delay buffers, gate clones and diodes spread over up to 1.4 by 1.0 mm,
#      and the clock pins over 150 ps at tt (152 in r09) on their leaf nets;
#   2. repairs the signal nets' slew and capacitance, then setup at ss and hold at ff, with small margins, since the
#      parasitics are now those of the kit's rules;
#   3. legalizes the new and changed cells.
# The Makefile then routes every net globally and in detail again, with the antenna rounds in the process of the
# detailed route, where they have always completed (flow/reroute_global.tcl, flow/reroute_detail.tcl), and extracts
# the result for the later stages and the reports.

set stage_input 5_3_eco.odb
set stage_sdc flow/sdc/bootstrap_detector_func.sdc
set stage_typical 1
source flow/load.tcl
source flow/met5_keepout.tcl
set ::rule_padding_only 1
source flow/padding.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Parasitics: the placement estimate first, for the nets that this stage makes, then each corner's extraction
estimate_parasitics -placement
set spef_base [file rootname $stage_input]
read_spef -corner slow $build/${spef_base}_max.spef
read_spef -corner typical $build/${spef_base}_nom.spef
read_spef -corner fast $build/${spef_base}_min.spef

# The limits that this stage aims under: 0.75 ns on every pin at every corner (the SDC), and 150 ps at the clock pins
# at tt (the requirements' clock slew limit). Each aim leaves a margin for the reroute and the antenna diodes.
set slew_aim_slow 0.55
set clock_pin_aim_typical 0.13

proc report_stage {tag} {
    puts "closure: $tag"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators > $::build/reports/5_4_closure_checks_$tag.txt
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 > $::build/reports/5_4_closure_timing_$tag.txt
    report_checks -path_delay min -fields {slew capacitance fanout} -digits 3 >> $::build/reports/5_4_closure_timing_$tag.txt
    puts "closure: $tag slew violations [sta::max_slew_violation_count], capacitance violations\
        [sta::max_capacitance_violation_count]"
}

# pins_over, db_net_of, strongest_master, drives_trunk and split_net
set split_report $build/reports/5_4_closure
source flow/split_nets.tcl

report_stage before

# 1. Signal repair
# insert_buffer stops with EST-0104 (inconsistent parasitics state) on the extraction as read; after repair_design it
# runs, as in the repair stage. Note each cell's master and place and each net's pin count first, to find what changed.
set before_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    dict set before_nets [$net getName] [llength [$net getITerms]]
}
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met4-met5
global_route -start_incremental -allow_congestion
# The test controls are set free for the repair, as for hold below: under the functional mode's case analysis the scan
# enable's nets and those that test_mode fixes are constant, and repair_design leaves constant nets alone, while the
# slew check reads them (the first trial of this stage on r09 left the scan enable's leaves at 0.93 ns).
proc free_test_controls {} {
    unset_case_analysis [get_ports scan_enable]
    unset_case_analysis [get_ports test_mode]
    set_input_delay {*}[at_mean_arrival core_clk] -max 5.0 [get_ports {scan_enable test_mode}]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_enable test_mode}]
}
proc hold_test_controls {} {
    set_case_analysis 0 [get_ports scan_enable]
    set_case_analysis 0 [get_ports test_mode]
}
free_test_controls
set extracted_over [pins_with_drivers [pins_over slow $slew_aim_slow 0]]
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 1000

# Signal nets that repair_design leaves over the aim
# In r09 these were the twiddle ROM's clkbuf_1 drivers of ten loads (1.37 ns at ss), which the repair stage's own
# fix does not size since it leaves clock cells alone, and o21ai_4 or clkbuf_16 drivers of long wires. A driver is set
# to the strongest cell of its kind. One that is already the strongest had a buf_8 halfway to its loads' centre in
# trial f10, and most of f10's 359 slew misses at sign-off were on those buffers' nets, whose loads lay in two or more
# places up to 500 um apart (trial f12, the timing repair step on f10's route: 1.05 ns on such a net); now its loads
# are split by location (split_net), each group far from the driver with a buf_8 at its centre.
# The pins are those over the aim now, and those that were over it on the extraction and still have the same driver
# (pins_with_drivers, unchanged_pins): a net that repair_design changed reads its estimate.
set buffered 0
set leftover [lsort -unique [concat [pins_over slow $slew_aim_slow 0] [unchanged_pins $extracted_over]]]
set resized [fix_signal_nets $leftover closure_slew_buffer closure_slew_net buffered]
puts "closure: signal nets over the aim after repair_design: $resized drivers set to their strongest cell, $buffered buffers inserted"
hold_test_controls
report_stage signal

# 2. Clock nets over the aims
# A net is split into groups of at most 12 loads by location (split_net), each group driven by a clkbuf_16 at its
# centre; a net that drives the trunk's own inverters is not split (drives_trunk).
set clock_nets [dict create]
foreach pin_name [pins_over slow $slew_aim_slow 0] {
    set db_net [db_net_of $pin_name]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
        dict set clock_nets [$db_net getName] slow
    }
}
set leaf_pins 0
foreach pin_name [pins_over typical $clock_pin_aim_typical 1] {
    set db_net [db_net_of $pin_name]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$db_net getName]]} {
        dict set clock_nets [$db_net getName] typical
        incr leaf_pins
    }
}
puts "closure: [dict size $clock_nets] clock nets over the aims ([dict size [dict filter $clock_nets value slow]] at ss)"

set split 0
set trunk_skipped 0
dict for {net_name corner} $clock_nets {
    set db_net [$block findNet $net_name]
    if {[drives_trunk $db_net]} {
        puts "closure: $net_name ($corner) drives the trunk; not split"
        incr trunk_skipped
        continue
    }
    split_net $db_net clock sky130_fd_sc_hd__clkbuf_16 closure_clock_split closure_clock_net split
}
puts "closure: $split clock buffers inserted, $trunk_skipped trunk nets left alone"
report_stage split

# The core clock's delay chains again, on the extraction, after the splits (flow/clock_balance_routed.tcl), so that
# the full repair below sees the balanced arrivals; the timing and final ECO stages balance again on their own
# extractions, since this stage routes every net again
source flow/clock_balance_routed.tcl
report_stage balanced

# 3. Setup and hold

repair_timing -setup -setup_margin 0.05 -repair_tns 100
free_test_controls
repair_timing -hold -hold_margin 0.05
hold_test_controls
report_stage repaired

# 4. Legalize the new and changed cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] ||
        [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    puts "closure: placement check failed: $message"
}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        incr new_cells
    } elseif {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed_cells
    }
}
puts "closure: $new_cells new cells, $changed_cells resized or moved"
global_route -end_incremental -allow_congestion

# Global and detailed route of every net, each in a process of its own
# The Makefile runs flow/reroute_global.tcl and flow/reroute_detail.tcl (with CLOSURE_ROUNDS antenna rounds) on this
# database. The first trials of this stage on r09 routed only the changed nets, keeping every other wire; from 26,682
# violations their passes came down only to 9,599 after six, nearly all shorts on met1 and met2, where the 438 new cells
# sat under wires that the router kept. From r09 to r16 the stage dropped every wire and routed from the incremental
# global route's guides for the changed nets, which in r16's repair stage stood near 9,000 violations after nine
# passes, where the same repair routed globally again had 17,700 after three (runs/r16_a321_layout.rst).
write_db $build/5_4_closure_placed.odb
