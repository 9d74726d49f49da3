# Detailed route of a routed database, again where a pin has no access point

# A route of the changed nets on a routed database can stop with DRT-1231 when the kept wires of other nets cover
# every access point of a pin whose net lost its wire (run r06, u_sync/best_cost[13] RESET_B). The router names the
# pin only in its log, so the route's log is caught and printed after it. The wires of every net on the cells within
# 10 um of that pin's cell are dropped and the route is run again, up to five times.
proc route_with_retry {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        file delete -force $report
        utl::redirectStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set text [utl::redirectStringEnd]
        puts -nonewline $text
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {[llength $pins] == 0} {
            error $message
        }
        set pin [string map {\\ {}} [lindex $pins end]]
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            error "$message: no instance for $pin"
        }
        set box [$inst getBBox]
        set margin [expr {10 * $dbu}]
        set dropped 0
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
                [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr dropped
                }
            }
        }
        puts "route: $pin has no access point, wires of $dropped nets near it dropped, route again"
    }
    error "route: still no access point after five attempts"
}
