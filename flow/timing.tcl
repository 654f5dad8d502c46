source flow/open.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
open_stage $stage $corner
read_constraints func
estimate_parasitics -placement
set prefix $out/reports/${stage}_$corner

# slack
report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -unique_paths_to_endpoint -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $prefix.hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $prefix.setup_ends.rpt
set summary [open $prefix.summary.txt w]
puts $summary "corner $corner"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"

# electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"

# cells
set counts [dict create cells 0 taps 0 flops 0 scan_flops 0 slvt 0 buffers 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[string match DFF* $name] || [string match SDF* $name]} { dict incr counts flops }
  if {[string match SDF* $name]} { dict incr counts scan_flops }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
dict for {key value} $counts {
  puts $summary "$key $value"
}
set core [ord::get_db_core]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area [standard_cell_area]
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization [format %.3f [expr {$cell_area / ($core_area - [macro_area])}]]"
close $summary
report_cell_usage -verbose -file $prefix.cells.rpt
