# Global route of every net again, in a process of its own
# REROUTE_INPUT names the placed database in the build folder, REROUTE_OUTPUT the database with the new guides and
# REROUTE_TAG the reports. flow/reroute_detail.tcl routes the result in a new process: in the process of this global
# route the detailed router kept the global route's signal range, met1 to met4, after set_routing_layers had set met1 to
# met5, and stopped on fabric_clk's met5 guides (DRT-0155, r16's repair stage at b10585c), whereas a new process reads
# the range that it is given, as the detailed route stage does after the global route stage.

set stage_input $::env(REROUTE_INPUT)
source flow/load.tcl
source flow/met5_keepout.tcl
source flow/eco_route.tcl
file mkdir $build/reports
eco_global_route_all $::env(REROUTE_TAG)
write_db $build/$::env(REROUTE_OUTPUT)
