source flow/open.tcl
source flow/clocked.tcl
source flow/routing/$level.tcl

# nets that the router's last pass left in a violation
set report $out/reports/6_route.drc.rpt
if {![file exists $report]} {
  error "$report is missing"
}
set nets {}
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {![string match *srcs:* $line]} continue
  foreach source [lrange [split [string trim $line]] 1 end] {
    if {[string match net:* $source]} {
      dict set nets [string range $source 4 end] 1
    }
  }
}
close $stream
if {![dict size $nets]} {
  puts "route_drc: no net in a violation"
  exit
}

# The router's stubborn-tile passes can leave a violation that they never reach again, so those nets lose their
# wires and are routed once more on their global routes.
open_stage 6_route
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_thread_count $route_threads
set block [ord::get_db_block]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the violation report is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route_drc: wires of $name removed"
}
detailed_route -output_drc $out/reports/6_2_route_drc.rpt -droute_end_iter 16 -verbose 1
set drc_count [detailed_route_num_drvs]
puts "drc_violations $drc_count"
if {$drc_count || ![design_is_routed]} {
  error "the reroute left $drc_count violations, see $out/reports/6_2_route_drc.rpt"
}
write_stage 6_route
