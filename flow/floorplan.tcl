# Floorplan

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Use the outline fixed at RTL freeze
# The core was sized once as a 3:2 rectangle at 45% utilization of the frozen netlist (run r05's synthesis of commit
# aadfa02, 768,004 um2 of cells). Later netlists keep that outline, so that the die area stays within its limit; run
# r06's netlist, with its kept registers, would otherwise have grown the die to 3405.84 x 2276.64 um.
# Rows are 2.72 um high and sites 0.46 um wide, so the core snaps to both.
set core_width 3380.08
set core_height 2252.16

# Leave margins for pins and the power grid's edge
set margin_x 10.12
set margin_y 10.88
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Report the outline
set final_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {$core_width / $core_height}] $final_util]

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
