# Global placement

set stage_input 2_5_pdn.odb
source flow/load.tcl
source flow/padding.tcl

# Place for wire length
# The timing-driven mode was tried first: its virtual repair of all 116,000 nets took over 25 minutes a pass, before the
# reset and scan enable trees were buffered. Timing is repaired after the tree and at global route instead.
# Target density, with the logic kept out of the macro rows by the floorplan's soft blockages
# Routability mode inflates cells where the wiring estimate is crowded; run g07 overflowed at the dense west end.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.40}]
global_placement -density $density -routability_driven

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
