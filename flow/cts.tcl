# Clock tree

set stage_input 3_5_detail_place.odb
source flow/load.tcl
source flow/padding.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

# Estimate clock wires on met4
# The trunk is routed on met4 and met5 only, and the leaf nets are short, so met4 models the tree better than the
# platform's met3 clock layer.
set_wire_rc -clock -layer met4

# Find the bands and columns from the macros
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_low [$core yMin]
set middle_high [$core yMax]
set spans {}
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
        set south_top [$box yMin]
        set south_row [list [$box yMin] [$box yMax]]
        lappend spans [list [$box xMin] [$box xMax]]
    } else {
        set middle_high [expr {min($middle_high, [$box yMin])}]
        set north_bottom [$box yMax]
        set north_row [list [$box yMin] [$box yMax]]
    }
}
set spans [lsort -integer -index 0 $spans]
set spine_y [expr {($middle_low + $middle_high) / 2}]

# Rows of taps in each half: each band, each macro row (for the registers in the gaps) and two rows in the middle band
set middle_height [expr {$middle_high - $middle_low}]
set south_rows [list \
    south [expr {([$core yMin] + $south_top) / 2}] \
    south_gap [expr {([lindex $south_row 0] + [lindex $south_row 1]) / 2}] \
    middle_low [expr {$middle_low + $middle_height / 4}]]
set north_rows [list \
    middle_high [expr {$middle_high - $middle_height / 4}] \
    north_gap [expr {([lindex $north_row 0] + [lindex $north_row 1]) / 2}] \
    north [expr {($north_bottom + [$core yMax]) / 2}]]
set middle_rows [list \
    middle_low [expr {$middle_low + $middle_height / 4}] \
    middle_high [expr {$middle_high - $middle_height / 4}]]

# Columns: the west strip, the three gaps and the east strip
set column_x [list [expr {([$core xMin] + [lindex $spans 0 0]) / 2}]]
for {set index 1} {$index < 4} {incr index} {
    lappend column_x [expr {([lindex $spans [expr {$index - 1}] 1] + [lindex $spans $index 0]) / 2}]
}
lappend column_x [expr {([lindex $spans 3 1] + [$core xMax]) / 2}]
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
# Each gate is cloned below every tap that its registers reach, so that a gated register sees one gate and no long gated tree.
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
# Inverters at the pin, at the root near the die centre (one for each half of the spine), two per column on the spine
# (one for each half of the column, so that none drives more than about 1 mm) and at the taps, so that every register
# sees four inversions. Short columns between the main ones serve the middle band where no macro sits. Where a band
# row has room, the column feeds two taps 200 um either side of it, which halves the tap nets.
set net [trunk_cell $inverter_master trunk_pin $pin_x [expr {[$core yMin] + 2 * $dbu}] $port_net]
# The column beside the root hangs on the east root, so that both roots drive about the same load.
set root_west [trunk_cell $inverter_master trunk_root_west [expr {$root_x - 10 * $dbu}] $spine_y $net]
set root_east [trunk_cell $inverter_master trunk_root_east [expr {$root_x + 10 * $dbu}] $spine_y $net]
set taps {}
foreach x $column_x column {0 1 2 3 4} {
    set root [expr {$x < $root_x - 100 * $dbu ? $root_west : $root_east}]
    foreach half {south north} rows [list $south_rows $north_rows] offset {-5 5} {
        set spine [trunk_cell $inverter_master trunk_column_${column}_$half $x [expr {$spine_y + $offset * $dbu}] $root]
        foreach {row y} $rows {
            set places [list $x]
            set west [expr {$x - 200 * $dbu}]
            set east [expr {$x + 200 * $dbu}]
            if {$west > [$core xMin] && $east < [$core xMax] && ![on_macro $west $y] && ![on_macro $east $y]} {
                set places [list $west $east]
            }
            set side 0
            foreach place $places {
                if {[on_macro $place $y]} {
                    continue
                }
                set name trunk_tap_${column}_${row}_$side
                set tap [trunk_cell $inverter_master $name $place $y $spine]
                lappend taps [list $name $tap [expr {int($place)}] [expr {int($y)}]]
                incr side
            }
        }
    }
}
for {set index 0} {$index < 4} {incr index} {
    set x [expr {([lindex $column_x $index] + [lindex $column_x [expr {$index + 1}]]) / 2}]
    set clear 1
    foreach {row y} $middle_rows {
        if {[on_macro $x $y]} {
            set clear 0
        }
    }
    if {!$clear} {
        continue
    }
    set root [expr {$x < $root_x - 100 * $dbu ? $root_west : $root_east}]
    set spine [trunk_cell $inverter_master trunk_column_m$index $x $spine_y $root]
    foreach {row y} $middle_rows {
        set name trunk_tap_m${index}_$row
        set tap [trunk_cell $inverter_master $name $x $y $spine]
        lappend taps [list $name $tap [expr {int($x)}] [expr {int($y)}]]
    }
}

# Group each sink with a near tap
# A tap takes at most 384 sinks (12 clusters), so that no tap drives a slow, heavily loaded net where the registers
# are dense. Sinks that lose most by moving are placed first, each with the nearest tap that has room.
set tap_capacity 384
set ranked {}
foreach sink $sinks {
    lassign $sink iterm unit
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances {}
    foreach tap $taps {
        lassign $tap tap_name tap_net tap_x tap_y
        lappend distances [list $tap_name [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
    }
    set distances [lsort -integer -index 1 $distances]
    set regret [expr {[lindex $distances 1 1] - [lindex $distances 0 1]}]
    lappend ranked [list $iterm $unit $x $y $regret $distances]
}
foreach tap $taps {
    set load([lindex $tap 0]) 0
}
foreach entry [lsort -integer -decreasing -index 4 $ranked] {
    lassign $entry iterm unit x y regret distances
    set best [lindex $distances 0 0]
    foreach candidate $distances {
        if {$load([lindex $candidate 0]) < $tap_capacity} {
            set best [lindex $candidate 0]
            break
        }
    }
    incr load($best)
    lappend group($best,$unit) [list $iterm $x $y]
}

# Remove taps that no sink chose
set kept {}
foreach tap $taps {
    lassign $tap tap_name tap_net
    if {[llength [array names group $tap_name,*]] > 0} {
        lappend kept $tap
        continue
    }
    puts "cts: $tap_name has no sinks and is removed"
    odb::dbInst_destroy [$block findInst $tap_name]
    odb::dbNet_destroy $tap_net
}
set taps $kept

# Split a group of sinks into parts of at most limit sinks and span um
# The span is the half perimeter of the box around the sinks; a part of leaf_min sinks or fewer is not split further.
proc split_span {sinks limit span} {
    set parts {}
    foreach part [split_sinks $sinks $limit] {
        set x_values [lsort -integer [lmap sink $part {lindex $sink 1}]]
        set y_values [lsort -integer [lmap sink $part {lindex $sink 2}]]
        set width [expr {[lindex $x_values end] - [lindex $x_values 0] + [lindex $y_values end] - [lindex $y_values 0]}]
        if {[llength $part] <= $::leaf_min || $width <= $span * $::dbu} {
            lappend parts $part
            continue
        }
        lappend parts {*}[split_span $part [expr {([llength $part] + 1) / 2}] $span]
    }
    return $parts
}

# Hang leaf buffers below a cluster driver
# The cluster's gate clone (or the buffer in place of a gate) drives only leaf buffers beside it, because a clone is too
# weak at ss to drive the registers. In run r02 each cluster of up to 32 registers had one leaf buffer, and the clock-pin
# slew at tt passed 150 ps at 4,349 of 11,036 pins, at 57 of the 58 leaves whose sinks spanned 600 um or more and at 83
# of the 111 spanning 300 to 600 um (runs/leaf_slew_r02.txt). Now a cluster whose registers span more than 400 um is
# halved (more clusters on the tap), and a leaf whose registers span more than 300 um is halved below the same driver,
# down to 8 registers. Trials on r03's placement, judged by clock-pin slew at ss on placement parasitics (record c05):
# pins over 250 ps fell from 3,073 to 143, and the balancing target stayed at 3.785 ns against 3.778. Splitting leaves
# alone raised the target to 4.067 ns, since each clone then drives more; trial c04's smaller clusters everywhere put
# two and a half times the load on the taps and drove the balancing chains away.
# Trial e02's routed leaves on r04 still broke the tt limit at 660 pins, so leaves are now halved above 24
# registers or 200 um. Each gated leaf gets a clone of its own beside it, since a clone that drives several leaves is
# the slow part of its branch; trial c06 on r05's placement put the latest group before balancing at 3.902 ns against
# 3.891 ns with the old sizes.
set cluster_size 32
set cluster_span 400
set leaf_size 24
set leaf_span 200
set leaf_min 8
set balance_points {}
proc hang_leaf {name driver_net sinks} {
    set pins {}
    set index 0
    foreach part [split_span $sinks $::leaf_size $::leaf_span] {
        lassign [centre $part] x y
        set leaf_net [trunk_cell $::leaf_master clock_leaf_${name}_$index $x $y $driver_net]
        foreach sink $part {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $leaf_net
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        incr index
    }
    return $pins
}

# Hang the groups below the taps
# Each SRAM gets its own buffer beside its tap. The registers of each group are split into clusters of at most 32,
# and each cluster gets its own clone of the unit's gate, or a buffer in place of a gate where the registers are ungated.
foreach tap $taps {
    lassign $tap tap_name tap_net tap_x tap_y
    if {[info exists group($tap_name,ungated)]} {
        set registers {}
        foreach sink $group($tap_name,ungated) {
            set iterm [lindex $sink 0]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set sram [string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
                set sram_net [trunk_cell $buffer_master clock_$sram $tap_x [expr {$tap_y + 20 * $dbu}] $tap_net]
                $iterm disconnect
                $iterm connect $sram_net
                lappend balance_points [list clock_$sram A [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            } else {
                lappend registers $sink
            }
        }
        set cluster 0
        foreach cluster_sinks [split_span $registers $cluster_size $cluster_span] {
            if {[llength $cluster_sinks] == 0} {
                continue
            }
            lassign [centre $cluster_sinks] x y
            set name clock_${tap_name}_registers_$cluster
            set driver_net [trunk_cell $buffer_master $name $x $y $tap_net]
            set pins [hang_leaf ${tap_name}_registers_$cluster $driver_net $cluster_sinks]
            lappend balance_points [list $name A $pins]
            incr cluster
        }
    }
    foreach gate $gates {
        set unit [regsub {^u_(.*)_gate/.*$} [$gate getName] {\1}]
        if {![info exists group($tap_name,$unit)]} {
            continue
        }
        set cluster 0
        foreach cluster_sinks [split_span $group($tap_name,$unit) $leaf_size $leaf_span] {
            lassign [centre $cluster_sinks] x y
            set name ${tap_name}_${unit}_gate_$cluster
            set clone [odb::dbInst_create $block $gate_master $name]
            $clone setLocation [expr {int($x)}] [expr {int($y)}]
            $clone setPlacementStatus PLACED
            foreach pin {GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm CLK] connect $tap_net
            set gated_net [odb::dbNet_create $block ${tap_name}_${unit}_clk_$cluster]
            $gated_net setSigType CLOCK
            [$clone findITerm GCLK] connect $gated_net
            set pins [hang_leaf ${tap_name}_${unit}_$cluster $gated_net $cluster_sinks]
            lappend balance_points [list $name CLK $pins]
            incr cluster
        }
    }
}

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
