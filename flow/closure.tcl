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
#   3. legalizes the new and changed cells, routes the block again from its guides in this process, and runs the
#      antenna rounds in the same process, where they have always completed.
# The Makefile then extracts the result for the finish stage and the reports.

set stage_input 5_3_eco.odb
set stage_sdc flow/sdc/bootstrap_detector_func.sdc
set stage_typical 1
source flow/load.tcl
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

# Pins over a slew aim in one corner, from report_check_types under a temporary limit
proc pins_over {scene limit clock_path_only} {
    if {$clock_path_only} {
        set_max_transition -clock_path $limit [all_clocks]
    } else {
        set_max_transition $limit [current_design]
    }
    set report $::build/reports/5_4_closure_slew_$scene.txt
    report_check_types -max_slew -violators -scenes $scene > $report
    set_max_transition 0.75 [current_design]
    set_max_transition -clock_path 0.75 [all_clocks]
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    foreach line $lines {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    return [lsort -unique $pins]
}

# The database net of a timing pin, or NULL
proc db_net_of {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return NULL
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return NULL
    }
    return [[ord::get_db_block] findNet [regsub -all {([][])} [get_full_name $net] {\\\1}]]
}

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
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 1000

# Signal nets that repair_design leaves over the aim
# In r09 these were the twiddle ROM's clkbuf_1 drivers of ten loads (1.37 ns at ss), which the repair stage's own
# fix does not size since it leaves clock cells alone, and o21ai_4 or clkbuf_16 drivers of long wires. A driver is set
# to the strongest cell of its kind; one that is already the strongest gets a buf_8 halfway to its loads.
proc strongest_master {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} [$master getName] -> base size]} {
        return NULL
    }
    if {[regexp {(dly|diode|conb|sdlclkp|dlclkp|tap|fill|decap)} $base]} {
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
set resized 0
set buffered 0
set seen [dict create]
foreach pin_name [pins_over slow $slew_aim_slow 0] {
    set db_net [db_net_of $pin_name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $seen [$db_net getName]]} {
        continue
    }
    dict set seen [$db_net getName] 1
    set driver NULL
    set sx 0.0
    set sy 0.0
    set loads 0
    foreach iterm [$db_net getITerms] {
        set box [$iterm getBBox]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set dx [expr {[$box xMin] / double($dbu)}]
            set dy [expr {[$box yMin] / double($dbu)}]
        } elseif {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            set sx [expr {$sx + [$box xMin] / double($dbu)}]
            set sy [expr {$sy + [$box yMin] / double($dbu)}]
            incr loads
        }
    }
    if {$driver eq "NULL" || $loads == 0 || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set inst [$driver getInst]
    set stronger [strongest_master [$inst getMaster]]
    if {$stronger ne "NULL"} {
        replace_cell [string map {\\ {}} [$inst getName]] [$stronger getName]
        incr resized
    } else {
        set location [list [expr {($dx + $sx / $loads) / 2}] [expr {($dy + $sy / $loads) / 2}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [string map {\\ {}} [$db_net getName]]] \
            -location $location -buffer_name closure_slew_buffer_$buffered -net_name closure_slew_net_$buffered
        incr buffered
    }
}
puts "closure: signal nets over the aim after repair_design: $resized drivers set to their strongest cell, $buffered buffered"
hold_test_controls
report_stage signal

# 2. Clock nets over the aims
# A net is split into groups of at most clock_group loads by location (k-means on the loads' places), each group
# driven by a clkbuf_16 at its centre. The net's antenna diodes stay, each with the group nearest to it. The second
# trial of this stage removed them (odb::dbInst_destroy) after the incremental global route had begun, and the first
# antenna round then stopped with a segmentation fault in repair_antennas (dbInst::getBBox from setDiodeLoc).
set clock_group 12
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

proc kmeans {points k} {
    set sorted [lsort -real -index 0 [lsort -real -index 1 $points]]
    set centres {}
    set n [llength $sorted]
    for {set i 0} {$i < $k} {incr i} {
        lappend centres [lrange [lindex $sorted [expr {int(($i + 0.5) * $n / $k)}]] 0 1]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set groups [lrepeat $k {}]
        foreach point $sorted {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set i 0} {$i < $k} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set centres {}
        foreach group $groups {
            if {[llength $group] == 0} {
                lappend centres {0 0}
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach point $group {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
    }
    return [list $centres $groups]
}

# A net that drives the trunk's own inverters (trunk_*: the pin, root, column and tap levels; not the gate clones at
# the taps, which are sdlclkp cells) is not split. In trial f10 a clkbuf_16 split on the root and column nets drove the
# next level's 850 um or so of met5 in up to 0.9 ns, and took the latest sink from 4.601 to 5.419 ns and the port
# registers' skew over its limit.
set split 0
set trunk_skipped 0
dict for {net_name corner} $clock_nets {
    set db_net [$block findNet $net_name]
    set drives_trunk 0
    foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match trunk_* [$inst getName]] &&
            [string match *clkinv* [[$inst getMaster] getName]]} {
            set drives_trunk 1
        }
    }
    if {$drives_trunk} {
        puts "closure: $net_name ($corner) drives the trunk; not split"
        incr trunk_skipped
        continue
    }
    set points {}
    set diodes {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            lappend diodes $point
        } else {
            lappend points $point
        }
    }
    if {[llength $points] == 0} {
        continue
    }
    set k [expr {([llength $points] + $clock_group - 1) / $clock_group}]
    if {$k < 2} {
        # A few loads far apart: one buffer beside them still shortens the driver's wire
        set k [expr {[llength $points] >= 2 ? 2 : 1}]
    }
    lassign [kmeans $points $k] centres groups
    if {[llength $points] == 1} {
        # One load at the end of a long wire: the buffer goes beside the driver and drives the wire. Placed at the
        # load in the first trial, it left the fabric_clk port's wire at 0.89 ns at ss.
        set box NULL
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [$iterm getBBox]
            }
        }
        foreach bterm [$db_net getBTerms] {
            set box [$bterm getBBox]
        }
        if {$box ne "NULL"} {
            set centres [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
        }
    }
    # Each antenna diode goes with the group whose centre is nearest: it sits beside the gate that it guards.
    foreach point $diodes {
        lassign $point x y
        set best 0
        set best_distance Inf
        for {set i 0} {$i < $k} {incr i} {
            if {[llength [lindex $groups $i]] == 0} {
                continue
            }
            lassign [lindex $centres $i] cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set sta_net [get_nets [string map {\\ {}} $net_name]]
    for {set i 0} {$i < $k} {incr i} {
        set group [lindex $groups $i]
        if {[llength $group] == 0} {
            continue
        }
        set load_pins [get_pins [lmap point $group {lindex $point 2}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $sta_net -load_pins $load_pins \
            -location [lindex $centres $i] -buffer_name closure_clock_split_$split -net_name closure_clock_net_$split
        incr split
    }
    puts "closure: $net_name ($corner) split into $k groups of [llength $points] loads and [llength $diodes] diodes"
}
puts "closure: $split clock buffers inserted, $trunk_skipped trunk nets left alone"
report_stage split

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

# Route again from the guides
# The first trials of this stage on r09 routed only the changed nets, keeping every other wire. That route stopped
# with DRT-1231 (u_sync/sum_re[5]'s RESET_B without an access point, as in r09's last antenna rounds); with that net's
# wires dropped it ran on, but from 26,682 violations its passes came down only to 9,599 after six, nearly all shorts
# on met1 and met2, where the 438 new cells sat under wires that the router kept. So every wire is dropped, as in the
# repair stage, and the router routes the whole block from the guides: the changed nets' from the incremental global
# route above, the others' from the global route stage. Should a route still stop with DRT-1231, the named pin's net
# loses its wires and the route runs again, up to closure_retries times.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "closure: wires of $destroyed nets dropped for rerouting"
set_routing_layers -signal met1-met5 -clock met4-met5
set drc_report $build/reports/5_4_closure_drc.rpt
set closure_retries 8
for {set try 0} {1} {incr try} {
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$try >= $closure_retries || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "closure: the route stopped: $message"
    }
    set pin_name [string map {\\ {}} $pin_name]
    set db_net [db_net_of $pin_name]
    if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
        error "closure: the route stopped at $pin_name, whose net has no wire to drop: $message"
    }
    puts "closure: DRT-1231 at $pin_name; dropping the wires of [$db_net getName] and routing again"
    odb::dbWire_destroy [$db_net getWire]
}
write_db $build/5_4_closure.odb

# Antenna rounds in this process
source flow/antenna_rounds.tcl
set rounds [expr {[info exists ::env(CLOSURE_ROUNDS)] ? $::env(CLOSURE_ROUNDS) : 3}]
set round 0
while {$round < $rounds && [check_antennas]} {
    if {[catch {antenna_round $drc_report} message]} {
        puts "closure: antenna round [expr {$round + 1}] stopped ($message); the database of the last complete route stands"
        break
    }
    incr round
    write_db $build/5_4_closure.odb
}
puts "closure: $round antenna rounds completed"
check_antennas -report_file $build/reports/5_4_closure_antennas.rpt
