# Global placement

set stage_input 2_5_pdn.odb
source flow/load.tcl
source flow/padding.tcl

# Place for wire length
# The timing-driven mode was tried first: its virtual repair of all 116,000 nets took over 25 minutes a pass, before the
# reset and scan enable trees were buffered. Timing is repaired after the tree and at global route instead.
# Target density, with the logic kept out of the macro rows by the floorplan's soft blockages
# Routability mode inflates cells where the wiring estimate is crowded; run g07 overflowed at the dense west end.
# The placer does not see set_placement_padding, so it gets two sites each side of every cell itself. Without them the
# reference generator stayed at 44% cell area and 0.32 pins per um2 in run p07, whatever its legalizer padding. The
# density counts the padded area: at 0.40 (run p08) the logic covered the whole die and setup fell to -3.6 ns after
# the tree, so 0.60 keeps about the cluster of p07 while small cells get the most room.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -density $density -routability_driven -pad_left 2 -pad_right 2

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
