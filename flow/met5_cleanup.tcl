# Signal wires off met5, in a process of its own
# CLEAN_INPUT and CLEAN_OUTPUT name the routed databases in the build folder, CLEAN_TAG the reports. The nets with
# signal shapes on met5 lose their wires and met5 guides (met5_signal_guides_down), met5 is obstructed outside the
# trunks' corridors and round each such net except 3 um beside the trunk wires (flow/met5_keepout.tcl), and the router,
# called once in this process, routes them. In r16 the reroutes that detailed_route_off_met5 runs after a first route
# in the same process left the same nets on met5 three times over (98 shapes on 15 nets in the closure stage, 165 on
# 25 in the timing ECO stage), while on trial t1's routed database one such route as the first of its process took
# 108 shapes on 15 nets to 0. The Makefile runs this step until no shape and no route violation is left, at most three
# times. CLEAN_DRC_REPORT, if given, names the router's report of the input (the previous pass's): the nets in its
# violations lose their wires too and are routed again. r16g's first clean-up ended its 25 passes at 36 shorts and
# spacing violations among a dozen nets of the reference generator (x 395 to 423 um, y 800 to 820 um), the same
# violations from its 21st pass on.

set stage_input $::env(CLEAN_INPUT)
set output $::env(CLEAN_OUTPUT)
set tag $::env(CLEAN_TAG)
source flow/load.tcl
source flow/met5_keepout.tcl
file mkdir $build/reports

set block [ord::get_db_block]
set violation_nets {}
if {[info exists ::env(CLEAN_DRC_REPORT)] && $::env(CLEAN_DRC_REPORT) ne ""} {
    if {![file exists $::env(CLEAN_DRC_REPORT)]} {
        error "met5_cleanup: no route report $::env(CLEAN_DRC_REPORT)"
    }
    set channel [open $::env(CLEAN_DRC_REPORT)]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "met5_cleanup: the route report names $name, which the database lacks"
            }
            if {[$net getSigType] ni {POWER GROUND} && [lsearch -exact $violation_nets [$net getName]] < 0} {
                lappend violation_nets [$net getName]
            }
        }
    }
    close $channel
    puts "met5_cleanup: [llength $violation_nets] nets in the violations of $::env(CLEAN_DRC_REPORT)"
}

# Spreading (CLEAN_SPREAD_UM, off by default): the cells within that distance of the report's violation markers get
# two sites of padding on each side and are legalized again with every other cell locked, inside an incremental
# global route, and their nets are routed again with the violations' nets. A route that stays stuck at the same spot
# pass after pass (r16g, above) lacks room at the cells' pins, which no reroute of the same nets gives.
set spread_um [expr {[info exists ::env(CLEAN_SPREAD_UM)] ? $::env(CLEAN_SPREAD_UM) : 0}]
if {$spread_um > 0 && [info exists ::env(CLEAN_DRC_REPORT)] && $::env(CLEAN_DRC_REPORT) ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set grow [expr {round($spread_um * $dbu)}]
    set markers {}
    set channel [open $::env(CLEAN_DRC_REPORT)]
    foreach line [split [read $channel] \n] {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
                [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
        }
    }
    close $channel
    set targets {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach marker $markers {
            lassign $marker x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend targets $inst
                break
            }
        }
    }
    puts "met5_cleanup: [llength $markers] violation markers, [llength $targets] cells within $spread_um um"
    if {[llength $targets] > 0} {
        set ::rule_padding_only 1
        source flow/padding.tcl
        set_global_routing_layer_adjustment met1 0.45
        set_global_routing_layer_adjustment met2 0.35
        set_global_routing_layer_adjustment met3 0.1
        set_global_routing_layer_adjustment met4 0.1
        set_routing_layers -signal met1-met4 -clock met4-met5
        global_route -start_incremental -allow_congestion
        set places [dict create]
        foreach inst $targets {
            dict set places [$inst getName] [$inst getLocation]
        }
        set_placement_padding -instances [get_cells [lmap inst $targets {string map {\\ {}} [$inst getName]}]] \
            -left 2 -right 2
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $places [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set moved 0
        foreach inst $targets {
            if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
                incr moved
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $violation_nets [$net getName]] < 0} {
                    lappend violation_nets [$net getName]
                }
            }
        }
        global_route -end_incremental -allow_congestion
        puts "met5_cleanup: $moved of [llength $targets] cells moved; [llength $violation_nets] nets to route again"
    }
}
set nets [met5_signal_shapes]
if {[llength $nets] == 0 && [llength $violation_nets] == 0} {
    puts "met5_cleanup: no signal shapes on met5"
    write_db $build/$output
    exit
}
met5_signal_guides_down
met5_keepout_add
if {[llength $nets] > 0} {
    met5_local_keepout $nets
}
foreach name [lsort -unique [concat $nets $violation_nets]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal met1-met5 -clock met4-met5
set drc_report $build/reports/${tag}_drc.rpt
file delete -force $drc_report
# At most 25 passes, as in the timing and final ECO stages (flow/met5_keepout.tcl, route_end_iter): the router also works
# on every violation that the stage left, and r16's final ECO route stood at 12 from its 21st pass to its 44th.
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 25 -verbose 1} message]
met5_keepout_remove
if {$failed} {
    error "met5_cleanup: the route stopped: $message"
}
set left [met5_signal_shapes]
write_db $build/$output
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "met5_cleanup: [llength $nets] nets on met5 and [llength $violation_nets] in violations rerouted,\
    [llength $left] left on met5, $violations route violations"
