# The final ECO stage's check (flow/final_check.tcl) alone, on a routed database and the kit's extraction of it
# CHECK_INPUT names the database in the build folder; the Makefile's final-check target extracts it at the max,
# nominal and min rules first (flow/closure_extract.tcl). Exits with an error while any violation is listed.

set stage_input $::env(CHECK_INPUT)
set stage_sdc flow/sdc/bootstrap_detector_func.sdc
set stage_typical 1
source flow/load.tcl
set tag [file rootname $stage_input]
file mkdir $build/reports
set split_report $build/reports/${tag}_final_check
source flow/split_nets.tcl
source flow/final_check.tcl
set touched [dict create]
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
# As in flow/final_eco.tcl: a net that the extraction lacks keeps its placement estimate
estimate_parasitics -placement
foreach {scene rules} {slow max typical nom fast min} {
    set spef $build/${tag}_$rules.spef
    if {![file exists $spef]} {
        error "final_check: no extraction $spef"
    }
    read_spef -corner $scene $spef
}
set result [final_check ${tag}_final]
if {[dict get $result count] > 0} {
    error "final_check: FAIL: [dict get $result count] violations on $stage_input"
}
puts "final_check: PASS: no violation on $stage_input"
