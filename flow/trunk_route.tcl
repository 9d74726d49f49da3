# Long clock trunk nets routed first, on met3 to met5
#
# The detailed router keeps no net to its global-route guides' layers: in run r07 it routed 285 mm of the clock nets'
# wire below met4 against 92 mm on met4 and met5, among them two tap nets of about 3.3 mm on met2 and met3 whose guides
# were met4 and met5 (record c07). Met1 and met2 carry about 5.7 times met3's and met4's resistance per micron in the
# platform's wire model, and those two tap nets made r07's latest and earliest sinks. Routed alone, with every other
# net set aside, the trunk nets still went mostly to met1 and met2 (110 and 116 mm of 368 mm, trial c08). So the trunk
# nets whose pins span min_span um or more are routed first, alone, with the router's layer range set to met3 to met5:
# the via stacks onto their pins are the only wire below met3. Met4 and met5 alone did not converge (about 17,000
# violations after two passes, most of them met4 shorts at the pins' via stacks), nor did met3 blocked outside the
# trunk cells (about 34,000, met3 spacing to the blockage). The other nets are then routed around the trunks, which
# the router keeps unless a violation makes it move them.

# Take a net's global-route guides off, and give them back
# A net that is set aside keeps its guides here meanwhile, since the router checks every net's guides against its pins.
proc take_guides {net} {
    set saved {}
    foreach guide [$net getGuides] {
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    return $saved
}
proc give_guides {net saved} {
    foreach entry $saved {
        lassign $entry layer via_layer box congested connected jumper
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $connected
        $guide setIsJumper $jumper
    }
}

# Half perimeter of a net's pins, in um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] == 0} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# Route the long trunk nets alone
# A trunk net is one that global_route.tcl marked CLOCK. Every other net that the router would route has its pins
# disconnected and its guides taken for the call, and gets both back afterwards (marking the nets special instead
# stopped the router when it wrote the access points back, and disconnecting ports stopped it when it read them, so
# ports stay connected). The signal range is the one that the router takes.
proc route_long_trunks {min_span args} {
    set aside {}
    set trunks 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" && [net_span $net] >= $min_span} {
            incr trunks
            continue
        }
        set iterms [$net getITerms]
        foreach iterm $iterms {
            $iterm disconnect
        }
        lappend aside [list $net [take_guides $net] $iterms]
    }
    puts "trunk_route: routing $trunks trunk nets of $min_span um or more alone on met3 to met5, [llength $aside] nets set aside"
    set_routing_layers -signal met3-met5 -clock met4-met5
    detailed_route {*}$args
    foreach entry $aside {
        lassign $entry net saved iterms
        foreach iterm $iterms {
            $iterm connect $net
        }
        give_guides $net $saved
    }
    set_routing_layers -signal met1-met5 -clock met4-met5
    trunk_layer_report
}

# Report the trunk nets' wire by layer
proc trunk_layer_report {} {
    set lengths [dict create]
    set unrouted 0
    set count 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        incr count
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted
            continue
        }
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
                }
            }
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set parts [lmap name [lsort [dict keys $lengths]] {format "%s %.0f" $name [expr {[dict get $lengths $name] / double($dbu)}]}]
    puts "trunk_route: $count trunk nets, wire by layer (um): [join $parts {, }]; $unrouted without a wire"
}
