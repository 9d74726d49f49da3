# Final ECO on the timing repair step's routed result: the antenna, slew and clock-pin slew leftovers
# Run r11 ended with 3 nets over the antenna rule, 26 pins over the slew limit at ss and 147 clock pins over the clock
# slew limit at tt on sign-off's extraction, all left after the timing step. A reading of r11's final database and its
# sign-off parasitics (record f15) found one cause for each class:
#   antenna: two long wires end at an SRAM input, whose gate area is the 0.06 um2 that the run-time LEF gives, and
#      diodes no longer help, since the rule's allowance grows only slowly with diode area past the driver's own
#      (57 diodes on u_w2/net9620 left it at 16,955 against 13,937). The third is a tap leaf whose detailed route runs
#      129 um of met1 from one register's clock pin to another register, with no diffusion on met1.
#   clock pins at tt: leaf nets of 6 to 9 registers spread over 600 to 1,100 um, and the SRAMs' clk1 nets, one
#      clkbuf_16 900 um from its pin; the timing step's pass for clock pins over 130 ps found none, since
#      report_check_types does not list pins over a -clock_path limit (flow/split_nets.tcl, pins_over).
#   slew at ss: wires of 250 to 650 um from a driver to one of its loads (the timing step's own slew buffers' inputs
#      and two SRAM data inputs), and 8 pins of the clock trunk's east root net at 0.76 to 0.77 ns (trunk nets are never
#      split, see drives_trunk). A clone of the root inverter beside it for two of
#      its seven column inverters cleared them on the estimate, but took hold at ff from -0.069 to -0.485 ns before
#      repair and setup from +0.105 to +0.038 ns (a run of this stage to that point, record f15): with half the load
#      the east columns arrive earlier than the west ones, to which the tree was balanced.
# The fixes, on the kit's extraction of the timing step's route (flow/closure_extract.tcl with CLOSURE_INPUT set to
# the timing step's result):
#   antenna: a buffer beside the gate (buf_8, or clkbuf_8 on a clock net; their inputs have 4 to 12 times the SRAM
#      pins' gate area), so that the long wire ends at it; where the net is a clock net with that one load and its
#      driver is a buffer that alone loads its own input net, the driver moves beside the gate instead, which keeps
#      the clock's arrival.
#   clock pins at tt over 130 ps (register and SRAM clock pins; clock buffers and gates are not sinks): the same move or a
#      clkbuf_8 beside a lone load, and a split by location into groups of at most 200 um half perimeter for a net of
#      several loads, each driven by a clkbuf_16 at its centre.
#   slew at ss over 0.7 ns on signal nets: a buf_8 repeater halfway between the driver and the loads over the aim, or
#      halfway along the way round a macro where the straight halfway point falls on one; the loads' antenna diodes
#      move to the repeater's output with them (trial f17 left an SRAM data pin at 0.931 ns, see repeater_place).
#   slew at ss on a trunk net: its loads that sit nearer another inverter driven from the same net move to that
#      inverter's output (trial f17 left the east root's 8 pins at 0.76 to 0.77 ns, see trunk_nets below).
#   capacitance at ss over a driver pin's limit (run r16: six SRAM data outputs at 34 to 131 fF against 27.56): a
#      buf_8 beside the pin for all of the net's loads; the same for every SRAM data output above 80% of its limit at
#      any corner, since sign-off's extraction reads these nets higher than the kit's (see sram_outputs_near_limit).
#   slew at ss on the core clock trunk's two root nets (run r16, 43 and 49 column buffers each): a level of branch
#      buffers between each root inverter and its column buffers (see Branches below).
# Then hold is repaired with buffers (at a margin of 0.08 ns) and setup by sizing only, the changed cells are legalized
# with every other cell locked, the changed nets are routed, and up to two antenna rounds follow.

set stage_input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
# ECO_PASS=N (1 or more) makes leftover pass N of the stage on its own result, which the Makefile runs on the kit's
# extraction of the stage's last route and of the met5 clean-up after it, until a pass finds nothing to repair;
# ECO_LAST_PASS is the last pass allowed. A pass checks that extraction (flow/final_check.tcl): slew, capacitance,
# SRAM outputs near their limit, setup and hold. With no violation (and, in the first pass, no net over the antenna
# rule either) it writes the database unchanged and says so; in the last pass it stops with an error while a
# violation is left. Otherwise it repairs: the antenna fixes, a buffer beside each SRAM output near its limit, a
# repeater for each signal pin over the slew aim at any corner, a buffer beside each driver pin over its capacitance
# limit, then the hold and setup repair, the legalization and the route, which the clean-up follows. Each route of
# the stage, of a pass and of the clean-up can route a net again round a macro (flow/met5_keepout.tcl), after the
# fixes that saw its earlier route: in run r17 the stage's reroute took a split net about 1.6 mm round the C1 SRAM,
# and its west load read 0.818 ns at ss in sign-off, with nothing after the reroute to check it.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 0}]
set last_pass [expr {[info exists ::env(ECO_LAST_PASS)] ? $::env(ECO_LAST_PASS) : 4}]
set leftover_pass [expr {$eco_pass > 0}]
set tag [expr {$leftover_pass ? "5_6_pass_$eco_pass" : "5_6_final_eco"}]
set stage_sdc flow/sdc/bootstrap_detector_func.sdc
set stage_typical 1
source flow/load.tcl
set route_end_iter 25 ;# the route passes of each detailed route (flow/met5_keepout.tcl)
source flow/met5_keepout.tcl
set ::rule_padding_only 1
source flow/padding.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_report $build/reports/$tag
source flow/split_nets.tcl
source flow/final_check.tcl
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports
estimate_parasitics -placement
set spef_base [file rootname $stage_input]
read_spef -corner slow $build/${spef_base}_max.spef
read_spef -corner typical $build/${spef_base}_nom.spef
read_spef -corner fast $build/${spef_base}_min.spef

set actions [open $build/reports/${tag}_actions.txt w]
proc action {text} {
    puts $::actions $text
    puts "final_eco: $text"
}

proc report_stage {tag} {
    puts "final_eco: $tag"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    puts "final_eco: $tag slew violations [sta::max_slew_violation_count], capacitance violations\
        [sta::max_capacitance_violation_count]"
}

# Register and SRAM clock pins over a slew aim in one corner
# The limit is set on the whole design and the report filtered to register clock pins (the SRAMs' clock pins count as
# such); a -clock_path limit alone lists nothing (record f15). The first try of this stage also took the inputs of
# clock buffers and clock gates, and split 24 tap nets (a level more for thousands of registers) before it was stopped.
proc sink_clock_pins_over {scene limit} {
    set_max_transition $limit [current_design]
    set report ${::split_report}_clock_slew_$scene.txt
    report_check_types -max_slew -violators -scenes $scene > $report
    set_max_transition 0.75 [current_design]
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
            lappend pins $pin_name
        }
    }
    return [lsort -unique $pins]
}

# A net's driver iterm and its loads other than diodes
proc driver_of {db_net} {
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc loads_of {db_net} {
    set loads {}
    foreach iterm [$db_net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc centre_of {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc timing_pin_name {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# A clock buffer that drives one load and alone loads its own input net can move beside that load: its input wire
# becomes as long as its output wire was, and the clock's arrival stays about the same, provided that the input net's
# driver is strong. In trial f15 the rule had no such condition, and the W1 SRAM's clk1 buffer moved away from the
# clkbuf_2 delay buffer that drives it: that buffer then drove 919 um in 1.48 ns, and clk1 arrived at 5.890 ns
# against 4.685 in r11.
proc movable_driver {db_net} {
    set driver [driver_of $db_net]
    if {$driver eq "NULL" || [llength [loads_of $db_net]] != 1} {
        return NULL
    }
    set inst [$driver getInst]
    if {![regexp {__(clkbuf|buf)_\d+$} [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
            if {$input_net eq "NULL" || [llength [loads_of $input_net]] != 1 || [driver_of $input_net] eq "NULL"} {
                return NULL
            }
            set input_driver [[[driver_of $input_net] getInst] getMaster]
            if {![regexp {__(clkbuf|clkinv|buf|inv)_(8|12|16)$} [$input_driver getName]]} {
                return NULL
            }
        }
    }
    return $inst
}

# New buffers are numbered on from an earlier pass's (odb names must be unique)
set counter 0
foreach inst [$block getInsts] {
    if {[regexp {^final_eco_buffer_(\d+)$} [$inst getName] -> number]} {
        set counter [expr {max($counter, $number + 1)}]
    }
}
proc buffer_beside {load cell why} {
    set db_net [$load getNet]
    set sta_net [get_nets [string map {\\ {}} [$db_net getName]]]
    set name final_eco_buffer_$::counter
    insert_buffer -buffer_cell $cell -net $sta_net -load_pins [get_pins [timing_pin_name $load]] \
        -location [centre_of $load] -buffer_name $name -net_name final_eco_net_$::counter
    incr ::counter
    action "$why: $cell $name beside [timing_pin_name $load] on [$db_net getName]"
}
proc move_beside {inst load why} {
    lassign [centre_of $load] x y
    # The tree's buffers are FIRM, and odb moves only a PLACED cell
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    action "$why: [$inst getName] moved beside [timing_pin_name $load] on [[$load getNet] getName]"
}

# The output iterm of an instance
proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A buf_8 beside a driver pin for all of its net's loads, diodes too, so that the net's wire hangs on the buffer
proc buffer_at_driver {driver db_net why} {
    set load_pins {}
    foreach iterm [$db_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend load_pins [timing_pin_name $iterm]
        }
    }
    set name final_eco_buffer_$::counter
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [string map {\\ {}} [$db_net getName]]] \
        -load_pins [get_pins $load_pins] -location [centre_of $driver] -buffer_name $name \
        -net_name final_eco_net_$::counter
    incr ::counter
    dict set ::touched [$db_net getName] 1
    action "$why: buf_8 $name beside [timing_pin_name $driver] on [$db_net getName], [llength $load_pins] loads"
}

# SRAM data outputs near their capacitance limit (sram_outputs_near_limit in flow/final_check.tcl): a buf_8 beside each
proc buffer_sram_outputs {near} {
    foreach entry $near {
        lassign $entry driver db_net capacitance
        if {[dict exists $::touched [$db_net getName]]} {
            continue
        }
        buffer_at_driver $driver $db_net [format "SRAM output at %.2f fF" [expr {$capacitance * 1000.0}]]
    }
}

# A buf_8 repeater for a net's loads over the slew aim (timing pin names), with the antenna diodes beside them
# The repeater stands halfway between the driver and those loads' centre, or halfway along the way round a macro
# (repeater_place).
proc slew_repeater {net_name pin_names} {
    set db_net [$::block findNet $net_name]
    set driver [driver_of $db_net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        action "slew left: $net_name has no cell driver"
        return
    }
    lassign [centre_of $driver] dx dy
    set sx 0.0
    set sy 0.0
    foreach pin_name $pin_names {
        lassign [centre_of [[$::block findInst [regsub -all {([][])} [file dirname $pin_name] {\\\1}]] \
            findITerm [file tail $pin_name]]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $pin_names]
    set location [repeater_place $dx $dy [expr {$sx / $n}] [expr {$sy / $n}]]
    # Antenna diodes beside these loads go with them, so that the driver's wire no longer runs to them
    set load_pins $pin_names
    set diodes 0
    foreach iterm [$db_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            continue
        }
        set place [centre_of $iterm]
        foreach pin_name $pin_names {
            set pin_place [centre_of [[$::block findInst [regsub -all {([][])} [file dirname $pin_name] {\\\1}]] \
                findITerm [file tail $pin_name]]]
            if {[distance $place $pin_place] < 25.0} {
                lappend load_pins [timing_pin_name $iterm]
                incr diodes
                break
            }
        }
    }
    set name final_eco_buffer_$::counter
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [string map {\\ {}} $net_name]] \
        -load_pins [get_pins $load_pins] -location [lrange $location 0 1] -buffer_name $name \
        -net_name final_eco_net_$::counter
    incr ::counter
    action "slew: buf_8 $name [lindex $location 2] from [timing_pin_name $driver] to $pin_names, with $diodes diodes"
}

# slew_repeater for each net of a dict of net name to load pins
proc slew_repeaters {slow_pins} {
    dict for {net_name pin_names} $slow_pins {
        slew_repeater $net_name $pin_names
    }
}

# A buf_8 beside each driver pin over its capacitance limit (timing pin names), for all of its net's loads; why names
# the limit in the actions
proc capacitance_buffers {pin_names {why capacitance}} {
    foreach pin_name $pin_names {
        set db_net [db_net_of $pin_name]
        set driver [expr {$db_net eq "NULL" ? "NULL" : [driver_of $db_net]}]
        if {$driver eq "NULL" || [timing_pin_name $driver] ne $pin_name || [$db_net getSigType] ne "SIGNAL"} {
            action "$why left: $pin_name"
            continue
        }
        buffer_at_driver $driver $db_net $why
    }
}

# The Manhattan distance of two points
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A repeater's place (um) and how it was chosen: halfway between the driver and its loads' centre, or, where that point
# falls on a macro, halfway along the shorter way round the macro. In trial f17 the halfway point on the net of
# u_w3/u_macro/din0[30] (a pin on the SRAM's far edge, 420 um from its driver) fell on the SRAM; the legalizer put the
# repeater back beside the driver, 840 um of wire round the SRAM stayed on one net, and the pin read 0.931 ns at ss.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
proc macro_under {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}
proc sign {value} {
    return [expr {$value < 0 ? -1 : 1}]
}
proc repeater_place {dx dy lx ly} {
    set mx [expr {($dx + $lx) / 2.0}]
    set my [expr {($dy + $ly) / 2.0}]
    set box [macro_under $mx $my]
    if {$box eq {}} {
        return [list $mx $my halfway]
    }
    lassign $box x0 y0 x1 y1
    set margin 8.0
    # Across the macro from bottom to top (or back): round its west or east side; else round its south or north side
    set swap [expr {abs($ly - $dy) < abs($lx - $dx)}]
    if {$swap} {
        lassign [list $dy $dx $ly $lx $y0 $x0 $y1 $x1] dx dy lx ly x0 y0 x1 y1
    }
    set best {}
    foreach side [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]] {
        set a [expr {abs($side - $dx)}]
        set v [expr {abs($ly - $dy)}]
        set c [expr {abs($lx - $side)}]
        if {$best eq {} || $a + $v + $c < [lindex $best 0]} {
            set best [list [expr {$a + $v + $c}] $side $a $v]
        }
    }
    lassign $best total side a v
    set half [expr {$total / 2.0}]
    if {$half <= $a} {
        set place [list [expr {$dx + [sign [expr {$side - $dx}]] * $half}] $dy]
    } elseif {$half <= $a + $v} {
        set place [list $side [expr {$dy + [sign [expr {$ly - $dy}]] * ($half - $a)}]]
    } else {
        set place [list [expr {$side + [sign [expr {$lx - $side}]] * ($half - $a - $v)}] $ly]
    }
    if {$swap} {
        set place [list [lindex $place 1] [lindex $place 0]]
    }
    return [list {*}$place "round a macro"]
}

report_stage before
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Antenna leftovers, from the rule check of the routed wires
set antenna_report $build/reports/${tag}_antennas_before.rpt
check_antennas -report_file $antenna_report
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met4-met5
set touched [dict create]
# A leftover pass first checks its input's extraction (flow/final_check.tcl)
if {$leftover_pass} {
    set check [final_check $tag]
}
global_route -start_incremental -allow_congestion
set channel [open $antenna_report]
set antenna_lines [split [read $channel] \n]
close $channel
set violations {}
set net_name ""
set pin_name ""
foreach line $antenna_lines {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
        continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
        continue
    }
    if {[string match *VIOLATED* $line] && [lsearch -exact $violations [list $net_name $pin_name]] < 0} {
        lappend violations [list $net_name $pin_name]
    }
}
# A leftover pass repairs the signal pins over the slew aim, the pins over a capacitance limit, the SRAM outputs over
# their aim and a negative setup or hold slack, and in the first pass also the nets over the antenna rule. With
# nothing to repair and no violation it writes its input unchanged. It stops with an error while a violation is left
# (a pin over a slew or capacitance limit, a negative slack) in the last pass, or when nothing that it repairs is left
# (a clock pin over its slew limit).
if {$leftover_pass} {
    set left [dict get $check count]
    set signal_slew 0
    set slew_pins [lsort -unique [lmap entry [concat [dict get $check slew] [dict get $check slew_limit]] {
        lindex $entry 1
    }]]
    foreach pin_name $slew_pins {
        set db_net [db_net_of $pin_name]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
            incr signal_slew
        }
    }
    set repairable [expr {$signal_slew + [llength [dict get $check capacitance]] + [llength [dict get $check sram]] +
        ([dict get $check setup] < 0.0) + ([dict get $check hold] < 0.0) + ($eco_pass == 1 ? [llength $violations] : 0)}]
    if {$left == 0 && $repairable == 0} {
        puts "final_eco: pass $eco_pass: no violation left, [llength $violations] nets over the antenna rule;\
            the database is written unchanged"
        write_db $build/$output
        exit
    }
    if {$left > 0 && ($eco_pass >= $last_pass || $repairable == 0)} {
        error "final_eco: pass $eco_pass of $last_pass: $left violations left on the extraction of the last route,\
            $repairable for repair (reports/${tag}_check.txt)"
    }
    if {$left == 0 && $eco_pass >= $last_pass} {
        puts "final_eco: pass $eco_pass: no violation left, $repairable pins over an aim left for want of a further\
            pass, [llength $violations] nets over the antenna rule; the database is written unchanged"
        write_db $build/$output
        exit
    }
    puts "final_eco: pass $eco_pass: $left violations, $repairable items for repair and [llength $violations] nets\
        over the antenna rule"
}
foreach violation $violations {
    lassign $violation net_name pin_name
    set db_net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$db_net eq "NULL" || $inst eq "NULL"} {
        error "final_eco: antenna report names $net_name at $pin_name, which the database lacks"
    }
    set gate [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    dict set touched $net_name 1
    set mover [expr {[$db_net getSigType] eq "CLOCK" ? [movable_driver $db_net] : "NULL"}]
    if {$mover ne "NULL"} {
        move_beside $mover $gate antenna
    } elseif {[$db_net getSigType] eq "CLOCK"} {
        buffer_beside $gate sky130_fd_sc_hd__clkbuf_8 antenna
    } else {
        buffer_beside $gate sky130_fd_sc_hd__buf_8 antenna
    }
}

# The clock-pin, trunk, slew and capacitance fixes (flow/final_eco_fixes.tcl); a leftover pass repairs what its check
# listed: a buffer beside each SRAM output near its limit, a repeater for the loads over the slew aim or a limit at any
# corner on each signal net (a driver pin over the aim gets a buffer beside it instead, which takes the net's wire),
# and a buffer beside each driver pin over its capacitance limit. Pins on clock nets are written down as left, and the
# next pass finds them again.
if {!$leftover_pass} {
    source flow/final_eco_fixes.tcl
} else {
    buffer_sram_outputs [dict get $check sram]
    set slow_pins [dict create]
    set driver_pins {}
    foreach pin_name $slew_pins {
        set db_net [db_net_of $pin_name]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
            set where [expr {$db_net eq "NULL" ? "" : " on the [string tolower [$db_net getSigType]] net [$db_net getName]"}]
            action "slew left: $pin_name$where"
            continue
        }
        if {[dict exists $touched [$db_net getName]]} {
            continue
        }
        set driver [driver_of $db_net]
        if {$driver ne "NULL" && [timing_pin_name $driver] eq $pin_name} {
            lappend driver_pins $pin_name
        } else {
            dict lappend slow_pins [$db_net getName] $pin_name
        }
    }
    slew_repeaters $slow_pins
    foreach net_name [dict keys $slow_pins] {
        dict set touched $net_name 1
    }
    capacitance_buffers [lsort -unique $driver_pins] "slew at the driver"
    set capacitance_pins {}
    foreach pin_name [lmap entry [dict get $check capacitance] {lindex $entry 1}] {
        set db_net [db_net_of $pin_name]
        if {$db_net eq "NULL" || ![dict exists $touched [$db_net getName]]} {
            lappend capacitance_pins $pin_name
        }
    }
    capacitance_buffers [lsort -unique $capacitance_pins]
}

report_stage fixed

# The core clock's delay chains again, on the timing step's extraction, after this stage's clock splits
# (flow/clock_balance_routed.tcl)
if {!$leftover_pass} {
    source flow/clock_balance_routed.tcl
    report_stage balanced
}

# Timing repair as in the timing step
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}[at_mean_arrival core_clk] -max 5.0 [get_ports {scan_enable test_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_enable test_mode}]
# The margin is 0.08 ns: at 0.03, as in the timing step, trial f16 missed hold at ff by 0.027 ns on three scan shift
# endpoints behind this stage's clock splits, whose new nets the repair sees only on the placement estimate.
repair_timing -hold -hold_margin 0.08
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]
report_stage repaired
close $actions

# Legalize the new, resized and moved cells with every other cell locked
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
puts "final_eco: $changed new, resized or moved cells"
global_route -end_incremental -allow_congestion

# Route with met5 kept for the trunks (flow/detail_route.tcl)
set_routing_layers -signal met1-met5 -clock met4-met5
set drc_report $build/reports/${tag}_drc.rpt
for {set try 0} {1} {incr try} {
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route_off_met5 -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$try >= 8 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "final_eco: the route stopped: $message"
    }
    set net [get_nets -quiet -of_objects [get_pins [string map {\\ {}} $pin_name]]]
    set db_net [$block findNet [regsub -all {([][])} [get_full_name $net] {\\\1}]]
    puts "final_eco: DRT-1231 at $pin_name; dropping the wires of [$db_net getName] and routing again"
    odb::dbWire_destroy [$db_net getWire]
}
write_db $build/$output

source flow/antenna_rounds.tcl
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set round 0
while {$round < $rounds && [check_antennas]} {
    if {[catch {antenna_round $drc_report} message]} {
        puts "final_eco: antenna round [expr {$round + 1}] stopped ($message); the database of the last complete route stands"
        break
    }
    incr round
    write_db $build/$output
}
puts "final_eco: $round antenna rounds completed"
check_antennas -report_file $build/reports/${tag}_antennas.rpt
