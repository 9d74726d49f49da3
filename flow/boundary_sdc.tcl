# Boundary constraints of one mode for the chip top

# VIEW_MODE names the mode (func or shift). The constraints are read before the clock tree, so every port delay
# counts from the ideal clock edge, which stands for the mean clock arrival at the block's registers.
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
set platform_build [expr {[info exists ::env(PLATFORM_BUILD)] ? $::env(PLATFORM_BUILD) : "build/platform"}]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $platform_build/lib/${master}_TT_1p8V_25C.lib
}
read_db $build/6_final.odb
read_sdc flow/sdc/bootstrap_detector_$mode.sdc

# Write the constraints
set scratch $out/bootstrap_detector_$mode.sdc.full
file mkdir $out
write_sdc -no_timestamp $scratch

# Leave out the derates
# They act inside the block and are not in the Liberty model, so the chip top sets its own on the model's arcs.
set input [open $scratch]
set text [read $input]
close $input
file delete $scratch
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[string match "set_timing_derate*" $line]} {
        incr dropped
        continue
    }
    if {[string match "*get_pins*" $line] || [string match "*-reference_pin*" $line]} {
        error "boundary_sdc: a constraint names a pin inside the block: $line"
    }
    lappend kept $line
}
set output [open $out/bootstrap_detector_$mode.sdc w]
puts $output "# Boundary constraints of bootstrap_detector in mode $mode, written by flow/boundary_sdc.tcl"
puts $output "# Port delays count from the mean clock arrival at the block's registers."
puts $output "# The reason for each exception is given in flow/sdc/bootstrap_detector_$mode.sdc."
puts -nonewline $output [join $kept "\n"]
close $output
puts "boundary_sdc: wrote $out/bootstrap_detector_$mode.sdc, $dropped derates left out"
