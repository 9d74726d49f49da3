# Macro placement

set stage_input 2_1_floorplan.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the macros by role
# Each role is a master and an instance name pattern; a role's instances are taken in name order (C0 to C3 and so on).
set roles {
    C {sky130_sram_2kbyte_1rw1r_32x512_8 *u_c[0-3]/u_macro 4}
    W {sky130_sram_2kbyte_1rw1r_32x512_8 *u_w[0-3]/u_macro 4}
    P {sky130_sram_1kbyte_1rw1r_32x256_8 *u_p[0-1]/u_macro 2}
}

# Find each role's instances
set names {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {role spec} $roles {
        lassign $spec role_master pattern count
        if {$master eq $role_master && [string match $pattern [$inst getName]]} {
            dict lappend names $role [$inst getName]
        }
    }
}
foreach {role spec} $roles {
    set count [lindex $spec 2]
    set found [expr {[dict exists $names $role] ? [llength [dict get $names $role]] : 0}]
    if {$found != $count} {
        error "macro_place: role $role matches $found instances of [lindex $spec 0], expected $count"
    }
    set ordered [lsort -dictionary [dict get $names $role]]
    for {set index 0} {$index < $count} {incr index} {
        set macro($role$index) [$block findInst [lindex $ordered $index]]
        puts "macro_place: $role$index is [lindex $ordered $index]"
    }
}
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr sram_count
    }
}
if {$sram_count != 10} {
    error "macro_place: $sram_count macros in the netlist, expected 10"
}

# Read the core and macro sizes
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set big_master [$macro(C0) getMaster]
set big_width [expr {[$big_master getWidth] / double($dbu)}]
set big_height [expr {[$big_master getHeight] / double($dbu)}]
set small_master [$macro(P0) getMaster]
set small_width [expr {[$small_master getWidth] / double($dbu)}]
set small_height [expr {[$small_master getHeight] / double($dbu)}]

# Columns: west strip, C0 C1 W0 W1 with equal gaps, east strip
# Width beyond the minimum goes into the gaps, which carry the band-to-band wiring.
set west_strip 100.0
set east_strip 140.0
set min_gap 100.0
set gap [expr {($core_x1 - $core_x0 - $west_strip - $east_strip - 4 * $big_width) / 3.0}]
if {$gap < $min_gap} {
    error [format "macro_place: gaps of %.1f um, under %.0f um; the core is too narrow for the macro columns" $gap $min_gap]
}
set gap [expr {floor($gap / 0.46) * 0.46}]
for {set column 0} {$column < 4} {incr column} {
    set column_x($column) [expr {$core_x0 + $west_strip + $column * ($big_width + $gap)}]
}
set east_strip [expr {$core_x1 - $column_x(3) - $big_width}]

# Bands: thin south and north bands for the port-0 registers, the middle band takes the rest
# Run g04 overflowed where logic spread into wide outer bands and its nets crossed the macro rows, whose
# met1 to met4 are blocked. A macro's top edge is set 0.8 um above a multiple of 6.9 um, where SRAM
# columns have routed clean on this kit.
set outer_band 75.0
proc snap_top {bottom height} {
    set top [expr {6.9 * round(($bottom + $height - 0.8) / 6.9) + 0.8}]
    return [expr {round(($top - $height) * 1000) / 1000.0}]
}
set south_y [snap_top [expr {$core_y0 + $outer_band}] $big_height]
set north_y [snap_top [expr {$core_y1 - $outer_band - $big_height}] $big_height]
set middle_low [expr {$south_y + $big_height}]
set middle_high $north_y

# South row in R0, port 1 facing north; north row in MX, port 1 facing south
set row_roles {C0 C1 W0 W1}
set north_roles {C2 C3 W2 W3}
for {set column 0} {$column < 4} {incr column} {
    place_macro -macro_name [$macro([lindex $row_roles $column]) getName] \
        -location [list $column_x($column) $south_y] -orientation R0 -exact
    place_macro -macro_name [$macro([lindex $north_roles $column]) getName] \
        -location [list $column_x($column) $north_y] -orientation MX -exact
}

# Profile macros stacked at the east end of the middle band
# Run p04 placed them in the middle of the logic, and global route overflowed over them, where met1 to met4 are blocked.
# At the east end the logic lies west of them. A 150 um channel between them carries the east pins' wiring, and
# each faces its port-1 edge into it. The 100 um strip east of them carries the wiring to their port-1 side pins,
# which crossed the macros in run p06 when the strip was 60 um.
set east_margin 100.0
set profile_x [expr {$core_x0 + floor(($core_x1 - $east_margin - $small_width - $core_x0) / 0.46) * 0.46}]
set spine_y [expr {($middle_low + $middle_high) / 2.0}]
set channel 150.0
set profile_south_y [snap_top [expr {$spine_y - $channel / 2.0 - $small_height}] $small_height]
set profile_north_y [snap_top [expr {$spine_y + $channel / 2.0}] $small_height]
place_macro -macro_name [$macro(P0) getName] -location [list $profile_x $profile_south_y] -orientation R0 -exact
place_macro -macro_name [$macro(P1) getName] -location [list $profile_x $profile_north_y] -orientation MX -exact

# Fix the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep logic out of the macro rows and off the profile macros' edges
# Soft blockages steer only global placement, so clock and repair buffers can still be legalized here. The
# gaps and strips beside the macro rows then carry the wiring between the bands.
set halo 10.0
foreach {row_bottom} [list $south_y $north_y] {
    set blockage [odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round(($row_bottom - $halo) * $dbu)}] \
        [expr {round($core_x1 * $dbu)}] [expr {round(($row_bottom + $big_height + $halo) * $dbu)}]]
    $blockage setSoft
}
foreach role {P0 P1} {
    set box [$macro($role) getBBox]
    set margin [expr {round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    $blockage setSoft
}

# Cut rows under the macros
# The halo keeps cells off the macros' pin edges, where met4 pins need access.
cut_rows -halo_width_x 2.0 -halo_width_y 2.72 -row_min_width 14.0

# Report the arrangement
puts [format "macro_place: west strip %.1f um, gaps %.2f um, east strip %.2f um" $west_strip $gap $east_strip]
puts [format "macro_place: south band %.2f um, middle band %.2f um, north band %.2f um" \
    [expr {$south_y - $core_y0}] [expr {$middle_high - $middle_low}] [expr {$core_y1 - $north_y - $big_height}]]
foreach role {C0 C1 W0 W1 C2 C3 W2 W3 P0 P1} {
    set box [$macro($role) getBBox]
    puts [format "macro_place: %s %-28s %s at (%.3f, %.3f) to (%.3f, %.3f)" $role [$macro($role) getName] \
        [$macro($role) getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $build/2_2_macro_place.odb
write_def $build/2_2_macro_place.def
