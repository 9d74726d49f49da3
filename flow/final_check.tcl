# Final ECO stage: slew, capacitance, SRAM output, setup and hold violators on a routed extraction
# Sourced by flow/final_eco.tcl, whose leftover passes run it on the kit's extraction of the stage's last route (and
# of the met5 clean-up's after it), and by flow/final_check_run.tcl, which runs it alone on a routed database. The
# caller has read the design, the SDC and the max, nominal and min extractions into the slow, typical and fast
# corners, and sets ::build, ::split_report (flow/split_nets.tcl, which it sources) and ::touched.
#
# Every route of the stage, of its leftover passes and of the clean-up can route a net again
# (flow/met5_keepout.tcl: a net with a guide along a macro obstruction goes round the macro), and a net so lengthened
# can break a limit that the stage's fixes met on the route before. The leftover passes repair what this check lists
# and route again, and the last pass stops with an error while anything is listed.
#
# Limits and aims, each at every corner:
#   slew: every pin within its limit (0.75 ns, the SDC's, or a lower one of the Liberty), with the test controls free,
#      so that nets that are constant in the functional mode count too (the shift mode's). The aim for repair is
#      0.7 ns, the stage's own, since sign-off's extraction reads some nets higher than the kit's that the flow reads
#      (r17: the pin above at 0.818 ns in sign-off).
#   capacitance: each driver pin's Liberty limit.
#   SRAM outputs: aim 80% of the 27.56 fF limit of the SRAM data outputs (sram_outputs_near_limit), as the stage
#      buffers.
#   setup: worst slack at least 0 ns in the functional mode; hold: worst slack at least 0 ns with the test controls
#      free, as the stage's hold repair sees them.
# Each report line that names a violation must parse, or the check stops with an error.

set final_slew_aim 0.7
set sram_output_limit 0.02756
set sram_output_share 0.8
set final_check_scenes {slow typical fast}

# SRAM data outputs near their capacitance limit
# Each SRAM data output may drive 27.56 fF (max_capacitance of the dout buses in both SRAM Liberty views). Sign-off's
# extraction reads these nets higher than the kit's extraction that this stage reads, and the routes after this stage's
# fixes (its own, the met5 clean-up's) can lengthen them, so every SRAM output whose net reads more than
# sram_output_share of the limit at any corner counts. Nets in ::touched are left out. Returns a list of {driver iterm,
# net, capacitance in pF}.
proc sram_outputs_near_limit {} {
    set near {}
    set scratch ${::split_report}_sram_output_net.txt
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set db_net [$iterm getNet]
            if {![$iterm isOutputSignal] || $db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" ||
                [dict exists $::touched [$db_net getName]]} {
                continue
            }
            set net [get_nets -quiet [string map {\\ {}} [$db_net getName]]]
            if {$net eq ""} {
                error "final_check: no timing net for [$db_net getName]"
            }
            report_net -digits 5 [get_full_name $net] > $scratch
            set channel [open $scratch]
            set text [read $channel]
            close $channel
            if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
                error "final_check: no capacitance in the report of [get_full_name $net]"
            }
            set capacitance [expr {$high eq "" ? $low : $high}]
            if {$capacitance > $::sram_output_share * $::sram_output_limit} {
                lappend near [list $iterm $db_net $capacitance]
            }
        }
    }
    return $near
}

# Violator lines of a report_check_types report: a list of {pin value limit}
proc check_types_violators {report} {
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    foreach line $lines {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            error "final_check: unparsed violation line in $report: $line"
        }
        lappend found [list $pin $value $limit]
    }
    return $found
}

# The check. Returns a dict: slew (pins over the aim), slew_limit (pins over their limit: the SDC's 0.75 ns, or a
# lower one of the Liberty, such as the flow's SRAM inputs' 0.2 ns) and capacitance (lists of {scene pin value}),
# sram (sram_outputs_near_limit's list), setup and hold (worst slack in ns) and count, the number of violations: pins
# over a slew or capacitance limit and a negative worst setup or hold slack. Pins over the slew aim but within the
# limit and SRAM outputs over their aim are for repair, not violations. Writes ${tag}_check.txt in the reports folder.
proc final_check {tag} {
    set report_file $::build/reports/${tag}_check.txt
    set out [open $report_file w]
    set result [dict create slew {} slew_limit {} capacitance {} sram {}]
    unset_case_analysis [get_ports scan_enable]
    unset_case_analysis [get_ports test_mode]
    foreach scene $::final_check_scenes {
        set_max_transition $::final_slew_aim [current_design]
        set slew_report ${::split_report}_check_slew_$scene.txt
        report_check_types -max_slew -violators -digits 4 -scenes $scene > $slew_report
        set_max_transition 0.75 [current_design]
        foreach entry [check_types_violators $slew_report] {
            lassign $entry pin value limit
            dict lappend result slew [list $scene $pin $value]
            puts $out "slew $scene $pin $value ns (aim $limit)"
        }
        set limit_report ${::split_report}_check_slew_limit_$scene.txt
        report_check_types -max_slew -violators -digits 4 -scenes $scene > $limit_report
        foreach entry [check_types_violators $limit_report] {
            lassign $entry pin value limit
            dict lappend result slew_limit [list $scene $pin $value]
            puts $out "slew_limit $scene $pin $value ns (limit $limit)"
        }
        set capacitance_report ${::split_report}_check_capacitance_$scene.txt
        report_check_types -max_capacitance -violators -digits 4 -scenes $scene > $capacitance_report
        foreach entry [check_types_violators $capacitance_report] {
            lassign $entry pin value limit
            dict lappend result capacitance [list $scene $pin $value]
            puts $out "capacitance $scene $pin $value (limit $limit)"
        }
    }
    set_input_delay {*}[at_mean_arrival core_clk] -max 5.0 [get_ports {scan_enable test_mode}]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_enable test_mode}]
    set hold [worst_slack -min]
    set_case_analysis 0 [get_ports scan_enable]
    set_case_analysis 0 [get_ports test_mode]
    set setup [worst_slack -max]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        error "final_check: worst slack not a number (setup '$setup', hold '$hold')"
    }
    foreach entry [sram_outputs_near_limit] {
        lassign $entry driver db_net capacitance
        dict lappend result sram $entry
        puts $out [format "sram_output %s %.2f fF (aim %.2f)" [$db_net getName] [expr {$capacitance * 1000.0}] \
            [expr {$::sram_output_share * $::sram_output_limit * 1000.0}]]
    }
    dict set result setup $setup
    dict set result hold $hold
    set count [expr {[llength [dict get $result slew_limit]] + [llength [dict get $result capacitance]] +
        ($setup < 0.0) + ($hold < 0.0)}]
    dict set result count $count
    set summary [format "final_check: %s: %d slew pins over their limit, %d over the %.2f ns aim, %d capacitance pins\
        over their limit, %d SRAM outputs over %.2f fF (aim); setup %.3f ns, hold %.3f ns; %d violations" $tag \
        [llength [dict get $result slew_limit]] [llength [dict get $result slew]] $::final_slew_aim \
        [llength [dict get $result capacitance]] [llength [dict get $result sram]] \
        [expr {$::sram_output_share * $::sram_output_limit * 1000.0}] $setup $hold $count]
    puts $out $summary
    close $out
    puts $summary
    foreach kind {slew_limit slew capacitance} {
        foreach entry [lrange [dict get $result $kind] 0 9] {
            puts "final_check: $kind $entry"
        }
    }
    foreach entry [lrange [dict get $result sram] 0 9] {
        puts [format "final_check: sram %s %.2f fF" [[lindex $entry 1] getName] [expr {[lindex $entry 2] * 1000.0}]]
    }
    return $result
}
