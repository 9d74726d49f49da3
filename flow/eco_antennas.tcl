# Repair stage, second process: antenna rounds, reroutes of the nets with violations, the final reports
# flow/eco.tcl starts it on the database that it routed.

set stage_input 5_3_eco_route.odb
source flow/load.tcl
set ::rule_padding_only 1
source flow/padding.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]

# Each route writes its violations anew, so that the report always belongs to the last route.
set_routing_layers -signal met1-met5 -clock met4-met5
proc route_changed {} {
    file delete -force $::build/reports/5_3_eco_drc.rpt
    detailed_route -output_drc $::build/reports/5_3_eco_drc.rpt -verbose 1
}

proc report_stage {tag} {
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

# Antenna round
# One round here, after the detailed-route stage's one: each takes about 20 minutes, most of it in repair passes that
# stay at the same dozen violations (the trial on r02: 67 nets with violations fell to 17 in one round).
set round 0
while {[check_antennas] && $round < 1} {
    repair_antennas -ratio_margin 10
    route_changed
    incr round
}
check_antennas -report_file $build/reports/5_3_eco_antennas.rpt

# Reroute the nets of the violations left
# The trial of this stage on r02's database ended its detailed route at 7 violations, signal wires shorted to the met5
# straps or to P1's met4 pins at the macros' edges, where the router's repair passes stopped improving. The nets named in
# the report lose their wires and are routed again from their guides, once.
proc violation_nets {report} {
    set nets [dict create]
    set count 0
    if {![file exists $report]} {
        return [list 0 {}]
    }
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VPWR VGND}} {
                dict set nets $name 1
            }
        }
    }
    close $file
    return [list $count [dict keys $nets]]
}
for {set attempt 0} {$attempt < 1} {incr attempt} {
    lassign [violation_nets $build/reports/5_3_eco_drc.rpt] count names
    puts "eco: $count routing violations on [llength $names] signal nets"
    if {$count == 0 || [llength $names] == 0} {
        break
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            puts "eco: net $name of the report not found"
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_changed
}
lassign [violation_nets $build/reports/5_3_eco_drc.rpt] count names
puts "eco: $count routing violations left"
check_antennas

# Save, then report on new parasitics
write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_after.spef
read_spef $build/5_3_eco_after.spef
report_stage after
