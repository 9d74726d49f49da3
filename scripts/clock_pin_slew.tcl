# Clock-pin slew at ss on placement parasitics, for judging a clock tree at its own stage
# Usage: FLOW_BUILD=FOLDER STAGE_ODB=4_cts.odb openroad -no_splash -exit scripts/clock_pin_slew.tcl
# Counts the register clock pins below the core clock's leaf buffers (clock_leaf_*) whose slew at ss passes 250 ps and
# 300 ps, with the tree stage's wire model (clock nets on met4), and reports the latency and skew. A report, no limit:
# sign-off's own check is at tt on extracted parasitics, where 150 ps is the limit.

if {![info exists ::env(STAGE_ODB)]} {
    error "clock_pin_slew: STAGE_ODB is not set"
}
set stage_input $::env(STAGE_ODB)
set folder [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
if {![file exists $folder/$stage_input]} {
    error "clock_pin_slew: $folder/$stage_input names no file"
}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/bootstrap_detector_func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer met4
estimate_parasitics -placement

set pins 0
set over_250 0
set over_300 0
set worst 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
        incr pins
        if {$slew > 0.250} {
            incr over_250
        }
        if {$slew > 0.300} {
            incr over_300
        }
        set worst [expr {max($worst, $slew)}]
    }
}
if {$pins == 0} {
    error "clock_pin_slew: no clock_leaf_* buffers with loads in $folder/$stage_input"
}
puts [format "clock_pin_slew: %d leaf pins, %d over 250 ps, %d over 300 ps, worst %.3f ns at ss" $pins $over_250 $over_300 $worst]
report_clock_latency -clock core_clk
