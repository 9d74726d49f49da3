# Extraction of a routed database into a SPEF
# The extractor drops the router's patches from the database in memory, so it runs in a process of its own that writes
# nothing else. EXTRACT_INPUT names the database in the build folder, EXTRACT_OUTPUT the SPEF.

set stage_input $::env(EXTRACT_INPUT)
source flow/load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_OUTPUT)
