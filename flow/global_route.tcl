# Global route

set stage_input 4_cts.odb
source flow/load.tcl
set ::rule_padding_only 1
source flow/padding.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]

# Mark the clock trunks
# The router keeps CLOCK nets on the clock layers, so only the trunks keep that type. A trunk net is one reached from a
# clock port that drives only buffers, inverters and clock gates, as the rules script counts them. Leaf nets become
# ordinary signals and route on met1 to met4.
proc is_tree_load {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(sdlclkp|dlclkp)_\d+$} [$master getName]]} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    }
    return [regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|dlygate|dlymetal|clkdlybuf)\w*_\d+$} [$master getName]]
}
proc drives_only_tree_cells {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        if {![is_tree_load $iterm]} {
            return 0
        }
    }
    return [expr {$loads > 0}]
}
set trunk_nets {}
foreach port {core_clk fabric_clk} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {![drives_only_tree_cells $net]} {
            continue
        }
        lappend trunk_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setSigType SIGNAL
    }
}
foreach net $trunk_nets {
    $net setSigType CLOCK
}
puts "global_route: [llength $trunk_nets] trunk nets kept on met4 and met5"

# Derate the lower layers
# Met1 carries the rails and pin access, met2 most local wiring; the reserved met4 tracks are obstructions already.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met4-met5

# Take met5 over the macros away from the router
# The router's first, two-dimensional stage pools the capacity of all layers for every net, so met5 over an SRAM let
# signal nets cross it, and layer assignment then put them on the macro's met1 (880 overflows in run r05). The trunks
# do not cross the macro rows, and the power straps there are drawn already.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer met5 -adjustment 1.0
}

# Route
file mkdir $build/reports
pin_access
# With GRT_ALLOW_CONGESTION=1 (flow.mk's default) the route goes on with overflow left; without it, it stops on overflow.
set allow_congestion [expr {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)}]
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose \
    {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]

# Balance the core clock's groups on the route's parasitics (flow/clock_balance.tcl)
estimate_parasitics -global_routing
report_clock_latency -clocks core_clk -scenes slow -digits 3
source flow/clock_balance.tcl

# Write the congestion map: each gcell whose usage passes its capacity, by layer
# The router's own report lists only some of them, and the map is read before detailed routing.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set map [open $build/reports/5_1_overflow.txt w]
set total_overflow 0
puts $map "# layer x_um y_um capacity usage, for every gcell with usage over capacity"
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set layer_overflow 0
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            if {$usage > $capacity} {
                set layer_overflow [expr {$layer_overflow + $usage - $capacity}]
                puts $map [format "%s %.2f %.2f %g %g" [$layer getName] \
                    [expr {[lindex $grid_x $i] / 1000.0}] [expr {[lindex $grid_y $j] / 1000.0}] $capacity $usage]
            }
        }
    }
    puts [format "global_route: %s overflow %g in the gcell map" [$layer getName] $layer_overflow]
    set total_overflow [expr {$total_overflow + $layer_overflow}]
}
close $map

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# The clock tree's insertion delay on the global route, between the tree stage's estimate and the routed extraction
report_clock_latency -clocks core_clk -scenes slow -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/5_1_timing_before_antennas.txt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $build/reports/5_1_timing_before_antennas.txt
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3 >> $build/reports/5_1_timing_before_antennas.txt

# Timing repair stays with the clock-tree stage
# A repair_design pass on global-route parasitics took 24 minutes and its incremental reroute over 20 more in a trial
# on p05, so setup and hold are repaired on placement parasitics after the tree, and what extraction finds after
# detailed routing is repaired there.

# Repair antennas
# The repair's incremental reroute stops on overflow (GRT-0232 in runs g10 and g10b), whatever -allow_congestion says,
# so with overflow left the repair waits for the detailed route's own loop.
# Diodes only (flow/antenna_rounds.tcl): jumpers put signal wires on met5.
if {$total_overflow == 0} {
    repair_antennas -iterations 5 -ratio_margin 30 -diode_only
} else {
    puts [format "global_route: antenna repair skipped, %g overflows left" $total_overflow]
}
check_placement -verbose
check_antennas

# Report
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/5_1_timing.txt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $build/reports/5_1_timing.txt
report_checks -path_delay min -group_path_count 10 -format end >> $build/reports/5_1_timing.txt
report_check_types -max_slew -max_capacitance -violators >> $build/reports/5_1_timing.txt

write_db $build/5_1_global_route.odb
write_guides $build/5_1_global_route.guide
