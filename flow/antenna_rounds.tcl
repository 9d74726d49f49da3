# Antenna rounds in the routing process
# Sourced by flow/eco.tcl after its detailed route, in the same process. A round in a new process on a routed database
# stopped with DRT-1231 (a flop's RESET_B without an access point inside its router window) in run r06 and again in
# trial e05, with every pin's stored access points cleared; the detailed-route stage's own round, in the process that
# routed, has never stopped so.

# Legalize the new diodes with the rule's padding
# The antenna repair places its diodes without padding (723 padded sites held a diode after run r05's detailed route),
# so the legalizer moves the new diodes out of padded sites while every cell that was there before the round is locked.
# Earlier diodes are locked too: they are routed, and when the legalizer was free to move them, the round's route broke
# their nets (DRT-0206, checkConnectivity break on a net with two older diodes: trial e06's second round and the first
# round of run r07's repair stage).
proc legalize_diodes {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $before [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# One round: diodes on the nets over the rule, their legalization and the route of the changed nets
proc antenna_round {drc_report} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    # Diodes only: the repair's jumpers move a wire up a layer, which put 98 signal shapes on met5 on 15 nets in r16's
    # closure stage, each net with one met5 guide from its jumper.
    repair_antennas -ratio_margin 10 -diode_only
    legalize_diodes $before
    file delete -force $drc_report
    detailed_route_off_met5 -output_drc $drc_report -verbose 1
}
