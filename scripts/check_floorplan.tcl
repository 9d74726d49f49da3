# Floorplan and scan check

# Read the placed design, and the floorplan on its own
set stage_input [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "3_5_detail_place.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "2_1_floorplan.odb"}]
set failures 0
set checks 0

# Report one check
# A check whose body raises an error fails with that error as its detail.
proc check {name body} {
    global failures checks
    incr checks
    if {[catch {uplevel #0 $body} detail]} {
        puts "check_floorplan: FAIL $name: $detail"
        incr failures
    } else {
        puts "check_floorplan: PASS $name: $detail"
    }
}

if {[catch {source flow/load.tcl} message]} {
    puts "check_floorplan: FAIL read: $message"
    exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Utilization at floorplan, 45% +-2
check utilization {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::build/$::floorplan_file
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set area 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set box [$floorplan_block getCoreArea]
    set percent [expr {100.0 * $area / (double([$box dx]) * [$box dy])}]
    if {abs($percent - 45.0) > 2.0} {
        error [format "%.1f%% of the core, outside 43 to 47%%" $percent]
    }
    format "%.1f%% of the core at floorplan (cells and macros)" $percent
}

# Core aspect 3:2
check aspect {
    set ratio [expr {double([$core dx]) / [$core dy]}]
    if {abs($ratio - 1.5) > 0.01} {
        error [format "core %.1f x %.1f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]
    }
    format "core %.1f x %.1f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Ten macros inside the core, fixed, on the manufacturing grid
check macros {
    if {[llength $macros] != 10} {
        error "[llength $macros] macros, expected 10"
    }
    set grid [$tech getManufacturingGrid]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "[$inst getName] lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "[$inst getName] is off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
    }
    format "10 macros in the core, fixed, on the %.3f um grid" [um $grid]
}

# Gaps of at least 100 um between macro columns
check gaps {
    set spans {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
    set columns {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $columns] && $low < [lindex $columns end 1]} {
            lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
        } else {
            lappend columns [list $low $high]
        }
    }
    if {[llength $columns] != 4} {
        error "[llength $columns] macro columns, expected 4"
    }
    set gaps {}
    for {set index 1} {$index < 4} {incr index} {
        set gap [um [expr {[lindex $columns $index 0] - [lindex $columns [expr {$index - 1}] 1]}]]
        if {$gap < 100.0} {
            error [format "gap %d is %.1f um" $index $gap]
        }
        lappend gaps [format %.1f $gap]
    }
    set west [um [expr {[lindex $columns 0 0] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [lindex $columns end 1]}]]
    # P0 and P1 stand 100 um from the east edge since run p07, and the east strip is measured to them
    if {$west < 99.0 || $east < 99.0} {
        error [format "west strip %.1f um, east strip %.1f um" $west $east]
    }
    format "gaps %s um, west strip %.1f um, east strip %.1f um" [join $gaps ", "] $west $east
}

# No standard cell within a macro's halo
check keepouts {
    set halo_x [expr {2 * $dbu}]
    set halo_y [expr {int(2.72 * $dbu)}]
    set boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach keepout $boxes {
            lassign $keepout x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr inside
                break
            }
        }
    }
    if {$inside > 0} {
        error "$inside cells inside macro halos"
    }
    format "no cell within 2.0 um (x) or 2.72 um (y) of a macro"
}

# Macros south of the middle R0, north of it MX
check orientation {
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set counts {R0 0 MX 0}
    foreach inst $macros {
        set box [$inst getBBox]
        set expected [expr {[$box yMax] < $middle ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected} {
            error "[$inst getName] is [$inst getOrient], expected $expected"
        }
        dict incr counts $expected
    }
    format "%d macros in R0 (south of the middle), %d in MX (north of it)" [dict get $counts R0] [dict get $counts MX]
}

# Pins on their sides and layers
check pins {
    set sides {
        west {s_axis_*}
        east {dec_* wake*}
        south {ahb_* fabric_clk fabric_rst_n scan_* test_mode core_clk core_rst_n}
    }
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "met5" || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
                        error "$name has a pin off the met5 strap ends"
                    }
                }
            }
            continue
        }
        set box [$bterm getBBox]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        # The clock pins are on met4 midway between reserved tracks, the others on met2 and met3
        set layers [expr {$name in {core_clk fabric_clk} ? {met4} : {met2 met3}}]
        if {$layer ni $layers} {
            error "$name is on $layer"
        }
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } else {
            set side north
        }
        set expected ""
        foreach {edge patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set expected $edge
                }
            }
        }
        if {$side ne $expected} {
            error "$name is on the $side edge, expected $expected"
        }
        if {$name in {core_clk core_rst_n} && [um [$box xMax]] > 150.0} {
            error "$name is [format %.0f [um [$box xMin]]] um from the southwest corner"
        }
        incr count
    }
    format "%d signal pins on met2 and met3 on their edges, supplies on met5 strap ends" $count
}

# Signals on met1 to met4
check layers {
    set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    if {$top ne "met4"} {
        error "signal routing reaches $top"
    }
    set met5 [$tech findLayer met5]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [[$net getWire] getShapes] {
            if {[$shape getTechLayer] eq $met5} {
                if {[$net getSigType] ne "CLOCK"} {
                    error "[$net getName] is routed on met5"
                }
            }
        }
    }
    set obstructions 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "met4"} {
            incr obstructions
        }
    }
    if {$obstructions == 0} {
        error "no met4 obstruction on the reserved tracks"
    }
    format "signals up to met4, %d met4 obstructions on reserved tracks" $obstructions
}

# Find synchronizer first stages
set first_stages {}
set netlist [open $build/1_synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^module \\(?:sync_2ff|reset_sync)\$bootstrap_detector\.(\S+) } $line -> path]} {
        lappend first_stages "[string map {. /} $path]/stage1"
    }
}
close $netlist

# Tell a synchronizer first stage by its name
proc is_first_stage {name} {
    foreach prefix $::first_stages {
        set rest [string range $name [string length $prefix] end]
        if {[string first $prefix $name] == 0 && [string index $rest 0] in {$ \\ \[}} {
            return 1
        }
    }
    return 0
}

# Follow a net through buffers to its scan loads
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match *__buf_* [[$inst getMaster] getName]] || [string match *__clkbuf_* [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Nine chains, 0 to 7 on core_clk and 8 on fabric_clk, each flop on one chain, synchronizer stages in order
check chains {
    set clock_of {}
    foreach clock {core_clk fabric_clk} {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }
    set on_chain {}
    set lengths {}
    for {set index 0} {$index < 9} {incr index} {
        set expected [expr {$index < 8 ? "core_clk" : "fabric_clk"}]
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan_in\[$index\] is not connected"
        }
        set net [$bterm getNet]
        set length 0
        set last ""
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                error "chain $index forks or stops after $length flops ([llength $loads] scan loads)"
            }
            lassign [lindex $loads 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$index\]"} {
                    error "chain $index ends on $item"
                }
                break
            }
            set name [$item getName]
            if {$last ne "" && [is_first_stage $last] && [[$item findITerm D] getNet] ne [[[$block findInst $last] findITerm Q] getNet]} {
                error "chain $index follows the synchronizer first stage $last with $name, not its second stage"
            }
            if {[dict exists $on_chain $name]} {
                error "$name is on chains [dict get $on_chain $name] and $index"
            }
            dict set on_chain $name $index
            if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $expected} {
                error "chain $index ($expected) holds $name"
            }
            set net [[$item findITerm Q] getNet]
            set last $name
            incr length
        }
        if {[is_first_stage $last]} {
            error "chain $index ends on the synchronizer first stage $last"
        }
        lappend lengths $length
    }
    if {[dict size $on_chain] != $scan_flops} {
        error "[dict size $on_chain] of $scan_flops scan flops are on a chain"
    }
    format "9 chains of %s flops, 0 to 7 on core_clk, 8 on fabric_clk, all %d scan flops stitched" [join $lengths /] $scan_flops
}

# Every scan enable from the scan_enable port
check scan_enable {
    set port_net [[$block findBTerm scan_enable] getNet]
    set reached {}
    set pending [list $port_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCE"} {
                dict set reached [$inst getName] 1
            } elseif {[string match *buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    set missing 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $reached [$inst getName]]} {
            incr missing
        }
    }
    if {$missing > 0} {
        error "$missing scan flops have SCE off the scan_enable port"
    }
    format "%d scan enables on scan_enable" [dict size $reached]
}

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
    exit 1
}
