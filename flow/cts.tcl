# Clock tree

set stage_input 3_5_detail_place.odb
source flow/load.tcl
source flow/padding.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set column_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

# Estimate clock wires on met4
# The trunk is routed on met4 and met5 only, and the leaf nets are short, so met4 models the tree better than the
# platform's met3 clock layer.
set_wire_rc -clock -layer met4

# Find the middle band between the macro rows, whose centre line carries the spine, and the macro outlines
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_low [$core yMin]
set middle_high [$core yMax]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    if {[$box yMax] < $core_middle} {
        set middle_low [expr {max($middle_low, [$box yMax])}]
    } else {
        set middle_high [expr {min($middle_high, [$box yMin])}]
    }
}
set spine_y [expr {($middle_low + $middle_high) / 2}]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]

# Place one trunk cell and its output net
proc trunk_cell {master name x y input} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    $output connect $net
    return $net
}

# Tell whether a point lies on a macro
proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return 1
        }
    }
    return 0
}

# Split sinks into groups of at most limit by halving the longer side
# Each element is {iterm x y}; the cut follows the count of groups, so the groups come out nearly equal.
proc split_sinks {sinks limit} {
    set count [llength $sinks]
    if {$count <= $limit} {
        return [list $sinks]
    }
    set x_values [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set y_values [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width [expr {[lindex $x_values end] - [lindex $x_values 0]}]
    set height [expr {[lindex $y_values end] - [lindex $y_values 0]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set groups [expr {($count + $limit - 1) / $limit}]
    set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat \
        [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_sinks [lrange $sorted $cut end] $limit]]
}

# Find the centre of a group of sinks
proc centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Find the clock gates and their registers
# Each gate is cloned for every leaf cluster of its registers, so that a gated register sees one gate and no long gated
# tree.
set gates {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# Take the sinks off the port net
set clock_pin [$block findBTerm core_clk]
set port_net [$clock_pin getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[lsearch -exact $gates [$iterm getInst]] < 0} {
        lappend sinks [list $iterm ungated]
    }
}
foreach gate $gates {
    set unit [regsub {^u_(.*)_gate/.*$} [$gate getName] {\1}]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend sinks [list $iterm $unit]
        }
    }
}
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Build the trunk
# Inverters at the pin and at the root near the die centre (one for each half of the spine); below them column
# buffers on the spine and tap buffers among the sinks, so that every register sees two inversions. The column and
# tap levels are clkbuf_16, whose input is a fifth of clkinv_16's: each column net carries up to four tap inputs and
# each root net about twenty column inputs. The taps are placed from the sinks (see Regions below), not in fixed rows.
# On run r11's placement and the stage's placement estimate (record c09), the fixed rows of clkinv_16 taps that this
# replaces put the taps' outputs at 2.10 to 2.93 ns before balancing, each tap driving up to 55 cluster drivers over up
# to 2,383 um, and the latest group at 3.975 ns; this structure put the taps' outputs at 2.08 to 2.44 ns and the latest
# group at 3.187 ns.
set net [trunk_cell $inverter_master trunk_pin $pin_x [expr {[$core yMin] + 2 * $dbu}] $port_net]
set root_west [trunk_cell $inverter_master trunk_root_west [expr {$root_x - 10 * $dbu}] $spine_y $net]
set root_east [trunk_cell $inverter_master trunk_root_east [expr {$root_x + 10 * $dbu}] $spine_y $net]

# Split a group of sinks into parts of at most limit sinks and span um
# The span is the half perimeter of the box around the sinks; a part of leaf_min sinks or fewer may span one and a half
# times as much. Without that bound, run r13's latest sink hung on a leaf of 8 read-data registers along the W0 SRAM
# whose net ran 1,102 um on met1 and met2 (0.535 ns from the leaf buffer's input to the pin, on the kit's extraction).
# A part whose box reaches more than 5 um into a macro in both directions is split too, down to single sinks: its wires
# would go round the macro. In trial g1f (record c09) a leaf of 8 registers below and above the W0 SRAM, 468 um apart
# on its box, and one round the P0 SRAM's corner took their earliest and latest sinks 0.8 ns apart on the global route.
proc crosses_macro {items} {
    set x_values [lsort -integer [lmap item $items {lindex $item 1}]]
    set y_values [lsort -integer [lmap item $items {lindex $item 2}]]
    set margin [expr {5 * $::dbu}]
    foreach box $::macro_boxes {
        lassign $box x_min y_min x_max y_max
        set overlap_x [expr {min([lindex $x_values end], $x_max) - max([lindex $x_values 0], $x_min)}]
        set overlap_y [expr {min([lindex $y_values end], $y_max) - max([lindex $y_values 0], $y_min)}]
        if {$overlap_x > $margin && $overlap_y > $margin} {
            return 1
        }
    }
    return 0
}
proc split_span {sinks limit span} {
    set parts {}
    foreach part [split_sinks $sinks $limit] {
        set x_values [lsort -integer [lmap sink $part {lindex $sink 1}]]
        set y_values [lsort -integer [lmap sink $part {lindex $sink 2}]]
        set width [expr {[lindex $x_values end] - [lindex $x_values 0] + [lindex $y_values end] - [lindex $y_values 0]}]
        if {[llength $part] == 1 || (($width <= $span * $::dbu ||
            ([llength $part] <= $::leaf_min && $width <= 1.5 * $span * $::dbu)) && ![crosses_macro $part])} {
            lappend parts $part
            continue
        }
        lappend parts {*}[split_span $part [expr {([llength $part] + 1) / 2}] $span]
    }
    return $parts
}

# Hang a group's sinks directly on its driver
# Run r13 and trials up to g3 (record c09) had two levels below each tap: a gate clone or cluster buffer, then leaf
# buffers of up to 24 registers within 200 um beside it, as runs r02 to r11 had. The clone or buffer with its leaves
# took 0.5 to 0.6 ns of the latest sink's path, and their short nets were 1,150 of r13's 3,635 segments off met4 and
# met5. Now a gate clone drives at most gate_size registers within gate_span um, and a cluster buffer (clkbuf_16) at
# most leaf_size registers within leaf_span um, each directly. Trial g4's clones of 12 registers within 120 um left
# 6,418 register clock pins over 130 ps at tt on the tree stage's estimate (worst 0.20 ns); g5's clones of 8 within
# 80 um left 425 (worst 0.16 ns, against 297 and 0.15 ns for g3's leaves), and the latest sink on the global route at
# 3.162 ns against g3's 3.310 ns.
set gate_size 8
set gate_span 80
set leaf_size 24
set leaf_span 200
set leaf_min 8
set balance_points {}
proc hang_direct {driver_net sinks} {
    set pins {}
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $driver_net
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return $pins
}

# Clusters: the registers of each gated unit in groups of at most gate_size within gate_span, each under a clone of
# the unit's gate; the ungated registers in groups of at most leaf_size within leaf_span, each under a buffer; each
# SRAM clock pin alone, under a buffer beside it.
set by_unit [dict create]
set clusters {}
foreach sink $sinks {
    lassign $sink iterm unit
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend clusters [list sram $unit [list [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]]]
        continue
    }
    dict lappend by_unit $unit [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {unit unit_sinks} $by_unit {
    if {$unit eq "ungated"} {
        set parts [split_span $unit_sinks $leaf_size $leaf_span]
    } else {
        set parts [split_span $unit_sinks $gate_size $gate_span]
    }
    foreach part $parts {
        if {[llength $part] > 0} {
            lappend clusters [list [expr {$unit eq "ungated" ? "registers" : "gate"}] $unit $part]
        }
    }
}
puts "cts: [llength $clusters] clusters"

# Regions: the clusters' centres halved along the longer side until a region holds at most region_size clusters
# (16: a clone's clock input is 4 fF, a buffer's 7.5 fF, so a tap's load is mostly its wire)
# within region_span um (half perimeter) and reaches into no macro (crosses_macro); each region gets a tap at its
# centre. The column groups below use the same halving without the macro test, since column nets reach the taps
# through the macro gaps by design.
set region_size 16
set region_span 400
proc split_regions {points limit span {check_macros 1}} {
    set count [llength $points]
    if {$count <= 1} {
        return [list $points]
    }
    set x_values [lsort -integer [lmap point $points {lindex $point 1}]]
    set y_values [lsort -integer [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $x_values end] - [lindex $x_values 0]}]
    set height [expr {[lindex $y_values end] - [lindex $y_values 0]}]
    if {$count <= $limit && $width + $height <= $span * $::dbu && !($check_macros && [crosses_macro $points])} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set cut [expr {$count / 2}]
    return [concat [split_regions [lrange $sorted 0 [expr {$cut - 1}]] $limit $span $check_macros] \
        [split_regions [lrange $sorted $cut end] $limit $span $check_macros]]
}
set points {}
set index 0
foreach cluster $clusters {
    lassign [centre [lindex $cluster 2]] x y
    lappend points [list $index $x $y]
    incr index
}
set regions [split_regions $points $region_size $region_span]
puts "cts: [llength $regions] regions"

# Taps: one at each region's centre (or at the cluster nearest it, where the centre falls on a macro)
set tap_places {}
foreach region $regions {
    lassign [centre $region] x y
    if {[on_macro $x $y]} {
        set best {}
        foreach point $region {
            set d [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$best eq {} || $d < [lindex $best 0]} {
                set best [list $d [lindex $point 1] [lindex $point 2]]
            }
        }
        lassign $best d x y
    }
    lappend tap_places [list [llength $tap_places] [expr {int($x)}] [expr {int($y)}]]
}

# Columns: the taps of each half (south and north of the spine) in groups of at most column_size within column_span
# um, each group under a column driver on the spine at the group's mean x (moved off a macro on the spine). With groups
# of 800 um, run r13's latest sink sat below a column buffer whose net ran 2,177 um to the south macro gap (0.890 ns).
set column_size 4
set column_span 500
set tap_driver [dict create]
set column_index 0
foreach half {south north} offset {-5 5} {
    set half_places {}
    foreach place $tap_places {
        if {($half eq "south") == ([lindex $place 2] < $spine_y)} {
            lappend half_places $place
        }
    }
    foreach group [split_regions $half_places $column_size $column_span 0] {
        lassign [centre $group] x y
        set y [expr {$spine_y + $offset * $dbu}]
        foreach box $::macro_boxes {
            lassign $box x_min y_min x_max y_max
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                set x [expr {$x - $x_min < $x_max - $x ? $x_min - 5 * $dbu : $x_max + 5 * $dbu}]
            }
        }
        set root [expr {$x < $root_x ? $root_west : $root_east}]
        set column_net [trunk_cell $column_master trunk_column_$column_index $x $y $root]
        foreach place $group {
            dict set tap_driver [lindex $place 0] $column_net
        }
        incr column_index
    }
}
puts "cts: $column_index column drivers"

set gate_units [lmap gate $gates {regsub {^u_(.*)_gate/.*$} [$gate getName] {\1}}]
set balance_points {}
set taps {}
set tap_index 0
foreach region $regions place $tap_places {
    lassign $place index x y
    set tap_name trunk_tap_$tap_index
    set tap_net [trunk_cell $tap_master $tap_name $x $y [dict get $tap_driver $index]]
    lappend taps [list $tap_name $tap_net [expr {int($x)}] [expr {int($y)}]]
    set cluster_index 0
    foreach point $region {
        lassign [lindex $clusters [lindex $point 0]] kind unit cluster_sinks
        lassign [centre $cluster_sinks] cx cy
        if {$kind eq "sram"} {
            set iterm [lindex $cluster_sinks 0 0]
            set sram [string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
            set sram_net [trunk_cell $buffer_master clock_$sram $cx $cy $tap_net]
            $iterm disconnect
            $iterm connect $sram_net
            lappend balance_points [list clock_$sram A [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        } elseif {$kind eq "registers"} {
            set name clock_${tap_name}_registers_$cluster_index
            set driver_net [trunk_cell $buffer_master $name $cx $cy $tap_net]
            set pins [hang_direct $driver_net $cluster_sinks]
            lappend balance_points [list $name A $pins]
        } else {
            set gate [lindex $gates [lsearch -exact $gate_units $unit]]
            set name ${tap_name}_${unit}_gate_$cluster_index
            set clone [odb::dbInst_create $block $gate_master $name]
            $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
            $clone setPlacementStatus PLACED
            foreach pin {GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm CLK] connect $tap_net
            set gated_net [odb::dbNet_create $block ${tap_name}_${unit}_clk_$cluster_index]
            $gated_net setSigType CLOCK
            [$clone findITerm GCLK] connect $gated_net
            set pins [hang_direct $gated_net $cluster_sinks]
            lappend balance_points [list $name CLK $pins]
        }
        incr cluster_index
    }
    incr tap_index
}
puts "cts: [llength $taps] taps, [llength $balance_points] groups"

# Remove the original gates, which now drive nothing
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated_net
}

# Legalize and fix the trunk
detailed_placement
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]] || [string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Build the fabric clock tree
# The core clock's leaves are already built above, so the tree builder works on the fabric clock alone.
set fabric_net [[$block findBTerm fabric_clk] getNet]
clock_tree_synthesis -clk_nets [list [$fabric_net getName]] -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 -apply_ndr none

# Time with the built tree
# Port budgets now count from the mean register arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_clock_skew

# Delay the early groups to the latest one
# The tree builder ignores latency targets, so each group whose registers arrive early gets a chain of clock buffers ahead of
# its driver. The first round finds the delay of one buffer and the later rounds size each chain from it. Each chain aims
# 0.1 ns short of the latest group, so that a chain that comes out long does not raise the insertion delay.
proc latest_arrival {pins} {
    set latest -1e9
    foreach pin $pins {
        set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    return $latest
}
set step 0.0
set delay_count 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set target -1e9
    foreach point $balance_points {
        lassign $point name pin pins
        set arrival($name) [latest_arrival $pins]
        set target [expr {max($target, $arrival($name))}]
    }
    set steps {}
    foreach point $balance_points {
        set name [lindex $point 0]
        if {[info exists added($name)]} {
            lappend steps [expr {($arrival($name) - $before($name)) / $added($name)}]
            unset added($name)
        }
    }
    if {[llength $steps] > 0} {
        set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
    puts [format "balance: round %d target %.3f ns, one buffer %.3f ns, %d buffers so far" $round $target $step $delay_count]
    if {$round == 3} {
        break
    }
    set changed 0
    foreach point $balance_points {
        lassign $point name pin pins
        set gap [expr {$target - 0.1 - $arrival($name)}]
        if {$gap < 0.15} {
            continue
        }
        set count [expr {$step > 0 ? int($gap / $step) : 1}]
        if {$count < 1} {
            continue
        }
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set input [$inst findITerm $pin]
            set delay_name clock_delay_$delay_count
            set delay_net [trunk_cell $delay_master $delay_name $x $y [$input getNet]]
            $input disconnect
            $input connect $delay_net
            incr delay_count
        }
        set before($name) $arrival($name)
        set added($name) $count
        set changed 1
    }
    if {!$changed} {
        break
    }
}
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_clock_skew

# Repair at both corners
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup in the functional mode, hold with the test controls free
# With the flow SDC alone, run r05's repair began at -2.820 ns on the clock gates' SCE pins, which test_mode drives and
# both sign-off modes hold constant, and ended at -0.685 ns on scan-enable paths. The repair stage does the same.
read_sdc flow/sdc/bootstrap_detector_func.sdc
set_propagated_clock [all_clocks]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}[at_mean_arrival core_clk] -max 5.0 [get_ports {scan_enable test_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_enable test_mode}]
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $build/4_cts.odb
write_def $build/4_cts.def
