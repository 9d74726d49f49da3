# Signal wires off met5, in a process of its own
# CLEAN_INPUT and CLEAN_OUTPUT name the routed databases in the build folder, CLEAN_TAG the reports. The nets with
# signal shapes on met5 lose their wires and met5 guides (met5_signal_guides_down), met5 is obstructed outside the
# trunks' corridors and round each such net except 3 um beside the trunk wires (flow/met5_keepout.tcl), and the router,
# called once in this process, routes them. In r16 the reroutes that detailed_route_off_met5 runs after a first route
# in the same process left the same nets on met5 three times over (98 shapes on 15 nets in the closure stage, 165 on
# 25 in the timing ECO stage), while on trial t1's routed database one such route as the first of its process took
# 108 shapes on 15 nets to 0. The Makefile runs this step until no shape is left, at most three times.

set stage_input $::env(CLEAN_INPUT)
set output $::env(CLEAN_OUTPUT)
set tag $::env(CLEAN_TAG)
source flow/load.tcl
source flow/met5_keepout.tcl
file mkdir $build/reports

set nets [met5_signal_shapes]
if {[llength $nets] == 0} {
    puts "met5_cleanup: no signal shapes on met5"
    write_db $build/$output
    exit
}
met5_signal_guides_down
met5_keepout_add
met5_local_keepout $nets
set block [ord::get_db_block]
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal met1-met5 -clock met4-met5
set drc_report $build/reports/${tag}_drc.rpt
file delete -force $drc_report
# At most 25 passes, as in the timing and final ECO stages (flow/met5_keepout.tcl, route_end_iter): the router also works
# on every violation that the stage left, and r16's final ECO route stood at 12 from its 21st pass to its 44th.
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 25 -verbose 1} message]
met5_keepout_remove
if {$failed} {
    error "met5_cleanup: the route stopped: $message"
}
set left [met5_signal_shapes]
write_db $build/$output
puts "met5_cleanup: [llength $nets] nets rerouted, [llength $left] left on met5"
