# Core clock balance on the global route's parasitics, sourced by the global route stage (flow/global_route.tcl)
# The tree stage (flow/cts.tcl) balances its groups with chains of clkbuf_2 delay buffers on the placement estimate,
# with every clock wire taken as met4. On the global route's parasitics the groups of trial g1 (record c09) spread
# from 2.647 to 3.559 ns at ss, against 3.087 to 3.187 ns on the estimate: the latest was a cluster by the P0 SRAM
# behind two delay buffers, the earliest a reference-generator leaf. Run r11's latest sink read 4.511 ns on its global
# route and 4.608 ns on the extraction of its detailed route, so the global route's parasitics are the nearer model.
# Here each group's chain is made again from its latest sink's arrival on them: removed where the group is late,
# lengthened where it is early. A group is a cluster buffer (clock_trunk_tap_N_registers_N), a gate clone
# (trunk_tap_N_UNIT_gate_N) or an SRAM clock buffer (clock_u_..._clk0 or clk1), with the chain of clock_delay_*
# buffers ahead of it. The caller has routed, written the congestion map and estimated parasitics from the route.

set balance_margin 0.05
set balance_window 0.3
# Three rounds: in trial g5 (record c09) a second round's changes were left unchecked, and its sinks spread over
# 0.535 ns where the groups had come within 0.4 ns in the first
set balance_rounds 3
set balance_delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set balance_prefix clock_balance

source flow/clock_groups.tcl

set balance_count 0
set block [ord::get_db_block]
for {set round 0} {$round < $balance_rounds} {incr round} {
    # Each group's latest sink, its chain's delay and its arrival without the chain
    set records {}
    set steps {}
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
    if {[llength $steps] == 0} {
        set step 0.17
    } else {
        set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
    set earliest_all 1e9
    set latest_all -1e9
    set target -1e9
    foreach record $records {
        lassign $record inst pin latest chain chain_delay bare
        set earliest_all [expr {min($earliest_all, $latest)}]
        set latest_all [expr {max($latest_all, $latest)}]
        set target [expr {max($target, $bare)}]
    }
    puts [format "clock_balance: round %d, %d groups at %.3f to %.3f ns, %.3f ns without their chains, one buffer %.3f ns" \
        $round [llength $records] $earliest_all $latest_all $target $step]
    foreach record [lrange [lsort -real -decreasing -index 5 $records] 0 4] {
        lassign $record inst pin latest chain chain_delay bare
        puts [format "clock_balance:   %s latest %.3f ns, %d delay buffers of %.3f ns, %.3f ns without them" \
            [$inst getName] $latest [llength $chain] $chain_delay $bare]
    }
    # New chain lengths: a group's latest sink should arrive by the target (the latest group's arrival without its
    # chain) less the margin, and its earliest sink not before the target less the window. A chain is shortened where
    # the group arrives later, and lengthened where it arrives earlier, as far as its latest sink allows; otherwise it
    # stays. The window is on the earliest sink since the skew limit counts every sink: in trial g1e, balanced on the
    # groups' latest sinks only, the groups' latest sinks spread over 0.454 ns and all sinks over 0.790 ns. A chain's own buffers give its step (they differ by
    # load and by place: g1's P0 cluster had two of 0.3 ns each against a median of 0.23), and a group without a chain
    # takes the median.
    global_route -start_incremental
    set ::balance_new {}
    set removed 0
    set added 0
    foreach record $records {
        lassign $record inst pin latest chain chain_delay bare early_bare
        set count [llength $chain]
        set group_step [expr {$count > 0 ? $chain_delay / $count : $step}]
        set lowest [expr {max(0, int(ceil(($target - $::balance_window - $early_bare) / $group_step)))}]
        set highest [expr {max(0, int(floor(($target - $::balance_margin - $bare) / $group_step)))}]
        set wanted [expr {min(max($count, $lowest), $highest)}]
        for {set index $count} {$index > $wanted} {incr index -1} {
            balance_remove [lindex $chain [expr {$index - 1}]]
            incr removed
        }
        for {set index $count} {$index < $wanted} {incr index} {
            balance_add $inst $pin
            incr added
        }
    }
    puts "clock_balance: round $round removed $removed delay buffers and added $added"
    # Legalize the new buffers with every other cell locked, and route the changed nets
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::balance_new $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    if {$removed == 0 && $added == 0} {
        break
    }
}

# Every group's sinks after the rounds: the spread that the clock report measures on the routed extraction
set sink_earliest 1e9
set sink_latest -1e9
foreach group [balance_groups] {
    foreach sink [balance_sinks [lindex $group 0]] {
        set arrival [balance_arrival $sink]
        set sink_earliest [expr {min($sink_earliest, $arrival)}]
        set sink_latest [expr {max($sink_latest, $arrival)}]
    }
}
puts [format "clock_balance: sinks at %.3f to %.3f ns at ss on the global route, skew %.3f ns" \
    $sink_earliest $sink_latest [expr {$sink_latest - $sink_earliest}]]
