# Closure stage: extraction of the repair stage's result at one corner
# The Makefile runs it once for each timing corner, each in a process of its own, with the kit's extraction rules for
# that corner: CLOSURE_RULES is max (slow corner), nom (typical) or min (fast). The repair stage's own extraction uses
# the platform's single rules file, which read run r02's worst setup 0.21 ns better than an extraction with the kit's
# max rules does, and run r09's repair left 634 slew misses at ss, one setup and two hold misses on the kit's rules.
# The cut layers get the platform's via resistances (its setRC.tcl), which the tech LEF does not carry.

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set input $::env(CLOSURE_INPUT)
set rules $::env(CLOSURE_RULES)
# Three run side by side, so each takes 4 threads whatever FLOW_THREADS is.
set_thread_count 4
read_db $build/$input
foreach {layer ohms} {mcon 9.249 via 4.5 via2 3.369 via3 0.377 via4 0.0058} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $build/[file rootname $input]_$rules.spef
puts "closure: extracted $input with the kit's $rules rules"
