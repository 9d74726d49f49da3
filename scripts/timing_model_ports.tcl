# Port timing of the block or of its timing model

# PORT_SIDE is "block" (the routed database on one corner's parasitics) or "model" (the Liberty model in a wrapper).
# Both sides are timed alike: port delays of 0 against the port's clock, no derate and no clock uncertainty, because
# the model leaves those to the chip top. Each port gets the Liberty view's figures: setup and hold of an input,
# clock-to-output of an output, as the period less the worst slack (setup, output) or the negated hold slack.

set side $::env(PORT_SIDE)
set ports $::env(PORT_LIST)
set out $::env(PORT_OUT)
set wrapper $::env(PORT_WRAPPER)
puts "timing_model_ports: $side side"

if {$side eq "block"} {
    set corner $::env(PORT_CORNER)
    set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    read_liberty $kit_lib/sky130_fd_sc_hd__$corner.lib
    foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_liberty $::env(PORT_PLATFORM)/lib/${master}_TT_1p8V_25C.lib
    }
    read_db $::env(PORT_DB)

    # Read the functional constraints without port drivers, as the views are written
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc flow/sdc/bootstrap_detector_func.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]
    read_spef $::env(PORT_SPEF)
    unset_timing_derate

    # Write the wrapper that the model side links
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
        } else {
            dict set buses $name {}
        }
        dict set direction [regsub {\[\d+\]$} $name ""] [get_property $port direction]
    }
    set file [open $wrapper w]
    puts $file "module bootstrap_detector_top ([join [dict keys $buses] {, }]);"
    dict for {name indices} $buses {
        set kind [expr {[dict get $direction $name] eq "input" ? "input" : ([dict get $direction $name] eq "output" ? "output" : "inout")}]
        if {[llength $indices]} {
            puts $file "  $kind \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
        } else {
            puts $file "  $kind $name;"
        }
    }
    set connections [lmap name [dict keys $buses] {string cat "." $name "(" $name ")"}]
    puts $file "  bootstrap_detector u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock] [get_property $clock period]
    }
} else {
    read_liberty $::env(PORT_LIB)
    read_verilog $wrapper
    link_design bootstrap_detector_top
    set clocks $::env(PORT_CLOCKS)
    foreach {name period} $clocks {
        create_clock -name $name -period $period [get_ports $name]
    }
    set_load 0.020 [all_outputs]
    set_propagated_clock [all_clocks]
}

# Zero the port delays and the uncertainty
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
}
foreach {pattern clock kind} $ports {
    if {[llength [get_ports -quiet $pattern]] == 0} {
        error "timing_model_ports: no port matches $pattern"
    }
    if {$kind eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $pattern]
    } else {
        set_output_delay 0 -clock $clock [get_ports $pattern]
    }
}

# Measure each port
set file [open $out w]
foreach {name period} $clocks {
    puts $file "clock $name $period"
}
set measured 0
foreach {pattern clock kind} $ports {
    set period [dict get $clocks $clock]
    foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_full_name $object}]] {
        if {$kind eq "input"} {
            foreach check {setup hold} delay {max min} {
                set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
                if {[llength $paths] == 0} {
                    puts $file "$port $check none"
                    continue
                }
                set slack [get_property [lindex $paths 0] slack]
                set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
                puts $file [format "%s %s %.4f" $port $check $value]
                incr measured
            }
        } else {
            set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max]
            if {[llength $paths] == 0} {
                puts $file "$port output none"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            puts $file [format "%s output %.4f" $port [expr {$period - $slack}]]
            incr measured
        }
    }
}
close $file
puts "timing_model_ports: $measured figures in $out"
