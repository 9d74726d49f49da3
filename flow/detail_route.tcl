# Detailed route

set stage_input 5_1_global_route.odb
source flow/load.tcl
source flow/met5_keepout.tcl
# The antenna diodes of the repair rounds below are legalized beside padded cells, so the rule's padding is set here too:
# without it the rounds of run r01 put diodes into 881 padded sites.
set ::rule_padding_only 1
source flow/padding.tcl
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]

# Route signals on met1 to met4 and the clock trunks on met4 and met5
# This OpenROAD applies set_routing_layers' signal range to the detailed router (it refuses -bottom_routing_layer and
# -top_routing_layer), and with met1 to met4 there it stopped on the trunks' met5 guides (DRT-0155). The range is
# met1 to met5, and detailed_route_off_met5 (flow/met5_keepout.tcl) obstructs met5 outside the trunks' corridors.
set_routing_layers -signal met1-met5 -clock met4-met5
file mkdir $build/reports
detailed_route_off_met5 -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/5_2_maze.log \
    -drc_report_iter_step 5 -verbose 1

# Repair antennas left by the detailed route
# Each round reroutes most of the block (about 20 minutes at 8 threads in run r01, where 1,257 nets with violations
# fell to 223 after the first), so one round is run here and the repair stage after it runs more on what is left.
set round 0
# Diodes only, as in the later rounds (flow/antenna_rounds.tcl): jumpers put signal wires on met5.
while {[check_antennas] && $round < 1} {
    repair_antennas -ratio_margin 10 -diode_only
    detailed_route_off_met5 -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
    incr round
}
check_antennas -report_file $build/reports/5_2_antennas.rpt

# Save before extraction
write_db $build/5_2_route.odb
write_def $build/5_2_route.def
