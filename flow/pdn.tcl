# Taps, power grid and reserved tracks

set stage_input 2_4_scan_replace.odb
source flow/load.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Insert tap cells
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2.0 -halo_width_y 2.72

# Connect supplies, SRAMs included
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Find the reserved met4 tracks
# Every fourth met4 track from the core's first one stays empty for the chip's tuner wiring.
set met4 [$tech findLayer met4]
set met4_grid [$block findTrackGrid $met4]
set track_xs [$met4_grid getGridX]
set reserved {}
set first ""
foreach x $track_xs {
    if {$x < [$core xMin] || $x > [$core xMax]} {
        continue
    }
    if {$first eq ""} {
        set first $x
    }
    if {($x - $first) % (4 * 920) == 0} {
        lappend reserved $x
    }
}
if {[llength $reserved] == 0 || [lindex $track_xs 1] - [lindex $track_xs 0] != 920} {
    error "pdn: met4 track grid is not the expected 0.92 um pitch"
}
puts [format "pdn: %d reserved met4 tracks from x = %.2f um, every 3.68 um" [llength $reserved] [expr {$first / double($dbu)}]]

# Standard cell grid
# Met4 straps sit midway between reserved tracks (offset 1.84 um from one, pitch a multiple of 3.68 um).
# The offset is the strap's centre; an earlier version took it as the left edge and put every strap 0.8 um onto a reserved track.
# Met5 straps run to the west and east die edges, where the block pins are.
set met4_offset [expr {($first - [$core xMin]) / double($dbu) + 1.84}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 103.04 -spacing 49.92 -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 102.0 -spacing 47.8 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid: core met5 straps cross each macro and drop onto its met4 supply ring
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Check that no met4 strap covers a reserved track
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met4 || [$box isVia]} {
                continue
            }
            foreach x $reserved {
                if {$x >= [$box xMin] && $x <= [$box xMax] && [$box getDY] > 10000} {
                    error [format "pdn: %s met4 strap at x = %.2f um covers a reserved track" $net_name [expr {[$box xMin] / double($dbu)}]]
                }
            }
        }
    }
}

# Check the block pins
# Met5 straps extended to the boundary end in pins at the west and east edges. Sign-off feeds the grid only from these, so no other pin may exist.
set met5 [$tech findLayer met5]
foreach net_name {VPWR VGND} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "pdn: no block pin for $net_name"
    }
    set west 0
    set east 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $met5} {
                error "pdn: $net_name pin on [[$box getTechLayer] getName]"
            }
            if {[$box xMin] == [$die xMin]} {
                incr west
            } elseif {[$box xMax] == [$die xMax]} {
                incr east
            } else {
                error "pdn: $net_name pin away from the west and east edges"
            }
        }
    }
    puts "pdn: $net_name pins on met5 strap ends, $west west and $east east"
}

# Block the reserved tracks outside macro footprints
# A 2 um strip beyond each macro's top and bottom edge stays open, because the macros' met4 pins there sit off the track grid and need access.
# The blockage runs from die edge to die edge: one that ended at the core let fabric_clk's route jog onto a reserved
# track below the core, beside its pin (run r02, rule c).
set access 2000
set half_width 150
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set obstructions 0
set exemptions 0
foreach x $reserved {
    set cuts {}
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $half_width <= $x0 || $x - $half_width >= $x1} {
            continue
        }
        lappend cuts [list [expr {$y0 - $access}] [expr {$y1 + $access}]]
        incr exemptions 2
    }
    set y [$die yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_low > $y} {
            odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $y [expr {$x + $half_width}] $cut_low
            incr obstructions
        }
        set y [expr {max($y, $cut_high)}]
    }
    if {$y < [$die yMax]} {
        odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $y [expr {$x + $half_width}] [$die yMax]
        incr obstructions
    }
}
puts "pdn: $obstructions met4 obstructions on [llength $reserved] reserved tracks"
puts "pdn: $exemptions pin-access exemptions of 2 um beyond macro top and bottom edges"

# Check the grid
foreach net_name {VPWR VGND} {
    check_power_grid -net $net_name
}

write_db $build/2_5_pdn.odb
write_def $build/2_5_pdn.def
