source flow/open.tcl
open_stage 6_route slow
source $platform/setRC.tcl

# wires extracted for the eco stage, whose database must not be the one extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_route.spef.tmp
file rename -force $out/6_route.spef.tmp $out/6_route.spef
