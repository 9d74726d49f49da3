# Liberty timing model of one corner
# VIEW_CORNER names the corner (ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95). Each corner runs in a session of its own,
# with only that corner loaded: with several loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the chip top. The parasitics are the sign-off run's extraction of the same corner.

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
set out $::env(VIEW_DIR)
set platform_build [expr {[info exists ::env(PLATFORM_BUILD)] ? $::env(PLATFORM_BUILD) : "build/platform"}]
if {![file exists $spef]} {
    error "views: no parasitics at $spef"
}
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib/sky130_fd_sc_hd__$corner.lib
# The SRAMs have only a typical view; the SDC derates it.
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $platform_build/lib/${master}_TT_1p8V_25C.lib
}
read_db $build/6_final.odb

# Read the functional constraints without their port driver
# A driving cell on the clock port would be counted into every arc of the model, and the chip top gives its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc flow/sdc/bootstrap_detector_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Take the output loads off before the parasitics are read
# OpenSTA folds a port's load into the net's reduced parasitics when the SPEF is read, and the model then counts the
# 20 fF of the SDC into every clock-to-output on top of the load that the chip top gives (75 ps at ss in run r05).
set_load 0 [all_outputs]
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
# OpenSTA sets the derates and port delays aside while it builds the model, and the model has no clock uncertainty,
# so the chip top gives its own on the model's arcs.
file mkdir $out
write_timing_model -library_name bootstrap_detector_$corner -cell_name bootstrap_detector $out/bootstrap_detector_$corner.lib
puts "views: wrote $out/bootstrap_detector_$corner.lib"
