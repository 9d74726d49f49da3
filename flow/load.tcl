# Stage set-up

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Read timing views at both corners, and at the typical one where a stage sets stage_typical
# The SRAMs have only a typical view; the SDC derates it. The closure stage judges the clock pins' slew at the typical
# corner, where the requirements set its limit.
if {[info exists stage_typical]} {
    define_corners slow fast typical
    read_liberty -corner typical $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib
} else {
    define_corners slow fast
}
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master $sram_masters {
    read_liberty -corner slow build/platform/lib/${master}_TT_1p8V_25C.lib
    read_liberty -corner fast build/platform/lib/${master}_TT_1p8V_25C.lib
    if {[info exists stage_typical]} {
        read_liberty -corner typical build/platform/lib/${master}_TT_1p8V_25C.lib
    }
}

# Read the previous stage, or the netlist
if {[info exists stage_input]} {
    read_db $build/$stage_input
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_lef build/platform/lef/$master.lef
    }
    read_verilog $build/1_synth.v
    link_design bootstrap_detector
}

# Keep repair to ordinary cells
# Probe and low-power cells carry extra shapes or supplies. Delay buffers stay out too; hold repair has the dlygate cells.
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__clkdlybuf4s*}

# Read constraints and wire models
if {![info exists stage_sdc]} {
    set stage_sdc flow/sdc/bootstrap_detector_flow.sdc
}
read_sdc $stage_sdc
source $platform/setRC.tcl

# Route signals on met1 to met4
# Met5 carries power and the clock trunk only, which are drawn by their own stages. The floorplan stage sets this once it has tracks.
if {[info exists stage_input]} {
    set_routing_layers -signal met1-met4 -clock met3-met4
}
