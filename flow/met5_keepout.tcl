# Met5 keep-out for signal routing

# The detailed router has one layer range for every net, and met1 to met4 stops it on the trunks' met5 guides
# (DRT-0155), so it runs with met1 to met5 and these obstructions keep signals off met5. They cover met5 everywhere
# except corridors round the clock trunk nets' met5 guides and wires, and are taken out again before the stage saves
# its database.
set met5_keepout_tile_um 6.8

# The clock trunk nets, as scripts/check_rules.py finds them: from each clock port, the nets whose loads, antenna diodes
# aside, are all buffers and inverters (one input, one output) or clock gates' CLK pins, followed down through those
# cells. A clock net that reaches a register or SRAM clock pin, and any net below it, counts as a signal here: in r16f's
# final database the fabric clock's leaf net clknet_leaf_18_fabric_clk, which the final ECO stage's split left driving
# three clkbuf_16 below a net that also drives registers, kept 3 shapes on met5, which the clean-up, taking every CLOCK
# net for a trunk, left. Returns a dict keyed by net name.
set met5_clock_ports {core_clk fabric_clk}
proc met5_tree_load {iterm} {
    set name [[[$iterm getInst] getMaster] getName]
    if {[regexp {__(sdlclkp|dlclkp)_\d+$} $name]} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    }
    return [regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|dlygate|dlymetal|clkdlybuf)\w*_\d+$} $name]
}
proc met5_trunk_nets {} {
    set block [ord::get_db_block]
    set trunks [dict create]
    set queue {}
    foreach port $::met5_clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "met5_trunk_nets: no clock port $port with a net"
        }
        lappend queue [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set tree 1
        foreach iterm $loads {
            if {![met5_tree_load $iterm]} {
                set tree 0
                break
            }
        }
        if {!$tree} {
            continue
        }
        dict set trunks [$net getName] 1
        foreach iterm $loads {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return $trunks
}

# Boxes of a routed wire on one layer, via landings included
proc wire_boxes_on {wire layer} {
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
                    if {[$box getTechLayer] eq $layer} {
                        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } elseif {[$step cget -layer] eq $layer} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathShape $step
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $paths
    return $boxes
}

proc met5_keepout_add {} {
    set trunks [met5_trunk_nets]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set met5 [$tech findLayer met5]
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {round($::met5_keepout_tile_um * $dbu)}]
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    set columns [expr {([$die xMax] - $x0 + $tile - 1) / $tile}]
    set rows [expr {([$die yMax] - $y0 + $tile - 1) / $tile}]

    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $met5} {
            error "met5_keepout_add: the block already has met5 obstructions"
        }
    }

    # Collect the trunks' met5 boxes
    set boxes {}
    set trunk_nets 0
    foreach net [$block getNets] {
        if {![dict exists $trunks [$net getName]]} {
            continue
        }
        incr trunk_nets
        foreach guide [$net getGuides] {
            if {[$guide getLayer] eq $met5} {
                set box [$guide getBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            lappend boxes {*}[wire_boxes_on $wire $met5]
        }
    }

    # Mark the tiles within one tile of each box
    array set open_tile {}
    foreach box $boxes {
        lassign $box xl yl xh yh
        set first_column [expr {max(0, ($xl - $x0) / $tile - 1)}]
        set last_column [expr {min($columns - 1, ($xh - $x0) / $tile + 1)}]
        set first_row [expr {max(0, ($yl - $y0) / $tile - 1)}]
        set last_row [expr {min($rows - 1, ($yh - $y0) / $tile + 1)}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            for {set column $first_column} {$column <= $last_column} {incr column} {
                set open_tile($row,$column) 1
            }
        }
    }

    # Cover each row's closed runs
    set count 0
    for {set row 0} {$row < $rows} {incr row} {
        set yl [expr {$y0 + $row * $tile}]
        set yh [expr {min([$die yMax], $yl + $tile)}]
        set start -1
        for {set column 0} {$column <= $columns} {incr column} {
            set closed [expr {$column < $columns && ![info exists open_tile($row,$column)]}]
            if {$closed && $start < 0} {
                set start $column
            } elseif {!$closed && $start >= 0} {
                set xl [expr {$x0 + $start * $tile}]
                set xh [expr {min([$die xMax], $x0 + $column * $tile)}]
                odb::dbObstruction_create $block $met5 $xl $yl $xh $yh
                incr count
                set start -1
            }
        }
    }
    puts "met5_keepout: $count met5 obstructions, [array size open_tile] of [expr {$rows * $columns}] tiles open\
        round [llength $boxes] met5 boxes of $trunk_nets trunk nets"
}

proc met5_keepout_remove {} {
    set block [ord::get_db_block]
    set met5 [[ord::get_db_tech] findLayer met5]
    set count 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $met5} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    puts "met5_keepout: $count met5 obstructions removed"
}

# Count signal shapes on met5
# Every net other than a trunk net (met5_trunk_nets) counts, with the met5 landing of a via4.
proc met5_signal_shapes {} {
    set trunks [met5_trunk_nets]
    set block [ord::get_db_block]
    set met5 [[ord::get_db_tech] findLayer met5]
    set count 0
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $trunks [$net getName]]} {
            continue
        }
        set on_met5 [llength [wire_boxes_on [$net getWire] $met5]]
        if {$on_met5 > 0} {
            incr count $on_met5
            lappend nets [$net getName]
        }
    }
    puts "met5_keepout: $count signal shapes on met5 on [llength $nets] nets[expr {[llength $nets] ? ", e.g. [lrange $nets 0 4]" : ""}]"
    return $nets
}

# Kit macros' obstructions on met1 to met4, in the block's coordinates
# A list of {layer xl yl xh yh} boxes. The SRAMs obstruct met1 and met2 over their whole outline, and met3 and met4
# over most of it (met4 from 115 um to 599 um of the 683 um width of the 2 kbyte macro).
proc macro_obstruction_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "macro_obstruction_boxes: [$inst getName] has orientation $orient"
        }
        set bbox [$inst getBBox]
        set width [$master getWidth]
        set height [$master getHeight]
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {met1 met2 met3 met4}} {
                continue
            }
            set xl [$box xMin]
            set yl [$box yMin]
            set xh [$box xMax]
            set yh [$box yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
            }
            lappend boxes [list [$layer getName] [expr {[$bbox xMin] + $xl}] [expr {[$bbox yMin] + $yl}] \
                [expr {[$bbox xMin] + $xh}] [expr {[$bbox yMin] + $yh}]]
        }
    }
    return $boxes
}

# Whether a guide box on a layer runs along a macro obstruction of that layer
# The obstruction must cover macro_guide_width_um across the guide (a gcell is 6.9 um) and more than
# macro_guide_length_um along it. A guide in a gcell row or column that straddles a macro's edge overlaps only the
# narrow obstructions between the edge pins (about 1 um wide), and one that reaches a pin runs a gcell or two inside.
set macro_guide_width_um 6.0
set macro_guide_length_um 14.0
proc guide_over_macro {layer_name xl yl xh yh macro_boxes} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {round($::macro_guide_width_um * $dbu)}]
    set length [expr {round($::macro_guide_length_um * $dbu)}]
    foreach box $macro_boxes {
        lassign $box name bxl byl bxh byh
        if {$name ne $layer_name} {
            continue
        }
        set dx [expr {min($xh, $bxh) - max($xl, $bxl)}]
        set dy [expr {min($yh, $byh) - max($yl, $byl)}]
        if {min($dx, $dy) >= $width && max($dx, $dy) > $length} {
            return 1
        }
    }
    return 0
}

# Move signal nets' met5 guides to met4
# The antenna repair's jumpers gave signal nets met5 guides, and the router followed them through the keep-out: in r16's
# closure stage three reroutes with met5 obstructed round such nets left the same 98 shapes on the same 15 nets. Each
# met5 guide of a net other than a trunk net becomes a met4 guide of the same box, and the net loses its wires, so that
# the route goes on met4, where the jumper's segment lay before. Over an SRAM met4 is the macro's own: a net with a
# guide that runs along a macro obstruction of its layer, met5 guides counted on met4, loses its guides and wires and is
# routed again by the global router on met1 to met4 (met5_macro_reroute), which goes round the macro. Returns the nets
# that lost their wires.
proc met5_signal_guides_down {} {
    set trunks [met5_trunk_nets]
    set block [ord::get_db_block]
    set met4 [[ord::get_db_tech] findLayer met4]
    set met5 [[ord::get_db_tech] findLayer met5]
    set macro_boxes [macro_obstruction_boxes]
    set macro_bboxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bbox [$inst getBBox]
            lappend macro_bboxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        }
    }
    set nets {}
    set over_macros {}
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $trunks [$net getName]]} {
            continue
        }
        set moved 0
        set over 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [$guide getLayer]
            set name [expr {$layer eq $met5 ? "met4" : [$layer getName]}]
            foreach bbox $macro_bboxes {
                lassign $bbox bxl byl bxh byh
                if {[$box xMin] < $bxh && [$box xMax] > $bxl && [$box yMin] < $byh && [$box yMax] > $byl} {
                    if {[guide_over_macro $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_boxes]} {
                        set over 1
                    }
                    break
                }
            }
            if {$layer ne $met5} {
                continue
            }
            odb::dbGuide_create $net $met4 [$guide getViaLayer] $box [$guide isCongested]
            odb::dbGuide_destroy $guide
            incr moved
        }
        if {$moved} {
            incr count $moved
            lappend nets [$net getName]
        }
        if {$over} {
            lappend over_macros [$net getName]
        }
    }
    puts "met5_keepout: $count met5 guides of [llength $nets] signal nets moved to met4"
    if {[llength $over_macros] > 0} {
        met5_macro_reroute $over_macros $macro_boxes
        set nets [lsort -unique [concat $nets $over_macros]]
    }
    return $nets
}

# Global route again the nets whose guides run along a macro obstruction
# A guide along an SRAM's obstructed met1 to met4 gives the detailed router no legal path, and a wire it leaves there
# runs through the macro's own metal. Each net loses its guides and wires, and the global router, run with met4 as its
# top layer, routes the nets that have no wires, round the macro; with met5 in its range (the clock nets' met4 to met5)
# it crosses the macro on met5, which the keep-out then moves to met4. Other nets without wires at that point (an
# ECO's changed nets, routed by its incremental global route) are marked special meanwhile, which the global router
# skips, so that they keep their guides. The signal range is met1 to met5 again afterwards, as the detailed router
# needs (flow/detail_route.tcl).
proc met5_macro_reroute {net_names macro_boxes} {
    set block [ord::get_db_block]
    set met5 [[ord::get_db_tech] findLayer met5]
    set held {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
            && [lsearch -exact $net_names [$net getName]] < 0} {
            $net setSpecial
            lappend held $net
        }
    }
    foreach name $net_names {
        set net [$block findNet $name]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_routing_layers -signal met1-met4 -clock met3-met4
    global_route -allow_congestion
    set_routing_layers -signal met1-met5 -clock met4-met5
    foreach net $held {
        $net clearSpecial
    }
    set left {}
    foreach name $net_names {
        foreach guide [[$block findNet $name] getGuides] {
            set box [$guide getBox]
            set layer [$guide getLayer]
            set layer_name [expr {$layer eq $met5 ? "met4" : [$layer getName]}]
            if {[guide_over_macro $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_boxes]} {
                lappend left $name
                break
            }
        }
    }
    puts "met5_keepout: [llength $net_names] signal nets with guides along macro obstructions routed again by the global\
        router ([lrange $net_names 0 4]), [llength $left] still along one[expr {[llength $left] ? " ([lrange $left 0 4])" : ""}]"
}

# Obstruct met5 round nets that reached it
# Within the box of each net's met5 shapes grown by the window, met5 is covered except the trunk wires, each grown by the margin, which
# leaves no room for a signal wire (1.6 um wide at 1.6 um spacing) beside a trunk wire.
set met5_local_window_um 20.0
set met5_trunk_margin_um 3.0

proc met5_local_keepout {net_names} {
    set trunks [met5_trunk_nets]
    set block [ord::get_db_block]
    set met5 [[ord::get_db_tech] findLayer met5]
    set dbu [$block getDbUnitsPerMicron]
    set window [expr {round($::met5_local_window_um * $dbu)}]
    set margin [expr {round($::met5_trunk_margin_um * $dbu)}]
    set die [$block getDieArea]

    set trunk_boxes {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [dict exists $trunks [$net getName]]} {
            lappend trunk_boxes {*}[wire_boxes_on [$net getWire] $met5]
        }
    }

    set count 0
    foreach name $net_names {
        set boxes [wire_boxes_on [[$block findNet $name] getWire] $met5]
        set wx0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $window)}]
        set wy0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $window)}]
        set wx1 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $window)}]
        set wy1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $window)}]

        # Trunk boxes in the window, grown and clipped
        set inside {}
        set edges [list $wy0 $wy1]
        foreach trunk $trunk_boxes {
            lassign $trunk xl yl xh yh
            set xl [expr {max($wx0, $xl - $margin)}]
            set yl [expr {max($wy0, $yl - $margin)}]
            set xh [expr {min($wx1, $xh + $margin)}]
            set yh [expr {min($wy1, $yh + $margin)}]
            if {$xl < $xh && $yl < $yh} {
                lappend inside [list $xl $yl $xh $yh]
                lappend edges $yl $yh
            }
        }

        # Cover each band between trunk edges outside the trunks
        set edges [lsort -integer -unique $edges]
        for {set i 0} {$i < [llength $edges] - 1} {incr i} {
            set yl [lindex $edges $i]
            set yh [lindex $edges [expr {$i + 1}]]
            set spans {}
            foreach trunk $inside {
                lassign $trunk txl tyl txh tyh
                if {$tyl <= $yl && $tyh >= $yh} {
                    lappend spans [list $txl $txh]
                }
            }
            set x $wx0
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span sxl sxh
                if {$sxl > $x} {
                    odb::dbObstruction_create $block $met5 $x $yl $sxl $yh
                    incr count
                }
                set x [expr {max($x, $sxh)}]
            }
            if {$x < $wx1} {
                odb::dbObstruction_create $block $met5 $x $yl $wx1 $yh
                incr count
            }
        }
    }
    puts "met5_keepout: $count met5 obstructions round [llength $net_names] nets on met5"
}

# Detailed route with the keep-out in place
# A net that still reaches met5 inside a corridor can lose its wire and be routed again with met5 obstructed round it,
# up to met5_reroute_rounds times. In r16 such reroutes after a first route in the same process left the same nets on
# met5 (closure stage: 98 shapes on 15 nets after three; timing ECO stage: 165, then 161, on 25 nets), while the same
# step as the first route of a new process (flow/met5_cleanup.tcl) took the closure stage's 15 nets to 0. So the
# count is 0 here, the count of shapes is still printed after each route, and the final ECO stage ends with
# flow/met5_cleanup.tcl in new processes. The obstructions go even when a route stops, so that no saved database
# holds them.
set met5_reroute_rounds 0

# Passes of the detailed router, where a stage sets route_end_iter (0: the router's own limit of 64)
# In r16's final ECO stage the route stood at 12 violations from its 21st pass to its 44th, when it was stopped, each
# pass from the 40th taking 7 to 8 minutes; its timing ECO stage's second antenna round stood at 2 from the 19th pass
# to the 27th. What such a route leaves is for the sign-off's rule check to report.
if {![info exists route_end_iter]} {
    set route_end_iter 0
}

proc detailed_route_off_met5 {args} {
    if {$::route_end_iter > 0} {
        lappend args -droute_end_iter $::route_end_iter
    }
    foreach name [met5_signal_guides_down] {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    met5_keepout_add
    set failed [catch {detailed_route {*}$args} message options]
    set nets [expr {$failed ? {} : [met5_signal_shapes]}]
    for {set round 0} {!$failed && [llength $nets] > 0 && $round < $::met5_reroute_rounds} {incr round} {
        met5_signal_guides_down
        met5_local_keepout $nets
        foreach name $nets {
            odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
        }
        set failed [catch {detailed_route {*}$args} message options]
        if {!$failed} {
            set nets [met5_signal_shapes]
        }
    }
    met5_keepout_remove
    if {$failed} {
        return -options $options $message
    }
    return $message
}
