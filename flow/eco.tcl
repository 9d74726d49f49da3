# Repair on extracted parasitics
# A scripted ECO round on the routed database: slew, capacitance, setup and hold repair on extracted parasitics and
# legalization of the new, resized and misplaced cells only. flow/reroute_global.tcl then routes every net globally
# and flow/reroute_detail.tcl in detail, with the antenna rounds; flow/eco_antennas.tcl extracts the route before the
# repair and the result after it. Each runs in a process of its own.
# Run r02 left 2,949 slew and 4 capacitance misses and -0.401 ns of setup at ss after routing, where no repair had
# seen routed wires, and 67 nets over the antenna rule. Run r03 repaired after its first antenna round but before its
# second, whose diodes and reroutes then left 1,204 slew and 44 capacitance misses at sign-off.

set stage_input 5_3_eco_antennas.odb
# Repair times the functional mode, as sign-off does. With the flow SDC, whose test controls are free, run r03's
# repair spent itself on test_mode into the clock gates' SCE pins, which both sign-off modes hold constant, and ended
# 0.035 ns worse than it began. Hold is repaired with the test controls free as well, below.
set stage_sdc flow/sdc/bootstrap_detector_func.sdc
source flow/load.tcl
source flow/met5_keepout.tcl
set ::rule_padding_only 1
source flow/padding.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Read the routed parasitics
# flow/eco_antennas.tcl wrote them in its own process after its antenna round. The platform's extraction rules have
# one corner, so both timing corners read the same parasitics. The placement estimate is made first, so that the
# repair estimates each net that it changes: with the extracted parasitics alone it took every new net for a bare pin
# (EST-0027), and the trial of this stage on r03 put clkbuf_1 cells on long wires (1.9 ns slew) and ended at -1.349 ns.
# With the estimate under the extraction, repair_design left 83 slew misses of 1,127 and inserted no clkbuf_1.
estimate_parasitics -placement
read_spef $build/5_3_eco_antennas.spef

proc report_stage {tag} {
    upvar build build
    puts "eco: $tag"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout > $::build/reports/5_3_eco_checks_$tag.txt
    report_checks -path_delay max -group_path_count 10 -format end > $::build/reports/5_3_eco_timing_$tag.txt
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $::build/reports/5_3_eco_timing_$tag.txt
    report_checks -path_delay min -fields {slew capacitance fanout} -digits 3 >> $::build/reports/5_3_eco_timing_$tag.txt
    puts "eco: $tag slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
report_stage before

# Note each cell's master and place, and each net's pin count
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

# Repair
# The route's layers are the global route stage's: signals on met1 to met4, the clock trunks on met4 and met5.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met4-met5
# Wires longer than 1 mm are split too: the worst antenna nets of run r02 were the search engine's address wires of
# several millimetres into the macro wrappers (w_p0_addr, ratio 11,442 against 7,570), and the worst slew a 3.2 ns one.
# A trial at 600 um on r03 left setup at -0.776 ns after repair_design against -0.292 before it, with the warning
# that 600 um is shorter than the buffers' best spacing of about 3 mm (RSZ-0065); the part of that due to the shorter
# wires alone was not measured. The last antenna round of the trial brought the antenna nets to 18.
# Trial e02 ended with 600 slew misses at ss, the worst at the last antenna round's diodes (3.257 ns), and margins of
# 50% for slew and 30% for capacitance stopped repair_design with a segmentation fault at its start on run r06's
# route. Run r08, at 15% each, still had 254 slew misses at ss at diodes of the rounds after the repair, most within
# 0.05 ns of the limit. Trial e08 ran this repair on r08's extracted route at 15/15, 25/25 and 40/30% (runs/
# e08_repair_margins.rst): it completed at each, with 337, 329 and 317 slew and 6, 0 and 0 capacitance misses left
# on the flow's extraction. The margins are 40% and 30%, so that the later diodes find room under the limit.
repair_design -slew_margin 40 -cap_margin 30 -max_wire_length 1000

# Pins that repair_design leaves over their limits
# Run r07's worst slew miss (5.672 ns at ss) was a net that repair_design leaves alone, an o21ai_0 driving 560 um of
# wire to a register whose other inputs make the net constant in the netlist, and its two capacitance misses were
# SRAM read-data pins, which it does not buffer either (30.38 fF against the macro's 27.56 fF). Such a net's driver is
# set to the strongest cell of its kind here, and an SRAM output over its limit gets a buffer at the pin.
proc strongest_master {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] -> base size]} {
        return NULL
    }
    if {[regexp {(clk|dly|diode|conb|sdlclkp|dlclkp|tap|fill|decap)} $base]} {
        return NULL
    }
    foreach candidate {16 12 8 6 4 2} {
        if {$candidate <= $size} {
            break
        }
        set stronger [[ord::get_db] findMaster ${base}_$candidate]
        if {$stronger ne "NULL"} {
            return $stronger
        }
    }
    return NULL
}
proc leftover_fixes {} {
    set block [ord::get_db_block]
    set report $::build/reports/5_3_eco_leftover.txt
    report_check_types -max_slew -max_capacitance -violators > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set resized 0
    set buffered 0
    set seen [dict create]
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        # The database keeps a bus bit's brackets escaped
        set db_net [$block findNet [regsub -all {([][])} [get_full_name $net] {\\\1}]]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$db_net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                set box [$iterm getBBox]
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net \
                    -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]] \
                    -buffer_name eco_read_buffer_$buffered -net_name eco_read_net_$buffered
                incr buffered
            } elseif {![string match clock_* [$inst getName]] && ![string match trunk_* [$inst getName]]} {
                set stronger [strongest_master $master]
                if {$stronger ne "NULL"} {
                    replace_cell [$inst getName] [$stronger getName]
                    incr resized
                }
            }
        }
    }
    # SRAM outputs near their limit
    # Sign-off's extraction read run r08's u_capture/u_c2/u_macro/dout1[24] at 28.75 fF where the flow's extraction
    # read 27.7 fF before the repair and less after it, against the macro's 27.56 fF (max_capacitance of the dout
    # buses in both SRAM Liberty views). So every SRAM output above 90% of that limit on the flow's extraction gets a
    # buffer at its pin as well.
    set limit 0.02756
    set near 0
    set scratch $::build/reports/5_3_eco_sram_net.txt
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set db_net [$iterm getNet]
            if {![$iterm isOutputSignal] || $db_net eq "NULL"} {
                continue
            }
            set net [get_nets -quiet [string map {\\ {}} [$db_net getName]]]
            if {$net eq ""} {
                error "eco: no timing net for [$db_net getName]"
            }
            if {[dict exists $seen [get_full_name $net]]} {
                continue
            }
            report_net -digits 5 [get_full_name $net] > $scratch
            set channel [open $scratch]
            set text [read $channel]
            close $channel
            if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
                error "eco: no capacitance in the report of [get_full_name $net]"
            }
            set cap [expr {$high eq "" ? $low : $high}]
            if {$cap <= 0.9 * $limit} {
                continue
            }
            dict set seen [get_full_name $net] 1
            set box [$iterm getBBox]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net \
                -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]] \
                -buffer_name eco_read_buffer_$buffered -net_name eco_read_net_$buffered
            incr buffered
            incr near
        }
    }
    puts "eco: leftover misses: $resized drivers set to their strongest cell, $buffered SRAM outputs buffered\
        ($near of them under the limit but above 90% of it)"
}
set dbu [$block getDbUnitsPerMicron]
leftover_fixes

# The platform's extraction read run r02's worst setup 0.21 ns better than sign-off's at ss, hence the margin.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
# Hold in both modes: the test controls are set free as in the flow SDC, so that shift paths (flop to flop through
# SCD) are timed for hold as well.
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}[at_mean_arrival core_clk] -max 5.0 [get_ports {scan_enable test_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_enable test_mode}]
# The margin is 0.1 ns: trial e03's three antenna rounds after run r05's repair took hold from +0.022 to -0.040 ns at
# ff, and the rounds still follow the repair here.
repair_timing -hold -hold_margin 0.1


# Legalize the new and resized cells and the antenna diodes only
# Unchanged placed cells are locked for the legalizer and set free again after it; the tree's cells are fixed already.
# The antenna rounds place their diodes without the rule's padding (840 padded sites held cells in run r03, most of
# them diodes), so the diodes stay free and the legalizer moves those that sit in a padded site.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        continue
    }
    if {[lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# A padding miss left by an earlier stage fails the check; the rules script counts those, so the stage goes on.
if {[catch {check_placement -verbose} message]} {
    puts "eco: placement check failed: $message"
}

# Count the new, resized and moved cells and the nets that touch them or whose pins changed
set dirty [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $before_cells $name]} {
        if {[dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        incr changed_cells
    } else {
        incr new_cells
    }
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
puts "eco: $new_cells new cells, $changed_cells resized or moved, [dict size $dirty] nets changed"

# Global route of every net, then the detailed route of every net, each in a process of its own
# Run r16's repair changed 6,538 cells, 641 of them in the reference generator's hot spot. Routed in this process from
# the incremental global route's guides for the changed nets and the global route stage's for the others, its detailed
# route started at 96,535 violations and stood near 9,000 after nine passes; with unchanged wires kept
# (flow/eco_route.tcl) it went the same way, 9,483 after eight, most violations on the hot spot's nets of resized
# buffers. The global route stage's single route of all nets reached 0 in nine passes. So the repaired block is routed
# globally again with that stage's settings (flow/reroute_global.tcl), and every net is routed in detail from the new
# guides (flow/reroute_detail.tcl), each in a new process, as the Makefile runs them.
write_db $build/5_3_eco_placed.odb
