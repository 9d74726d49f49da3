# Repair stage: antenna round on a routed database, then extraction and reports
# The Makefile runs it twice, each time in a process of its own: before the repair (on the detailed route) and after it
# (on the repair's route). ECO_INPUT and ECO_OUTPUT name the databases in the build folder, ECO_TAG the reports. A new
# process reads the routed database and its guides, as the detailed-route stage's antenna round does: in run r03's trial
# on r02, a round after an incremental global route with overflow left, in the same process, stopped with DRT-0352.

set stage_input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set tag $::env(ECO_TAG)
# The repair times the functional mode, as sign-off does; see flow/eco.tcl.
set stage_sdc flow/sdc/bootstrap_detector_func.sdc
source flow/load.tcl
set ::rule_padding_only 1
source flow/padding.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Each route writes its violations anew, so that the report always belongs to the last route.
set_routing_layers -signal met1-met5 -clock met4-met5
proc route_changed {} {
    file delete -force $::build/reports/5_3_eco_drc_$::tag.rpt
    detailed_route -output_drc $::build/reports/5_3_eco_drc_$::tag.rpt -verbose 1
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

# Legalize the new diodes with the rule's padding
# The antenna repair places its diodes without padding (723 padded sites held a diode after run r05's detailed route),
# so every other cell is locked while the legalizer moves the diodes out of padded sites.
proc legalize_diodes {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Antenna rounds
# Run r03's round in this stage took 194 nets with violations to 45 in about 20 minutes, and one round left 25 to 32
# nets in runs r04 and e02, so up to three rounds are run. No nets are rerouted from their guides afterwards: in r03
# that took the route's last violations from 1 to 3, and in the trial on r02 from 23 to 32.
# ECO_ROUNDS sets another count: run r06's repair stage was run again with none before the repair, since its first
# round's route stopped with DRT-1231 (a flop's RESET_B without an access point).
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set round 0
while {$round < $rounds && [check_antennas]} {
    repair_antennas -ratio_margin 10
    legalize_diodes
    route_changed
    incr round
}
puts "eco: $round antenna rounds"
check_antennas -report_file $build/reports/5_3_eco_antennas_$tag.rpt

# Save, then extract and report on the new parasitics
# The extractor drops the router's patches from the database in memory, so it runs after the database is written.
write_db $build/$output
write_def $build/[file rootname $output].def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/[file rootname $output].spef
read_spef $build/[file rootname $output].spef
report_stage $tag
