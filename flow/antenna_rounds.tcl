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

# Up to count rounds of diodes and the route of the changed nets; returns the number run
proc antenna_rounds {count drc_report} {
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
