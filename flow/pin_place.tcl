# Pin placement

set stage_input 2_2_macro_place.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the middle band between the macro rows
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_low [$core yMin]
set middle_high [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
        set middle_low [expr {max($middle_low, [$box yMax])}]
    } else {
        set middle_high [expr {min($middle_high, [$box yMin])}]
    }
}
set middle_low [expr {$middle_low / double($dbu)}]
set middle_high [expr {$middle_high / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_middle [expr {$die_width / 2.0}]
puts [format "pin_place: middle band %.2f to %.2f um" $middle_low $middle_high]

# Find a met4 track midway between reserved tracks
# Every fourth met4 track from the core's first one is reserved, so the clock pins sit two tracks away from one.
set met4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer met4]]
set met4_xs [$met4_grid getGridX]
set core_x [[$block getCoreArea] xMin]
set first_track [lindex $met4_xs [lsearch -bisect -integer $met4_xs [expr {$core_x - 1}]]]
if {$first_track < $core_x} {
    set first_track [lindex $met4_xs [expr {[lsearch -exact $met4_xs $first_track] + 1}]]
}
proc free_met4_x {near} {
    set pitch 920
    set index [expr {4 * round(($near * $::dbu - $::first_track) / (4.0 * $pitch)) + 2}]
    return [expr {($::first_track + $index * $pitch) / double($::dbu)}]
}

# Core clock and reset at the southwest corner
# The clock pins are on met4, so that the trunk leaves each pin on its own layers.
place_pin -pin_name core_clk -layer met4 -location [list [free_met4_x 50.0] 0] -pin_size {0.3 2.0} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer met2 -location {60.03 0} -pin_size {0.28 2.0} -force_to_die_boundary

# Samples on the west edge, beside the input stage in the middle band
set_io_pin_constraint -pin_names {s_axis_tvalid s_axis_tready s_axis_tdata*} -region left:$middle_low-$middle_high -group -order

# Decisions and wake on the east edge, in the channel between the profile macros
# Pins behind a macro drew their nets across it in run p05.
set channel_low $middle_low
set channel_high $middle_high
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
        set channel_low [expr {max($channel_low, [$box yMax] / double($dbu) + 10.0)}]
    } else {
        set channel_high [expr {min($channel_high, [$box yMin] / double($dbu) - 10.0)}]
    }
}
puts [format "pin_place: east pins from %.2f to %.2f um" $channel_low $channel_high]
set_io_pin_constraint -pin_names {dec_valid dec_symbol* dec_value* dec_reliability* wake wake_bits*} -region right:$channel_low-$channel_high -group -order

# AHB-Lite, its clock and reset on the south edge, below the centre gap
set ahb_low [expr {$die_middle - 500.0}]
set ahb_high [expr {$die_middle + 500.0}]
place_pin -pin_name fabric_clk -layer met4 -location [list [free_met4_x [expr {$ahb_low - 20.0}]] 0] -pin_size {0.3 2.0} -force_to_die_boundary
set_io_pin_constraint -pin_names {fabric_rst_n ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr*} -region bottom:$ahb_low-$ahb_high -group -order
set_io_pin_constraint -pin_names {ahb_hreadyout ahb_hresp ahb_hwdata* ahb_hrdata*} -region bottom:$ahb_low-$ahb_high

# Test controls and scan ports on the south edge, west of the AHB pins
set scan_low 150.0
set scan_high [expr {$ahb_low - 50.0}]
set_io_pin_constraint -pin_names {test_mode scan_enable scan_in* scan_out*} -region bottom:$scan_low-$scan_high

# Place the rest on met2 and met3
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

# Report pins per edge
set die [$block getDieArea]
foreach side {west east south north} {
    set count($side) 0
}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        incr count(west)
    } elseif {[$box xMax] >= [$die xMax]} {
        incr count(east)
    } elseif {[$box yMin] <= [$die yMin]} {
        incr count(south)
    } else {
        incr count(north)
    }
}
puts "pin_place: west $count(west), east $count(east), south $count(south), north $count(north)"

write_db $build/2_3_pin_place.odb
write_def $build/2_3_pin_place.def
