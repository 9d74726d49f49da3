# Slew fixes by location, shared by the closure stage (flow/closure.tcl), the timing repair step
# (flow/timing_eco.tcl) and the final ECO stage (flow/final_eco.tcl)
# pins_over lists the pins over a slew aim in one corner; split_net divides a net's loads into groups by location
# (k-means on the loads' places) and drives each group from a buffer at its centre. The callers set ::build, ::dbu and
# ::split_report (a report file's prefix).

# Pins over a slew aim in one corner, from report_check_types under a temporary limit
# With clock_path_only, the limit is a -clock_path one, which report_check_types does not judge: in run r11 the timing
# step's pass for clock pins over 130 ps at tt listed none (an empty report), and the closure stage's listed only the
# pins over the design's 0.75 ns. Record f15 found this; flow/final_eco.tcl lists clock pins under a design-wide limit.
proc pins_over {scene limit clock_path_only} {
    if {$clock_path_only} {
        set_max_transition -clock_path $limit [all_clocks]
    } else {
        set_max_transition $limit [current_design]
    }
    set report ${::split_report}_slew_$scene.txt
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

# The strongest cell of a master's kind, or NULL if it is the strongest already or a cell that is never sized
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

# Does the net drive the trunk's own cells (trunk_*: the pin and root inverters, the column and tap buffers; not the
# gate clones and cluster buffers below the taps)? In trial f10 a clkbuf_16 split on the root and column nets drove
# the next level's 850 um or so of met5 in up to 0.9 ns, and took the latest sink from 4.601 to 5.419 ns and the port
# registers' skew over its limit, so such nets are never split.
proc drives_trunk {db_net} {
    foreach iterm [$db_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match trunk_* [$inst getName]] &&
            [regexp {__(clkinv|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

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

# The half perimeter of the widest group's bounding box, in um
proc widest_group {groups} {
    set widest 0.0
    foreach group $groups {
        if {[llength $group] == 0} {
            continue
        }
        set xs [lmap point $group {lindex $point 0}]
        set ys [lmap point $group {lindex $point 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set widest [expr {max($widest, $span)}]
    }
    return $widest
}

# Split a net's loads into groups by location, each driven by a buffer of the given cell at its centre; returns the
# number of buffers inserted, named PREFIX_N and their nets NET_PREFIX_N from the global counter counter_name.
#   clock: groups of at most split_group loads, and two groups for a net of a few loads far apart; where
#          split_clock_span is set, more groups until none spans more than it (half perimeter, um). One load at the
#          end of a long wire gets its buffer beside the driver: placed at the load in the closure stage's first trial,
#          it left the fabric_clk port's wire at 0.89 ns at ss.
#   signal: groups of at most split_group loads whose bounding boxes span at most split_span um (half perimeter), up
#          to split_most groups; a group whose centre lies within split_near um of the driver stays on the driver's
#          net, unless every group does. One load gets its buffer halfway along the wire, as a repeater.
# The net's antenna diodes stay, each with the group whose centre is nearest: it sits beside the gate that it guards.
# The closure stage's second trial removed them (odb::dbInst_destroy) after the incremental global route had begun, and
# the first antenna round then stopped with a segmentation fault in repair_antennas (dbInst::getBBox from setDiodeLoc).
set ::split_group 12
set ::split_span 200.0
set ::split_most 8
set ::split_near 150.0
proc split_net {db_net kind cell prefix net_prefix counter_name} {
    upvar #0 $counter_name counter
    set dbu $::dbu
    set points {}
    set diodes {}
    set driver_point {}
    foreach iterm [$db_net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$iterm isOutputSignal]} {
            set driver_point [list $x $y]
            continue
        }
        set inst [$iterm getInst]
        set point [list $x $y [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            lappend diodes $point
        } else {
            lappend points $point
        }
    }
    foreach bterm [$db_net getBTerms] {
        set box [$bterm getBBox]
        set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set n [llength $points]
    if {$n == 0} {
        return 0
    }
    set k [expr {($n + $::split_group - 1) / $::split_group}]
    if {$kind eq "clock"} {
        if {$k < 2} {
            set k [expr {$n >= 2 ? 2 : 1}]
        }
        lassign [kmeans $points $k] centres groups
        # The final ECO stage (flow/final_eco.tcl) also bounds a clock group's half perimeter
        if {[info exists ::split_clock_span]} {
            while {$k < $n && [widest_group $groups] > $::split_clock_span} {
                incr k
                lassign [kmeans $points $k] centres groups
            }
        }
    } else {
        lassign [kmeans $points $k] centres groups
        while {$k < $n && $k < $::split_most && [widest_group $groups] > $::split_span} {
            incr k
            lassign [kmeans $points $k] centres groups
        }
    }
    if {$n == 1 && $driver_point ne {}} {
        lassign $driver_point dx dy
        if {$kind eq "clock"} {
            set centres [list [list $dx $dy]]
        } else {
            lassign [lindex $points 0] lx ly
            set centres [list [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]]
        }
    }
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
    # Signal nets: the groups beside the driver stay on its net
    set keep [lrepeat $k 0]
    if {$kind ne "clock" && $n > 1 && $driver_point ne {}} {
        lassign $driver_point dx dy
        set near 0
        for {set i 0} {$i < $k} {incr i} {
            lassign [lindex $centres $i] cx cy
            if {[llength [lindex $groups $i]] > 0 && abs($cx - $dx) + abs($cy - $dy) <= $::split_near} {
                lset keep $i 1
                incr near
            }
        }
        set used [llength [lsearch -all -not -exact $groups {}]]
        if {$near == $used} {
            set keep [lrepeat $k 0]
        }
    }
    set sta_net [get_nets [string map {\\ {}} [$db_net getName]]]
    set inserted 0
    for {set i 0} {$i < $k} {incr i} {
        set group [lindex $groups $i]
        if {[llength $group] == 0 || [lindex $keep $i]} {
            continue
        }
        set load_pins [get_pins [lmap point $group {lindex $point 2}]]
        insert_buffer -buffer_cell $cell -net $sta_net -load_pins $load_pins -location [lindex $centres $i] \
            -buffer_name ${prefix}_$counter -net_name ${net_prefix}_$counter
        incr counter
        incr inserted
    }
    puts "split: [$db_net getName] ($kind) $n loads and [llength $diodes] diodes in $k groups, $inserted buffered"
    return $inserted
}

# Signal nets of the given pins: a driver that is not the strongest of its kind is set to it, and a net whose driver is
# the strongest already is split by location with buf_8 cells. Returns the number of drivers sized; the buffers count
# in counter_name.
proc fix_signal_nets {pins prefix net_prefix counter_name} {
    set block [ord::get_db_block]
    set resized 0
    set seen [dict create]
    foreach pin_name $pins {
        set db_net [db_net_of $pin_name]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $seen [$db_net getName]]} {
            continue
        }
        dict set seen [$db_net getName] 1
        set driver NULL
        set loads 0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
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
            split_net $db_net signal sky130_fd_sc_hd__buf_8 $prefix $net_prefix $counter_name
        }
    }
    return $resized
}

# Pins over an aim on the extraction, kept across repair_design
# repair_design estimates the parasitics of every net that it changes, and a net's estimate can lie far under its
# extraction: in trial f13 a clkbuf_8 net of 13 pins in two places 470 um apart read 1.04 ns at ss on the kit's
# extraction of its route (1,458 um of wire for 758 um of half perimeter), and the pass after repair_design no longer
# saw it. The pins over the aim are therefore listed with their drivers before repair_design, and those whose driver
# is still the same cell after it are fixed too.
proc pins_with_drivers {pins} {
    set pairs {}
    foreach pin_name $pins {
        set db_net [db_net_of $pin_name]
        if {$db_net eq "NULL"} {
            continue
        }
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pairs [list $pin_name [[$iterm getInst] getName]]
            }
        }
    }
    return $pairs
}
proc unchanged_pins {pairs} {
    set pins {}
    foreach pair $pairs {
        lassign $pair pin_name driver
        set db_net [db_net_of $pin_name]
        if {$db_net eq "NULL"} {
            continue
        }
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver} {
                lappend pins $pin_name
            }
        }
    }
    return $pins
}
