# Global and detailed route of every net after a repair
# Sourced by flow/reroute_global.tcl and flow/reroute_detail.tcl, which the Makefile runs after the repair stage
# (flow/eco.tcl) and the closure stage (flow/closure.tcl), each in a process of its own, with flow/met5_keepout.tcl.
# Run r16's repair stage (runs/r16_a321_layout.rst) routed every net from the incremental global route's guides for
# the changed nets and the global route stage's for the others, and stood near 9,000 violations after nine passes;
# with the unchanged wires kept it went the same way. Routed globally again, the same repair had 17,700 after three.
# A route that stops with DRT-1231 (a pin without an access point) drops the named pin's net's wires and runs again,
# up to eco_route_retries times.

set eco_route_retries 8

# Drop every wire and route the block from its guides
proc eco_route_all {tag drc_report} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "$tag: wires of $destroyed nets dropped for rerouting"
    for {set try 0} {1} {incr try} {
        file delete -force $drc_report
        utl::teeStringBegin
        set failed [catch {detailed_route_off_met5 -output_drc $drc_report -drc_report_iter_step 2 -verbose 1} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$try >= $::eco_route_retries || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
            error "$tag: the route stopped: $message"
        }
        set pin_name [string map {\\ {}} $pin_name]
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        set db_net [expr {$net eq "" ? "NULL" : [$block findNet [regsub -all {([][])} [get_full_name $net] {\\\1}]]}]
        if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
            error "$tag: the route stopped at $pin_name, whose net has no wire to drop: $message"
        }
        puts "$tag: DRT-1231 at $pin_name; dropping the wires of [$db_net getName] and routing again"
        odb::dbWire_destroy [$db_net getWire]
    }
}

# Global route of every net, as the global route stage routes (flow/reroute_global.tcl)
# Every wire is dropped first. The settings are flow/global_route.tcl's: the same layer adjustments, met5 taken away
# over the macros, signals on met1 to met4 and the trunk nets, which keep signal type CLOCK, on met4 and met5. The
# detailed router's range is set back to met1 to met5 after it (flow/detail_route.tcl).
proc eco_global_route_all {tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "$tag: wires of $destroyed nets dropped for the global route"
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
    set_routing_layers -signal met1-met4 -clock met4-met5
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -layer met5 -adjustment 1.0
    }
    pin_access
    global_route -congestion_iterations 30 -congestion_report_file $::build/reports/${tag}_congestion.rpt -verbose \
        -allow_congestion
    set_routing_layers -signal met1-met5 -clock met4-met5
}
