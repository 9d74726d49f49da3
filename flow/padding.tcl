# Placement padding

# Find masters with five or more signal pins
# One site each side of such cells keeps pin access clear, as the manufacturability rules ask.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= 5} {
            lappend padded_masters [$master getName]
        }
    }
}

# Keep conb_1 and and2_0 apart from their neighbours
# Abutted to o21ai_0, and3_1, buf_1 and a few others, their NPC shapes leave a notch under 0.27 um (npc.2). Run r04's
# one npc.2 fault was o21ai_0 against and2_0, and every such pair among the masters placed in run r05 has one of the two.
lappend padded_masters sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0

set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: one site each side of [llength $padded_masters] masters"

# Spread the reference generator
# Its PN table and read multiplexers hold 35,000 pins in 0.1 mm2, where global route overflowed on met1 and met3 in run g08.
# Two sites each side of its cells (more than the rule's one) lower its density by about a third. It guides placement
# only: the stages from global route on, which move no cell but the antenna diodes, check the rule's one site, since
# the tree's last legalization left 11 of its cells with less than two in run p11 (DPL-0011).
if {![info exists ::rule_padding_only] || !$::rule_padding_only} {
    set_placement_padding -instances [get_cells u_reference/*] -left 2 -right 2
}
