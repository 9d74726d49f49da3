# Antenna rounds in the routing process
# Sourced by flow/eco.tcl after its detailed route, in the same process. A round in a new process on a routed database
# stopped with DRT-1231 (a flop's RESET_B without an access point inside its router window) in run r06 and again in
# trial e05, with every pin's stored access points cleared; the detailed-route stage's own round, in the process that
# routed, has never stopped so.

# Legalize the new diodes with the rule's padding
# The antenna repair places its diodes without padding (723 padded sites held a diode after run r05's detailed route),
# so every other cell is locked while the legalizer moves the diodes out of padded sites.
proc legalize_diodes {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Up to count rounds of diodes and the route of the changed nets, at most one in a process; returns the number run
# In trial e06 on run r06's repair, the first round in the routing process took 265 nets to 60 and routed clean, and
# the second round's route stopped with DRT-0206 (checkConnectivity break on a net with two new diodes), which ended
# the process without a database. So a process runs one round, and a larger count is cut to one with a note.
proc antenna_rounds {count drc_report} {
    if {$count > 1} {
        puts "antenna_rounds: $count rounds asked for, one is run in this process (trial e06: DRT-0206 in a second)"
        set count 1
    }
    set round 0
    while {$round < $count && [check_antennas]} {
        repair_antennas -ratio_margin 10
        legalize_diodes
        file delete -force $drc_report
        detailed_route -output_drc $drc_report -verbose 1
        incr round
    }
    return $round
}
