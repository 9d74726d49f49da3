# Cell count and starting utilization

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "check_size: $message"
    puts "check_size: FAIL"
    exit 2
}

set netlist [setting NETLIST build/flow/1_synth.v]
set floorplan [setting FLOORPLAN build/flow/2_1_floorplan.odb]
set top [setting TOP bootstrap_detector]
puts "check_size: NETLIST=$netlist FLOORPLAN=$floorplan TOP=$top"

# Planned size of each unit, from the specification's size table
# Counts are cells after synthesis, macros included. "top" holds the cells outside every unit.
set planned_units {
    top                 2412
    u_reset_sync           7
    u_sync_gate            1
    u_transform_gate       1
    u_reference_gate       1
    u_profile_gate         1
    u_search_gate          1
    u_decision_gate        1
    u_sample_input      1266
    u_capture           2487
    u_sync             16013
    u_transform        42720
    u_reference        23038
    u_profile           3969
    u_search           23907
    u_decision          1402
    u_control           1256
    u_w0                 335
    u_w1                 335
    u_w2                 335
    u_w3                 335
    u_p0                 333
    u_p1                 333
    u_core_link         1246
    u_register_file     1340
    u_ahb_slave          112
}

# Allow each unit 5% of growth, rounded down
# Synthesis of unchanged RTL repeats its count exactly (123,187 cells in runs r04 and r05), so the margin is only
# for a Yosys, ABC or flow setting update. It stays below one search lane, 7% of the search engine.
set unit_tolerance 0.05

# Planned totals
# The totals keep the first plan's 10% band, and utilization passes within 1 point of 45%. Logic cells are those of run r05.
set planned_cells [tcl::mathop::+ {*}[dict values $planned_units]]
set planned_logic_cells 117443
set cell_tolerance 0.10
set first_estimate 40000
set planned_utilization 45.0
set utilization_tolerance 1.0

set failed 0

# Read the libraries
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
foreach path [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef] {
    read_lef $path
}
foreach path [glob -nocomplain $kit/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef] {
    read_lef $path
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach path [glob -nocomplain $kit/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib] {
    read_liberty $path
}

# Count the synthesized netlist
puts "check_size: counting $netlist"
if {![file readable $netlist]} {
    stop "cannot read $netlist"
}
if {[catch {read_verilog $netlist; link_design $top} message]} {
    stop "cannot link $top from $netlist: $message"
}

# Find the flip-flop cells
set flop_masters {}
foreach register [all_registers -edge_triggered] {
    set master_name [get_property $register ref_name]
    if {![string match sky130_sram_* $master_name]} {
        dict set flop_masters $master_name 1
    }
}

set counts [dict create logic 0 buffer 0 inverter 0 tie 0 macro 0]
set unit_cells [dict create]
set unit_flops [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    dict incr unit_cells $unit
    if {[dict exists $flop_masters [$master getName]]} {
        dict incr unit_flops $unit
    }
    if {[$master isBlock]} {
        dict incr counts macro
        continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    if {$lib_cell eq ""} {
        stop "no Liberty cell for [$master getName]"
    }
    if {$inputs == 0} {
        dict incr counts tie
    } elseif {[get_property $lib_cell is_buffer]} {
        dict incr counts buffer
    } else {
        dict incr counts logic
        if {[get_property $lib_cell is_inverter]} {
            dict incr counts inverter
        }
    }
}
set logic [dict get $counts logic]
set all [expr {$logic + [dict get $counts buffer] + [dict get $counts tie] + [dict get $counts macro]}]
puts [format "  %d logic cells (%d of them inverters), %d buffers, %d ties, %d macros, %d flip-flops" \
    $logic [dict get $counts inverter] [dict get $counts buffer] \
    [dict get $counts tie] [dict get $counts macro] [tcl::mathop::+ {*}[dict values $unit_flops]]]

# Judge each unit against its plan
foreach {unit planned} $planned_units {
    set limit [expr {$planned + int(floor($planned * $unit_tolerance))}]
    if {![dict exists $unit_cells $unit]} {
        set failed 1
        puts [format "FIGURE cells_%s none against %d (plan %d): FAIL, no such unit" $unit $limit $planned]
        continue
    }
    set cells [dict get $unit_cells $unit]
    set flops [expr {[dict exists $unit_flops $unit] ? [dict get $unit_flops $unit] : 0}]
    set verdict [expr {$cells <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "FIGURE cells_%s %d against %d (plan %d, %d flip-flops): %s" $unit $cells $limit $planned $flops $verdict]
}
foreach unit [lsort [dict keys $unit_cells]] {
    if {![dict exists $planned_units $unit]} {
        set failed 1
        puts [format "FIGURE cells_%s %d against no plan: FAIL" $unit [dict get $unit_cells $unit]]
    }
}

# Judge the totals
foreach {name value planned} [list logic_cells $logic $planned_logic_cells all_cells $all $planned_cells] {
    set low [expr {round($planned * (1.0 - $cell_tolerance))}]
    set high [expr {round($planned * (1.0 + $cell_tolerance))}]
    set verdict [expr {$value >= $low && $value <= $high ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "FIGURE %s %d against %d (%d to %d): %s" $name $value $planned $low $high $verdict]
}
puts [format "  all cells are %.2f times the first estimate of %d" [expr {double($all) / $first_estimate}] $first_estimate]

# Measure the floorplan
puts "check_size: measuring $floorplan"
if {![file readable $floorplan]} {
    puts "FIGURE start_utilization_pct: cannot read $floorplan: FAIL"
    puts "check_size: FAIL"
    exit 1
}
set database [odb::dbDatabase_create]
if {[catch {odb::read_db $database $floorplan} message]} {
    stop "cannot read $floorplan: $message"
}
set block [[$database getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    stop "$floorplan has no core area"
}
set cell_area 0.0
set macro_area 0.0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set units [expr {double([[$database getTech] getDbUnitsPerMicron]) ** 2}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  core %.0f um2, standard cells %.0f um2, macros %.0f um2, %d physical cells left out" \
    [expr {$core_area / $units}] [expr {$cell_area / $units}] [expr {$macro_area / $units}] $physical]
set verdict [expr {abs($utilization - $planned_utilization) <= $utilization_tolerance ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
puts [format "FIGURE start_utilization_pct %.2f against %.1f (within %.1f): %s" \
    $utilization $planned_utilization $utilization_tolerance $verdict]

puts "check_size: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
