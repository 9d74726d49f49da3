# Core clock balance on the routed database's extraction, sourced by the final ECO stage (flow/final_eco.tcl)
# The global route stage balances the groups' delay chains on the global route's parasitics (flow/clock_balance.tcl),
# and the detailed router then moves clock wires to other layers than the global router chose. Run r14's first routed
# database, with the kit's max extraction, read the sinks at 2.872 to 3.608 ns at ss (skew 0.736 ns), where the
# global route had read a spread of about half of that: the earliest sinks were SRAM clock pins behind one delay
# buffer. Here, once, each group's chain is made again from its sinks' arrivals on the timing step's extraction, with
# the global route step's rule (margin and window, see flow/clock_balance.tcl). Only the chain's pin end changes: a
# buffer is removed next to the group's pin, or added between the chain and the pin, so that the trunk nets keep their
# routes and only a few micrometres of wire are routed again. A group without a chain takes its first buffer on the
# trunk net, at the group's place. The caller has read the extraction, started an incremental global route, and
# afterwards legalizes the new buffers, routes the changed nets and repairs hold.

set balance_margin 0.05
set balance_window 0.4
set balance_delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set balance_prefix clock_rebalance
# The new buffers are numbered on from an earlier stage's: run r15's timing ECO stage stopped when its first new
# buffer took the closure stage's first name (odb::dbInst_create gave NULL)
set balance_count 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regexp "^${balance_prefix}_(\\d+)(_net)?\$" [$object getName] -> number]} {
        set balance_count [expr {max($balance_count, $number + 1)}]
    }
}
set balance_new {}
source flow/clock_groups.tcl

set records {}
set steps {}
set sink_earliest 1e9
set sink_latest -1e9
foreach group [balance_groups] {
    lassign $group inst pin
    set sinks [balance_sinks $inst]
    if {[llength $sinks] == 0} {
        continue
    }
    set latest -1e9
    set earliest 1e9
    foreach sink $sinks {
        set arrival [balance_arrival $sink]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    set sink_earliest [expr {min($sink_earliest, $earliest)}]
    set sink_latest [expr {max($sink_latest, $latest)}]
    set pin_name [string map {\\ {}} [$inst getName]]/$pin
    set chain [balance_chain $inst $pin]
    set chain_delay 0.0
    if {[llength $chain] > 0} {
        set head [string map {\\ {}} [[lindex $chain end] getName]]/A
        set chain_delay [expr {[balance_arrival $pin_name] - [balance_arrival $head]}]
        lappend steps [expr {$chain_delay / [llength $chain]}]
    }
    lappend records [list $inst $pin $latest $chain $chain_delay [expr {$latest - $chain_delay}] \
        [expr {$earliest - $chain_delay}]]
}
if {[llength $records] == 0} {
    error "clock_balance_routed: no clock group found"
}
set step [expr {[llength $steps] == 0 ? 0.17 : [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]}]
set target -1e9
foreach record $records {
    set target [expr {max($target, [lindex $record 5])}]
}
puts [format "clock_balance_routed: %d groups, sinks at %.3f to %.3f ns at ss, skew %.3f ns; %.3f ns without the\
    chains, one buffer %.3f ns" [llength $records] $sink_earliest $sink_latest [expr {$sink_latest - $sink_earliest}] \
    $target $step]

# New chain lengths as on the global route; the predicted arrivals take each chain's own step
set removed 0
set added 0
set predicted_earliest 1e9
set predicted_latest -1e9
foreach record $records {
    lassign $record inst pin latest chain chain_delay bare early_bare
    set count [llength $chain]
    set group_step [expr {$count > 0 ? $chain_delay / $count : $step}]
    set lowest [expr {max(0, int(ceil(($target - $balance_window - $early_bare) / $group_step)))}]
    set highest [expr {max(0, int(floor(($target - $balance_margin - $bare) / $group_step)))}]
    set wanted [expr {min(max($count, $lowest), $highest)}]
    set predicted_earliest [expr {min($predicted_earliest, $early_bare + $wanted * $group_step)}]
    set predicted_latest [expr {max($predicted_latest, $bare + $wanted * $group_step)}]
    if {$wanted != $count} {
        puts [format "clock_balance_routed:   %s at %.3f to %.3f ns, %d delay buffers to %d" [$inst getName] \
            [expr {$early_bare + $chain_delay}] $latest $count $wanted]
    }
    # Removed at the pin end: the chain's list runs from the pin
    for {set index 0} {$index < $count - $wanted} {incr index} {
        balance_remove [lindex $chain $index]
        incr removed
    }
    for {set index $count} {$index < $wanted} {incr index} {
        if {[[ord::get_db_block] findInst ${balance_prefix}_$balance_count] ne "NULL"} {
            error "clock_balance_routed: ${balance_prefix}_$balance_count exists"
        }
        balance_add $inst $pin
        incr added
    }
}
puts [format "clock_balance_routed: removed %d delay buffers and added %d; predicted sinks at %.3f to %.3f ns, skew\
    %.3f ns" $removed $added $predicted_earliest $predicted_latest [expr {$predicted_latest - $predicted_earliest}]]
