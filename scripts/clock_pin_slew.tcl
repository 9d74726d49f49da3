# Clock-pin slew at ss on placement parasitics, for judging a clock tree at its own stage
# Usage: FLOW_BUILD=FOLDER STAGE_ODB=4_cts.odb openroad -no_splash -exit scripts/clock_pin_slew.tcl
# Counts the register and SRAM clock pins on clock nets (every clock net that reaches such a pin directly, whatever the
# tree calls its driver: leaf buffer, cluster buffer, gate clone or SRAM clock buffer) whose slew at ss passes 250 ps and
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
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set slew [get_property $pin slew_max_rise]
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
    error "clock_pin_slew: no register or SRAM clock pin on a clock net in $folder/$stage_input"
}
puts [format "clock_pin_slew: %d clock pins, %d over 250 ps, %d over 300 ps, worst %.3f ns at ss" $pins $over_250 $over_300 $worst]
report_clock_latency -clock core_clk
