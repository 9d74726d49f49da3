# Timing ECO on the closure stage's routed result
# Trial f10 met setup and hold in the closure stage's log before its route and missed them at sign-off after it
# (-0.301 ns setup, -0.065 ns hold at ff, all in u_transform/u_rotator_q). This step repairs on the kit's extraction of
# the routed result itself (flow/closure_extract.tcl with CLOSURE_INPUT=5_4_closure.odb): slew and capacitance, setup
# by sizing and pin swaps only, hold with buffers, legalizes the changed cells with every other cell locked and routes the changed nets in this
# process. Should the route stop with DRT-1231, the named pin's net loses its wires and the route runs again.
# Trial f11 on f10's result: the kit's extraction read -0.306 ns setup and -0.069 ns hold (sign-off: -0.301 and
# -0.065); 15 cells sized up, 3 pin swaps and 6 hold buffers gave +0.096 and +0.030 ns before the route, and the route
# of the 43 changed cells came to 0 violations in about 3 minutes, with no DRT-1231 and no antenna miss. The whole step
# took 10 minutes at 12 threads. Trial f12 added repair_design on the routed extraction with the test controls free:
# 359 slew misses at ss became 32 before the route and 74 on the extraction after it (setup +0.019 ns, hold +0.030 ns),
# with 5 nets over the antenna rule, hence the antenna rounds at the end.

set stage_input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stage_sdc flow/sdc/bootstrap_detector_func.sdc
set stage_typical 1
source flow/load.tcl
set route_end_iter 25 ;# the route passes of each detailed route (flow/met5_keepout.tcl)
source flow/met5_keepout.tcl
set ::rule_padding_only 1
source flow/padding.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_report $build/reports/5_5_timing_eco
source flow/split_nets.tcl
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports
estimate_parasitics -placement
set spef_base [file rootname $stage_input]
read_spef -corner slow $build/${spef_base}_max.spef
read_spef -corner typical $build/${spef_base}_nom.spef
read_spef -corner fast $build/${spef_base}_min.spef

proc report_stage {tag} {
    puts "timing_eco: $tag"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    puts "timing_eco: $tag slew violations [sta::max_slew_violation_count], capacitance violations\
        [sta::max_capacitance_violation_count]"
}
report_stage before

set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met4-met5
global_route -start_incremental -allow_congestion
# Slew on the routed extraction, with the test controls free (constant nets count in the slew check too)
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
if {![info exists ::env(ECO_SLEW)] || $::env(ECO_SLEW)} {
    set extracted_over [pins_with_drivers [pins_over slow 0.6 0]]
    repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1000
    # Nets that repair_design leaves over 0.6 ns at ss: in trial f12 it left 32 before the route (74 on the extraction
    # after it), on nets whose loads lie in two or more places far apart (the closure stage's halfway buffers of f10,
    # up to 1.05 ns) and on its own new nets. Signal nets get their driver's strongest cell or a split by location,
    # clock nets other than the trunk's a split with clkbuf_16 cells (flow/split_nets.tcl). The pins are those over
    # 0.6 ns now, and those that were over it on the extraction and still have the same driver (trial f13 left three
    # such nets at 0.94 to 1.04 ns, since their estimate after repair_design lay under the aim).
    set leftover [lsort -unique [concat [pins_over slow 0.6 0] [unchanged_pins $extracted_over]]]
    set eco_buffered 0
    set eco_resized [fix_signal_nets $leftover timing_slew_buffer timing_slew_net eco_buffered]
    set eco_split 0
    set eco_clock_nets [dict create]
    # Clock nets: over 0.6 ns at ss, or with clock pins over 130 ps at tt (the closure stage's aims; f10 left 116 clock
    # pins over the 150 ps limit at tt after its split). The tt list is empty (a -clock_path limit, see pins_over in
    # flow/split_nets.tcl); the final ECO stage (flow/final_eco.tcl) fixes the clock pins at tt.
    foreach pin_name [concat $leftover [pins_over typical 0.13 1]] {
        set db_net [db_net_of $pin_name]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK" && ![drives_trunk $db_net]} {
            dict set eco_clock_nets [$db_net getName] $db_net
        }
    }
    dict for {net_name db_net} $eco_clock_nets {
        split_net $db_net clock sky130_fd_sc_hd__clkbuf_16 timing_clock_split timing_clock_net eco_split
    }
    puts "timing_eco: nets over 0.6 ns at ss after repair_design: $eco_resized drivers set to their strongest cell,\
        $eco_buffered signal and $eco_split clock buffers inserted"
}
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]
report_stage slew
# The core clock's delay chains again, on this extraction, after the splits above (flow/clock_balance_routed.tcl)
source flow/clock_balance_routed.tcl
report_stage balanced
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}[at_mean_arrival core_clk] -max 5.0 [get_ports {scan_enable test_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_enable test_mode}]
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]
report_stage repaired

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] ||
        [dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    }
}
puts "timing_eco: $changed new, resized or moved cells"
global_route -end_incremental -allow_congestion

# Route with met5 kept for the trunks (flow/detail_route.tcl)
set_routing_layers -signal met1-met5 -clock met4-met5
set drc_report $build/reports/5_5_timing_eco_drc.rpt
for {set try 0} {1} {incr try} {
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route_off_met5 -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$try >= 8 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "timing_eco: the route stopped: $message"
    }
    set net [get_nets -quiet -of_objects [get_pins [string map {\\ {}} $pin_name]]]
    set db_net [$block findNet [regsub -all {([][])} [get_full_name $net] {\\\1}]]
    puts "timing_eco: DRT-1231 at $pin_name; dropping the wires of [$db_net getName] and routing again"
    odb::dbWire_destroy [$db_net getWire]
}
write_db $build/$output

# Antenna rounds in this process
# Trial f12's repair_design buffers left 5 nets over the rule after the route; the rounds run where the route ran.
source flow/antenna_rounds.tcl
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set round 0
while {$round < $rounds && [check_antennas]} {
    if {[catch {antenna_round $drc_report} message]} {
        puts "timing_eco: antenna round [expr {$round + 1}] stopped ($message); the database of the last complete route stands"
        break
    }
    incr round
    write_db $build/$output
}
puts "timing_eco: $round antenna rounds completed"
check_antennas -report_file $build/reports/5_5_timing_eco_antennas.rpt
