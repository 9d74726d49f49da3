# Route of what an ECO changed, on a routed database
# Sourced by flow/eco.tcl and flow/closure.tcl after their legalization and incremental global route, with
# flow/met5_keepout.tcl. The router keeps every other wire:
#   1. the nets whose pins changed, or that touch a new, resized or moved cell, lose their wires;
#   2. so does every other signal net with a wire on li1, met1 or met2 over such a cell, so that no kept wire sits on
#      the cell's pins (the closure stage's first trials on r09 kept those and stalled at 9,599 shorts on met1 and met2
#      after six passes);
#   3. the router routes those nets from their guides; a route that stops with DRT-1231 (a pin without an access point)
#      drops the named pin's net's wires and runs again, up to eco_route_retries times.
# Run r16's repair stage, which dropped every wire, routed from 96,535 violations to 9,447 in nine passes of up to
# 25 minutes each, and trial t1's stalled at 3 shorts. Should the route stop otherwise, every wire is dropped and the
# block is routed again from its guides, as before.

set eco_route_layers {li1 met1 met2}
set eco_route_tile_um 5.0
set eco_route_retries 8
# Passes of the route of the changes before it is judged: with more violations left than eco_route_carry_on it gives
# way to the route of every net, with fewer it runs on to the router's own end. The global route stage's route of every
# net in r16 had 1,445 violations after four passes and 0 after nine; the repair stage's routes from an incremental
# global route's guides had 9,447 and 9,483 after eight and nine, at 15 to 25 minutes a pass.
set eco_route_passes 6
set eco_route_carry_on 500

# Boxes of a routed wire on any of the given layers, via landings included
proc wire_boxes_on_layers {wire layers} {
    set boxes {}
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    set path [odb::new_dbWirePath]
    set step [odb::new_dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] in $layers} {
                        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } elseif {[[$step cget -layer] getName] in $layers} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathShape $step
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $paths
    return $boxes
}

# The cells and nets that changed against a stage's notes
# before_cells maps each cell other than a macro to its master and place, before_nets each net to its pin count.
proc eco_changes {before_cells before_nets} {
    set block [ord::get_db_block]
    set cells {}
    set dirty [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $before_cells $name] &&
            [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set dirty [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] != [llength [$net getITerms]]} {
            dict set dirty $name 1
        }
    }
    return [list $cells [dict keys $dirty]]
}

# Drop the wires of the changed nets and of the signal nets over the changed cells
proc eco_drop_wires {tag cells dirty_nets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {round($::eco_route_tile_um * $dbu)}]

    set dropped 0
    foreach name $dirty_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }

    # Index the changed cells' boxes by tile
    array set cell_boxes {}
    foreach inst $cells {
        set box [$inst getBBox]
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        for {set ty [expr {$yl / $tile}]} {$ty <= $yh / $tile} {incr ty} {
            for {set tx [expr {$xl / $tile}]} {$tx <= $xh / $tile} {incr tx} {
                lappend cell_boxes($tx,$ty) [list $xl $yl $xh $yh]
            }
        }
    }

    set over 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set hit 0
        foreach box [wire_boxes_on_layers [$net getWire] $::eco_route_layers] {
            lassign $box xl yl xh yh
            for {set ty [expr {$yl / $tile}]} {!$hit && $ty <= $yh / $tile} {incr ty} {
                for {set tx [expr {$xl / $tile}]} {!$hit && $tx <= $xh / $tile} {incr tx} {
                    if {![info exists cell_boxes($tx,$ty)]} {
                        continue
                    }
                    foreach cell $cell_boxes($tx,$ty) {
                        lassign $cell cxl cyl cxh cyh
                        if {$xl < $cxh && $xh > $cxl && $yl < $cyh && $yh > $cyl} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            odb::dbWire_destroy [$net getWire]
            incr over
        }
    }
    puts "$tag: [llength $cells] changed cells; wires dropped on $dropped changed nets and $over nets over the changed\
        cells on $::eco_route_layers"
}

# Violations in a detailed route's report
proc drc_violations {drc_report} {
    if {![file exists $drc_report]} {
        error "drc_violations: no report at $drc_report"
    }
    set channel [open $drc_report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Route the nets without wires, the rest kept
# Returns 1 when routed. A route that ends its first passes with more violations than eco_route_carry_on returns 0,
# and the caller has every net routed globally and in detail again in new processes (flow/reroute_global.tcl,
# flow/reroute_detail.tcl).
proc eco_route {tag before_cells before_nets drc_report} {
    set block [ord::get_db_block]
    lassign [eco_changes $before_cells $before_nets] cells dirty_nets
    eco_drop_wires $tag $cells $dirty_nets
    for {set try 0} {1} {incr try} {
        file delete -force $drc_report
        utl::teeStringBegin
        set failed [catch {detailed_route_off_met5 -output_drc $drc_report -drc_report_iter_step 2 \
            -droute_end_iter $::eco_route_passes -verbose 1} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            set left [drc_violations $drc_report]
            if {$left == 0} {
                return 1
            }
            puts "$tag: the route of the changes ended its $::eco_route_passes passes with $left violations"
            if {$left > $::eco_route_carry_on} {
                return 0
            }
            file delete -force $drc_report
            detailed_route_off_met5 -output_drc $drc_report -verbose 1
            puts "$tag: the route of the changes ran on to [drc_violations $drc_report] violations"
            return 1
        }
        if {$try >= $::eco_route_retries || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
            break
        }
        set pin_name [string map {\\ {}} $pin_name]
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        set db_net [expr {$net eq "" ? "NULL" : [$block findNet [regsub -all {([][])} [get_full_name $net] {\\\1}]]}]
        if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
            break
        }
        puts "$tag: DRT-1231 at $pin_name; dropping the wires of [$db_net getName] and routing again"
        odb::dbWire_destroy [$db_net getWire]
    }
    puts "$tag: the route of the changes stopped ($message); every wire is dropped and the block routed from its guides"
    eco_route_all $tag $drc_report
    return 1
}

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
