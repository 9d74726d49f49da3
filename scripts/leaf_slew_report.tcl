# Clock-pin slew of each leaf buffer of the core clock tree, at tt, against the spread of its sinks
# Usage: ODB=build/flow/6_final.odb SDC=build/flow/6_final.sdc SPEF=build/signoff/full/parasitics/tt_025C_1v80.spef \
#        openroad -no_splash -exit scripts/leaf_slew_report.tcl
# One line a leaf driver, that is every cell whose output net reaches register or SRAM clock pins directly (a leaf
# buffer of the older trees, a cluster buffer, gate clone, SRAM clock buffer or a later stage's split buffer): sink
# count, worst slew at its sinks, and the half perimeter of the box around the driver and its sinks; then the leaves
# grouped by that span in steps of 100 um.

foreach name {ODB SDC SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "leaf_slew_report: $name is not set or names no file"
    }
}
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty build/platform/lib/${master}_TT_1p8V_25C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set leaves 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set inst NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        }
    }
    if {$inst eq "NULL"} {
        continue
    }
    set worst 0.0
    set sinks 0
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_register_clock]} {
            continue
        }
        incr sinks
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        set sink_box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$sink_box xMin])}]; set x1 [expr {max($x1, [$sink_box xMax])}]
        set y0 [expr {min($y0, [$sink_box yMin])}]; set y1 [expr {max($y1, [$sink_box yMax])}]
    }
    if {$sinks == 0} {
        continue
    }
    set span [expr {(($x1 - $x0) + ($y1 - $y0)) / 1000.0}]
    puts [format "leaf %s sinks %d slew_ns %.3f span_um %.1f" [$inst getName] $sinks $worst $span]
    set bucket [expr {int($span / 100) * 100}]
    dict incr count $bucket
    dict lappend slews $bucket $worst
    incr leaves
}
if {$leaves == 0} {
    error "leaf_slew_report: no clock net reaches a register or SRAM clock pin in $::env(ODB)"
}
puts "span_um leaves mean_slew_ns max_slew_ns over_150ps"
foreach bucket [lsort -integer [dict keys $count]] {
    set values [dict get $slews $bucket]
    set over [llength [lsearch -all -exact [lmap value $values {expr {$value > 0.150}}] 1]]
    puts [format "%d-%d %d %.3f %.3f %d" $bucket [expr {$bucket + 99}] [dict get $count $bucket] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex [lsort -real $values] end] $over]
}
