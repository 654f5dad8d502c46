source flow/open.tcl
source flow/clocked.tcl
open_stage 5_cts
read_clocked_constraints func
source flow/routing/$level.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion $out/reports/6_1_grt.congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion -verbose

# repair against the routed wires
# Detailed routing moves wires off their global routes, and the history partition's second sign-off found 47 pins up
# to 179 ps where global route had left none over 150 ps. Slews are repaired to 20% below the limit.
estimate_parasitics -global_routing
set_dont_use $place_dont_use
set slew_margin 20
repair_design -slew_margin $slew_margin

# Global-route parasitics cost the bank's enqueue paths about 80 ps over the placement estimate, where the duplicate
# match feeds every write-queue word. Setup is repaired with SLVT cells allowed, to a margin, so that detailed routing
# starts with room to spare. Hold and slew repair keep to LVT.
if {![info exists setup_margin]} {
  set setup_margin 25
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin
set_dont_use $place_dont_use
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

# The hold buffers' nets have no wires until the reroute above, and the history partition's first sign-off found 104
# pins over the 150 ps data transition on them. Slews are repaired once more against the rerouted wires.
estimate_parasitics -global_routing
set cells [llength [[ord::get_db_block] getInsts]]
repair_design -slew_margin $slew_margin
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
puts "second slew repair: $added cells added"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

# overflow
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "overflow_gcells $overflow"
if {$overflow} {
  error "global route left $overflow congested gcells, see $congestion"
}

write_stage 6_1_grt
