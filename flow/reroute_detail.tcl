# Detailed route of every net from its guides, with antenna rounds, in a process of its own
# REROUTE_INPUT names the database with guides (flow/reroute_global.tcl), REROUTE_OUTPUT the routed result,
# REROUTE_TAG the reports and REROUTE_ROUNDS the antenna rounds, none without it. Each completed round writes the
# result again; a round whose route stops ends the rounds, and the result of the last complete route stands.

set stage_input $::env(REROUTE_INPUT)
set output $::env(REROUTE_OUTPUT)
set tag $::env(REROUTE_TAG)
source flow/load.tcl
source flow/met5_keepout.tcl
source flow/eco_route.tcl
set ::rule_padding_only 1
source flow/padding.tcl
file mkdir $build/reports

# Route with met5 kept for the trunks (flow/detail_route.tcl)
set_routing_layers -signal met1-met5 -clock met4-met5
set drc_report $build/reports/${tag}_drc.rpt
eco_route_all $tag $drc_report
write_db $build/$output

source flow/antenna_rounds.tcl
set rounds [expr {[info exists ::env(REROUTE_ROUNDS)] ? $::env(REROUTE_ROUNDS) : 0}]
set round 0
while {$round < $rounds && [check_antennas]} {
    if {[catch {antenna_round $drc_report} message]} {
        puts "$tag: antenna round [expr {$round + 1}] stopped ($message); the database of the last complete route stands"
        break
    }
    incr round
    write_db $build/$output
}
puts "$tag: $round antenna rounds completed"
check_antennas -report_file $build/reports/${tag}_antennas.rpt
