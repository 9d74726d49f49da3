# Clock insertion delay and skew

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "clock_report: $message"
    puts "clock_report: FAIL"
    exit 2
}

set odb_file [setting ODB build/flow/6_final.odb]
set spef_file [setting SPEF build/flow/6_final.spef]
set sdc_file [setting SDC flow/sdc/bootstrap_detector_func.sdc]
set clocks [setting CLOCKS {core_clk fabric_clk}]
puts "clock_report: ODB=$odb_file SPEF=$spef_file SDC=$sdc_file CLOCKS=$clocks"

# Limits of the specification
set insertion_limit 3.5
set skew_limit 0.6

# Read the design at ss
puts "clock_report: reading $odb_file"
if {![file readable $odb_file]} {
    stop "cannot read $odb_file"
}
read_db $odb_file
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set copy build/platform/lib/${name}_TT_1p8V_25C.lib
    if {![file readable $copy]} {
        set copy $kit/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
    }
    read_liberty $copy
}
if {![file readable $sdc_file]} {
    stop "cannot read $sdc_file"
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Load parasitics
if {[file readable $spef_file]} {
    puts "clock_report: reading parasitics from $spef_file"
    read_spef $spef_file
    set estimate ""
} else {
    puts "clock_report: note: no SPEF at $spef_file, so parasitics are estimated from placement with the platform's wire RC"
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set estimate " (estimate, placement parasitics)"
}

# Measure each clock
# Both clocks are created without -waveform, so their rising edge is at time 0 and a rising arrival is the latency.
set failed 0
foreach clock_name $clocks {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        stop "no clock $clock_name in $sdc_file"
    }
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        lappend registers $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -quiet [$inst getName]/clk*] {
                if {[lsearch -exact [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}] $clock_name] >= 0} {
                    lappend macros $pin
                }
            }
        }
    }
    if {[llength $registers] == 0} {
        stop "no register is clocked by $clock_name"
    }

    set latest -1e9
    set earliest 1e9
    set latest_pin ""
    set earliest_pin ""
    foreach pin $registers {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            stop "no clock arrival at [get_full_name $pin]"
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    set skew [expr {$latest - $earliest}]
    puts [format "  %s: %d register clock pins, insertion %.3f to %.3f ns (latest %s, earliest %s)" \
        $clock_name [llength $registers] $earliest $latest $latest_pin $earliest_pin]

    set macro_arrivals {}
    foreach pin $macros {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend macro_arrivals $arrival
        }
    }
    if {[llength $macro_arrivals] > 0} {
        set sorted [lsort -real $macro_arrivals]
        puts [format "  %s: %d macro clock pins, insertion %.3f to %.3f ns" \
            $clock_name [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
    }

    # Judge the first clock
    if {$clock_name eq [lindex $clocks 0]} {
        set insertion_verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
        set skew_verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
        if {$insertion_verdict eq "FAIL" || $skew_verdict eq "FAIL"} {
            set failed 1
        }
        puts [format "FIGURE %s_insertion_ns %.3f against %.1f at ss%s: %s" \
            $clock_name $latest $insertion_limit $estimate $insertion_verdict]
        puts [format "FIGURE %s_skew_ns %.3f against %.1f at ss%s: %s" \
            $clock_name $skew $skew_limit $estimate $skew_verdict]
    } else {
        puts [format "FIGURE %s_insertion_ns %.3f at ss%s: INFO" $clock_name $latest $estimate]
        puts [format "FIGURE %s_skew_ns %.3f at ss%s: INFO" $clock_name $skew $estimate]
    }
}

puts "clock_report: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
