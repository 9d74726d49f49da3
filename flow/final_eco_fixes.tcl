# Final ECO stage: the clock-pin, trunk, slew and capacitance fixes (sourced by flow/final_eco.tcl, which see)

# Clock pins over 130 ps at tt
set clock_nets [dict create]
foreach pin_name [sink_clock_pins_over typical 0.13] {
    set db_net [db_net_of $pin_name]
    if {![dict exists $touched [$db_net getName]] && ![drives_trunk $db_net]} {
        dict set clock_nets [$db_net getName] $db_net
    }
}
set ::split_clock_span 200.0
set clock_split 0
dict for {net_name db_net} $clock_nets {
    dict set touched $net_name 1
    set loads [loads_of $db_net]
    if {[llength $loads] == 1} {
        set mover [movable_driver $db_net]
        if {$mover ne "NULL"} {
            move_beside $mover [lindex $loads 0] "clock slew"
        } else {
            buffer_beside [lindex $loads 0] sky130_fd_sc_hd__clkbuf_8 "clock slew"
        }
    } else {
        set inserted [split_net $db_net clock sky130_fd_sc_hd__clkbuf_16 final_eco_clock_split final_eco_clock_net \
            clock_split]
        action "clock slew: [$db_net getName] split, $inserted clkbuf_16"
    }
}

# Branches on the core clock trunk's root nets
# In run r16 each root inverter (clkinv_16 at the die centre) drove 43 and 49 column buffers along 1.6 mm of the spine
# (0.80 pF, 0.45 pF of it wire). The detailed route took the spine down to the column buffers' pins and on along met1
# and met3 at most of them (the east root net: met5 1,160 um, met1 351, met3 251, met2 144), and on sign-off's
# extraction at ss the root outputs read 0.84 and 0.81 ns and 92 column inputs up to 1.176 ns, against 0.75. Here each
# root net's column buffers, in order along the spine, go in groups of at most branch_size under a branch buffer
# (clkbuf_16, so the polarity stays) on the spine at the group's mean x: a root net then carries four or five branch
# inputs and a branch net a quarter of the spine, with its wires routed again. Every core clock sink gains the same
# level; the port budgets follow the mean arrival (the SDC's at_mean_arrival), and the delay chains and the hold and
# setup repair below run on the new tree. An antenna diode on a root net goes with the load nearest it. A root net
# with branch_size loads or fewer is left as it is.
set branch_size 12
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set branch_count 0
foreach root_name {trunk_root_west trunk_root_east} {
    set root [$block findInst $root_name]
    if {$root eq "NULL"} {
        error "final_eco: the clock trunk has no $root_name"
    }
    set root_net [[driver_of_inst $root] getNet]
    set loads {}
    foreach iterm [loads_of $root_net] {
        lappend loads [list $iterm {*}[centre_of $iterm]]
    }
    if {[llength $loads] <= $branch_size} {
        action "trunk branches: [$root_net getName] has [llength $loads] loads, left as it is"
        continue
    }
    set loads [lsort -real -index 1 $loads]
    lassign [centre_of [driver_of_inst $root]] root_x spine_y
    set groups [expr {([llength $loads] + $branch_size - 1) / $branch_size}]
    set group_nets {}
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] \
            [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set box [macro_under $x $spine_y]
        if {$box ne {}} {
            lassign $box x0 y0 x1 y1
            set x [expr {$x - $x0 < $x1 - $x ? $x0 - 5.0 : $x1 + 5.0}]
        }
        set name trunk_branch_$branch_count
        incr branch_count
        if {[$block findInst $name] ne "NULL"} {
            error "final_eco: $name exists"
        }
        set inst [odb::dbInst_create $block $branch_master $name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($spine_y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $root_net
        set branch_net [odb::dbNet_create $block ${name}_net]
        $branch_net setSigType CLOCK
        [$inst findITerm X] connect $branch_net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $branch_net
            lappend group_nets [list $branch_net {*}[lrange $member 1 2]]
        }
        dict set touched [$branch_net getName] 1
        action [format "trunk branches: %s at x %.1f um drives %d loads of %s" $name $x [llength $members] \
            [$root_net getName]]
    }
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            continue
        }
        set place [centre_of $iterm]
        set nearest {}
        foreach entry $group_nets {
            set d [expr {abs([lindex $entry 1] - [lindex $place 0]) + abs([lindex $entry 2] - [lindex $place 1])}]
            if {$nearest eq {} || $d < [lindex $nearest 0]} {
                set nearest [list $d [lindex $entry 0]]
            }
        }
        $iterm disconnect
        $iterm connect [lindex $nearest 1]
        action "trunk branches: diode [[$iterm getInst] getName] moved to [[lindex $nearest 1] getName]"
    }
    set wire [$root_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set touched [$root_net getName] 1
}
puts "final_eco: $branch_count trunk branch buffers"

# Signal pins over 0.7 ns at ss, with the test controls free (constant nets count in the slew check too)
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
set slow_pins [dict create]
set trunk_nets [dict create]
foreach pin_name [pins_over slow 0.7 0] {
    set db_net [db_net_of $pin_name]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK" && [drives_trunk $db_net] &&
        ![dict exists $touched [$db_net getName]]} {
        dict set trunk_nets [$db_net getName] $db_net
        continue
    }
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $touched [$db_net getName]]} {
        if {$db_net ne "NULL" && [$db_net getSigType] ne "SIGNAL"} {
            action "slew left: $pin_name on the [string tolower [$db_net getSigType]] net [$db_net getName]"
        }
        continue
    }
    dict lappend slow_pins [$db_net getName] $pin_name
}
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# Trunk nets over the aim at ss: each load that sits nearer another trunk inverter driven from the same net moves to
# that inverter's output net. In trial f17 (record f15) the east root's net carried 0.750 pF (7 column inverters,
# 1,640 um of wire) against the west root's 0.586 pF (6), and its pins read 0.76 to 0.77 ns at ss; the pair of column
# inverters at the die centre sits 10 um from the west root and 30 um from the east one, where the tree stage hung it
# to even the two roots' pin counts. Moved, it leaves each root about 0.67 pF. The arrivals change by a few tens of ps
# (the east columns earlier, the west ones later), which the hold and setup repair below see, on the placement
# estimate of the two nets.
proc trunk_inverter {iterm} {
    set inst [$iterm getInst]
    return [expr {[string match trunk_* [$inst getName]] &&
        [regexp {__(clkinv|clkbuf)_\d+$} [[$inst getMaster] getName]]}]
}
dict for {net_name db_net} $trunk_nets {
    set driver [driver_of $db_net]
    set input_net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    set siblings {}
    if {$input_net ne "NULL"} {
        foreach iterm [loads_of $input_net] {
            if {[trunk_inverter $iterm] && [$iterm getInst] ne [$driver getInst]} {
                set sibling_driver [driver_of_inst [$iterm getInst]]
                if {$sibling_driver ne "NULL"} {
                    lappend siblings $sibling_driver
                }
            }
        }
    }
    set moved 0
    foreach load [loads_of $db_net] {
        if {![trunk_inverter $load]} {
            continue
        }
        set place [centre_of $load]
        set nearest $driver
        foreach sibling $siblings {
            if {[distance $place [centre_of $sibling]] < [distance $place [centre_of $nearest]]} {
                set nearest $sibling
            }
        }
        if {$nearest ne $driver} {
            set target [$nearest getNet]
            $load disconnect
            $load connect $target
            dict set touched [$target getName] 1
            action "trunk slew: [timing_pin_name $load] moved from $net_name to [$target getName]"
            incr moved
        }
    }
    dict set touched $net_name 1
    if {$moved == 0} {
        action "slew left: trunk net $net_name, no load nearer another inverter of its level"
        continue
    }
    # The moved loads' old wires go with the net's whole route
    foreach name [list $net_name {*}[lmap sibling $siblings {[$sibling getNet] getName}]] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
slew_repeaters $slow_pins

# Capacitance over the limit at ss on a driver pin: a buf_8 beside the pin takes every load of the net, diodes too, so
# that the long wire hangs on the buffer. In run r16 six SRAM data outputs (limit 27.56 fF) drove 34 to 131 fF of wire
# to their registers, and the stage's slew pass, which buffers at the halfway point only where a load's slew is over the
# aim, left all six. Where the net is a clock net or the pin is not a driver, the miss is written down and left.
set capacitance_report ${split_report}_capacitance_slow.txt
report_check_types -max_capacitance -violators -scenes slow > $capacitance_report
set channel [open $capacitance_report]
set capacitance_lines [split [read $channel] \n]
close $channel
set capacitance_pins {}
foreach line $capacitance_lines {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] && [lsearch -exact $capacitance_pins $pin_name] < 0} {
        lappend capacitance_pins $pin_name
    }
}
capacitance_buffers $capacitance_pins

# SRAM outputs near their limit (sram_outputs_near_limit in flow/final_check.tcl)
set sram_near [sram_outputs_near_limit]
action "[llength $sram_near] SRAM outputs over [format %.1f [expr {$sram_output_share * $sram_output_limit * 1000.0}]] fF"
buffer_sram_outputs $sram_near
