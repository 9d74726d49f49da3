# Fill and final views

set stage_input 5_6_final_eco.odb
set stage_sdc flow/sdc/bootstrap_detector_func.sdc
source flow/load.tcl
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Place decap and fill cells
set decap_names {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_names {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement -prefix FILLER_ [concat $decap_names $fill_names]

# Find the decap cells that touch a logic cell
# The filler ignores placement padding, and the padding rule lets only fill and taps into the site beside a padded cell,
# since the kit's decap cells are of CORE class. A decap cell beside a logic cell can also break npc.2, as one did beside
# and2_0. So each decap cell that touches a logic cell gives up one site on that side to a fill cell.
set starts {}
set ends {}
set decap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_names} {
        set box [$inst getBBox]
        dict set starts [$box yMin],[$box xMin] $inst
        dict set ends [$box yMin],[$box xMax] $inst
        incr decap_count
    }
}
set touching {}
set physical_names [concat $decap_names $fill_names sky130_fd_sc_hd__tapvpwrvgnd_1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $physical_names} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {[dict exists $ends $y,[$box xMin]]} {
        dict set touching [[dict get $ends $y,[$box xMin]] getName] right 1
    }
    if {[dict exists $starts $y,[$box xMax]]} {
        dict set touching [[dict get $starts $y,[$box xMax]] getName] left 1
    }
}

# Fill a span of one row, widest cells first
set span_masters [lmap name [concat $decap_names $fill_names] {[ord::get_db] findMaster $name}]
set pieces 0
proc fill_span {masters x right y orient} {
    foreach master $masters {
        while {$x + [$master getWidth] <= $right} {
            set inst [odb::dbInst_create [ord::get_db_block] $master FILLER_TRIM_$::pieces]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            incr ::pieces
        }
    }
}

# Cut them back
# The freed site takes a fill cell, and the rest of the span takes decap cells again where they fit.
set single_site [list [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]]
dict for {name sides} $touching {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set right [$box xMax]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    if {[dict exists $sides left]} {
        fill_span $single_site $x [expr {$x + $site_width}] $y $orient
        set x [expr {$x + $site_width}]
    }
    if {[dict exists $sides right]} {
        fill_span $single_site [expr {$right - $site_width}] $right $y $orient
        set right [expr {$right - $site_width}]
    }
    fill_span $span_masters $x $right $y $orient
}
puts "finish: $decap_count decap cells placed, [dict size $touching] of them cut back beside logic cells into $pieces cells"

# Connect supplies, SRAMs included
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

# Check the placement
check_placement -verbose
report_design_area

# Write the final views
# The SDC is the functional one, read after the tree, so its port delays carry their reference pins.
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
write_db $build/6_final.odb
write_def $build/6_final.def
write_sdc -no_timestamp $build/6_final.sdc
write_verilog -include_pwr_gnd $build/6_final_power.v

# Leave cells without logic out of the simulation netlist
# The kit's Liberty has no fill or tap cells, so simulators that model cells from it cannot read them.
write_verilog -remove_cells $physical_names $build/6_final.v

# Extract parasitics for the hand-off
# The extractor drops the router's patches, so it runs after the database and the DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
