source flow/partition_escape.tcl
source flow/global_route.tcl
