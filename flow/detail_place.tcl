# Detailed placement

set stage_input 3_3_resize.odb
source flow/load.tcl
source flow/padding.tcl

# Repair nets stretched by placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize
detailed_placement
optimize_mirroring

# Repair nets that legalization stretched, and legalize the new buffers
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
report_design_area

write_db $build/3_5_detail_place.odb
write_def $build/3_5_detail_place.def
