# Core clock groups and their delay chains, sourced by the balance steps on the global route (flow/clock_balance.tcl)
# and on the routed database (flow/clock_balance_routed.tcl)
# A group is a cluster buffer (clock_trunk_tap_N_registers_N), a gate clone (trunk_tap_N_UNIT_gate_N) or an SRAM clock
# buffer (clock_u_..._clk0 or clk1), with the chain of delay buffers ahead of it: clock_delay_* from the tree stage,
# clock_balance_* from the global route's step and clock_rebalance_* from the routed step. The caller sets
# balance_delay_master (the delay buffer's master), balance_prefix (the new buffers' name) and balance_count (the next
# new buffer's number).

proc balance_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^clock_trunk_tap_\d+_registers_\d+$} $name]} {
            lappend groups [list $inst A]
        } elseif {[regexp {^trunk_tap_\d+_\w+_gate_\d+$} $name] && [string match *sdlclkp* $master]} {
            lappend groups [list $inst CLK]
        } elseif {[string match clock_u_* $name] && [regexp {_clk[01]$} $name]} {
            lappend groups [list $inst A]
        }
    }
    return $groups
}

# The register and SRAM clock pins below a group's driver, through its leaf buffers
proc balance_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc balance_sinks {inst} {
    set sinks {}
    set output [balance_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match clock_leaf_* [$load getName]]} {
            lappend sinks {*}[balance_sinks $load]
        } elseif {[[$load getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            lappend sinks [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
        }
    }
    return $sinks
}

# The delay buffers ahead of a group's pin (the tree stage's and this script's), nearest the pin first
proc balance_chain {inst pin} {
    set chain {}
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^clock_(delay|balance|rebalance)_\d+$} [$driver getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

proc balance_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Remove the delay buffer at a chain's head: its loads move to its input net
proc balance_remove {delay} {
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
}

# Add a delay buffer just ahead of a group's pin, at the group driver's place
proc balance_add {inst pin} {
    set block [ord::get_db_block]
    set input [$inst findITerm $pin]
    set name ${::balance_prefix}_$::balance_count
    incr ::balance_count
    set delay [odb::dbInst_create $block $::balance_delay_master $name]
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    [$delay findITerm X] connect $net
    $input disconnect
    $input connect $net
    lappend ::balance_new $delay
}
