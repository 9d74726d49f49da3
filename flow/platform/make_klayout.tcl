# KLayout technology for streaming

set platform $::env(FLOW_HOME)/platforms/sky130hd
set out [file normalize [lindex $argv 0]]
file mkdir $out/klayout

# Read the stock technology
set source [open $platform/sky130hd.lyt]
set text [read $source]
close $source

# Name every LEF by its full path
# KLayout looks for relative LEF paths beside the DEF, and a DEF streamed from another folder loses its vias with only a warning.
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend lefs $out/lef/$macro.lef
}
foreach lef $lefs {
    if {![file readable $lef]} {
        error "make_klayout: cannot read $lef"
    }
}
set entries [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""]
if {[regsub {<lef-files>[^<]*</lef-files>} $text $entries text] != 1} {
    error "make_klayout: no lef-files entry in $platform/sky130hd.lyt"
}

# Draw pins as metal too
# The kit draws a pin on its metal's drawing layer as well as on the pin layer. The stock map puts pins on the pin layer alone.
set layers {met1 68 met2 69 met3 70 met4 71 met5 72}
foreach {layer number} $layers {
    set pin "'$layer.pin : $number/16';"
    if {[string first $pin $text] < 0} {
        error "make_klayout: no $layer.pin entry in the layer map"
    }
    set text [string map [list $pin "$pin'+$layer.pin : $number/20';"] $text]
}

# Map metal fill to the kit's fill layers
# The stock map has no fill entries, so KLayout numbers fill by the LEF layer order and met1 fill lands on 5/28.
set fills {met1 36 met2 41 met3 34 met4 51 met5 59}
set entries [join [lmap {layer number} $fills {string cat "'$layer.FILL : $number/28';"}] ""]
if {[regsub {layer_map\('} $text "layer_map($entries'" text] != 1} {
    error "make_klayout: no LEF/DEF layer map in $platform/sky130hd.lyt"
}

# Write the run-time copy
set target [open $out/klayout/sky130hd.lyt w]
puts -nonewline $target $text
close $target
puts "make_klayout: $out/klayout/sky130hd.lyt with [llength $lefs] LEFs, pins on drawing and pin layers, fill on the kit's fill layers"
