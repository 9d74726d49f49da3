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
# Both hold for the register clock pins and the SRAMs' clk0 and clk1 together.
set insertion_limit 3.5
set skew_limit 0.6
set planned_macros 10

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

# Tell which clocks reach a pin
proc pin_clocks {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Read a pin's arrival of one transition, or "" where none arrives
proc arrival {pin transition} {
    set value [get_property $pin arrival_max_$transition]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Measure a routed net's wire by layer
# Gives "unrouted" for a net without a wire, else the length and each layer's part in um. One decoder serves every
# net, because deleting decoders crashed OpenROAD on the third net of a routed database.
set wire_decoder [odb::dbWireDecoder]
proc wire_summary {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return "unrouted"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set lengths [dict create]
    set decoder $::wire_decoder
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set last [$wire getCoord [$decoder getJunctionValue]]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $step
            }
            set last $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        }
    }
    set total [expr {[tcl::mathop::+ 0 {*}[dict values $lengths]] / double($dbu)}]
    set parts [lmap name [lsort [dict keys $lengths]] {format "%s %.0f" $name [expr {[dict get $lengths $name] / double($dbu)}]}]
    return [format "%.0f um (%s)" $total [join $parts ", "]]
}

# Trace the clock path of a sink back to the clock's port
# Each level gives the pin, the cell's master, the transition and the arrival; inverters flip the transition.
proc clock_path {sink_pin clock_name} {
    set levels {}
    set transition rise
    set iterm [sta::sta_to_db_pin $sink_pin]
    while {1} {
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend levels [list $pin_name [[$inst getMaster] getName] $transition [$iterm getNet]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return $levels
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                lappend levels [list [$bterm getName] port $transition ""]
            }
            return $levels
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        lappend levels [list "[$inst getName]/[[$driver getMTerm] getName]" $master_name $transition ""]
        if {[get_property [get_lib_cells */$master_name] is_inverter]} {
            set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
        }
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                set pin [get_pins "[$inst getName]/[[$candidate getMTerm] getName]"]
                if {$clock_name in [pin_clocks $pin]} {
                    set iterm $candidate
                    break
                }
            }
        }
        if {$iterm eq ""} {
            return $levels
        }
    }
}

# Print a clock path from the port to the sink
# The clock's edge is at time 0 at its port, which has no arrival property.
proc report_path {title sink_pin clock_name} {
    puts "  $title [get_full_name $sink_pin], level by level:"
    puts "    arrival   stage  pin and transition, master, wire of the net into the pin"
    set previous ""
    foreach level [lreverse [clock_path $sink_pin $clock_name]] {
        lassign $level pin_name master transition net
        if {$master eq "port"} {
            set time 0.0
        } else {
            set pin [get_pins $pin_name]
            set pin_name [get_full_name $pin]
            set time [arrival $pin $transition]
            if {$time eq ""} {
                stop "no clock arrival at $pin_name on the path to [get_full_name $sink_pin]"
            }
        }
        set stage [expr {$previous eq "" ? 0.0 : $time - $previous}]
        set previous $time
        set line [format "    %7.3f %7.3f  %s %s, %s" $time $stage $pin_name $transition $master]
        if {$net ne ""} {
            append line ", [$net getName] [wire_summary $net]"
        }
        puts $line
    }
}

# Find every sink
# Register clock pins come from the Liberty cells, not from the clocks' fanout, so that a pin that no clock reaches is
# still found. The SRAMs' clk0 and clk1 are found by instance.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        foreach term {clk0 clk1} {
            set pin [get_pins -quiet "[$inst getName]/$term"]
            if {$pin eq ""} {
                stop "no pin $term on [$inst getName]"
            }
            lappend macro_pins $pin
        }
    }
}
if {[llength $macro_pins] != 2 * $planned_macros} {
    stop "[expr {[llength $macro_pins] / 2}] SRAM macros found, where the block has $planned_macros"
}
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![string match sky130_sram_* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
        lappend register_pins $pin
    }
}
puts "clock_report: [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins"

# Check that the clock reaches every sink
set sinks [dict create]
set missed {}
foreach kind {register macro} pins [list $register_pins $macro_pins] {
    foreach pin $pins {
        set names [pin_clocks $pin]
        set time [arrival $pin rise]
        if {[llength $names] == 0 || $time eq ""} {
            lappend missed [get_full_name $pin]
            continue
        }
        foreach name $names {
            dict lappend sinks $name [list $pin $kind $time]
        }
    }
}
if {[llength $missed] > 0} {
    foreach name [lrange $missed 0 19] {
        puts "  no clock arrives at $name"
    }
    stop "[llength $missed] clock pins without a clock arrival"
}

# Measure each clock
# Both clocks are created without -waveform, so their rising edge is at time 0 and a rising arrival is the latency.
set failed 0
foreach clock_name $clocks {
    if {[get_clocks -quiet $clock_name] eq ""} {
        stop "no clock $clock_name in $sdc_file"
    }
    if {![dict exists $sinks $clock_name]} {
        stop "no register is clocked by $clock_name"
    }

    set latest -1e9
    set earliest 1e9
    set counts [dict create register 0 macro 0]
    set ranges [dict create]
    foreach sink [dict get $sinks $clock_name] {
        lassign $sink pin kind time
        dict incr counts $kind
        if {$time > $latest} {
            set latest $time
            set latest_pin $pin
        }
        if {$time < $earliest} {
            set earliest $time
            set earliest_pin $pin
        }
        dict lappend ranges $kind $time
    }
    foreach kind {register macro} {
        if {[dict get $counts $kind] > 0} {
            set sorted [lsort -real [dict get $ranges $kind]]
            puts [format "  %s: %d %s clock pins, insertion %.3f to %.3f ns" \
                $clock_name [dict get $counts $kind] $kind [lindex $sorted 0] [lindex $sorted end]]
        }
    }
    foreach sink [dict get $sinks $clock_name] {
        lassign $sink pin kind time
        if {$kind eq "macro"} {
            puts [format "    %-40s %.3f ns" [get_full_name $pin] $time]
        }
    }
    set skew [expr {$latest - $earliest}]
    puts [format "  %s: all %d sinks, insertion %.3f to %.3f ns (latest %s, earliest %s)" \
        $clock_name [llength [dict get $sinks $clock_name]] $earliest $latest \
        [get_full_name $latest_pin] [get_full_name $earliest_pin]]

    # Judge the first clock
    if {$clock_name eq [lindex $clocks 0]} {
        set insertion_verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
        set skew_verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
        if {$insertion_verdict eq "FAIL" || $skew_verdict eq "FAIL"} {
            set failed 1
        }
        report_path "latest sink" $latest_pin $clock_name
        report_path "earliest sink" $earliest_pin $clock_name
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
