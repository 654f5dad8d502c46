source flow/open.tcl
source flow/clocked.tcl
open_stage 6_1_grt
read_clocked_constraints func
source flow/routing/$level.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_thread_count $route_threads

# filler and decap in every free site, of each threshold voltage that setup repair has placed
set filler_cells {}
foreach vt {L SL} {
  lappend filler_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# nets that route with the default rule in place of the tree's non-default one
if {[info exists default_rule_nets]} {
  foreach name $default_rule_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "default_rule_nets: no net $name"
    }
    $net setNonDefaultRule NULL
    puts "default rule on $name"
  }
}

# detailed routing
# The top sets its own number of passes, after which it is written out with the violations left, which the drc
# check of sign-off then counts. The bank's last passes in the fourth pass took about five minutes each and left 80
# and then 18 violations.
if {![info exists route_passes]} {
  set route_passes [dict get {btb_bank 24 btb_hist 64} $level]
}
detailed_route -output_drc $out/reports/6_route.drc.rpt -drc_report_iter_step 10 -droute_end_iter $route_passes -verbose 1
set drc_count [detailed_route_num_drvs]
puts "drc_violations $drc_count"
if {![design_is_routed]} {
  error "detailed route left nets unrouted"
}

# The technology LEF has no antenna rules and the library no diode, so this check can only pass, and a violation
# would stop the flow.
set antenna_count [check_antennas -report_file $out/reports/6_route.antenna.rpt]
puts "antenna_violations $antenna_count"
if {$antenna_count} {
  error "$antenna_count nets break the antenna rules, see $out/reports/6_route.antenna.rpt"
}

report_design_area
write_stage 6_route
