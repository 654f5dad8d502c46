source flow/open.tcl
open_stage 4_1_gplace
read_constraints func
set_dont_use $place_dont_use
set_routing_layers -signal $min_layer-$max_layer

# scan_en is left free, so that its fanout is buffered and its paths are timed
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# port buffers, tie cells and electrical repair
buffer_ports
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$pin
}
repair_design
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 4_place
