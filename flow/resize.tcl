# Design repair

set stage_input 3_2_scan_stitch.odb
source flow/load.tcl
estimate_parasitics -placement

# Buffer the ports
# Sign-off asks for a buffer at every port that switches, and the chip top sees only these.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# Separate tie cells
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Repair slew, capacitance and fanout
# Gain-based buffering splits the 10,000-load reset and scan enable nets first; without it repair_design spent over 25 minutes
# reducing their parasitics before its first pass ended.
# Wires over 1 mm are split as well: run r02's longest nets, the search engine's address wires into the macro wrappers,
# broke the antenna rule by half again after two repair rounds and the slew limit fourfold once routed.
repair_design -buffer_gain 4.0 -slew_margin 20 -cap_margin 20 -max_wire_length 1000
report_design_area

write_db $build/3_3_resize.odb
write_def $build/3_3_resize.def
