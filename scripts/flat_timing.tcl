source flow/settings.tcl
set top longbill_btb
set mode $::env(MODE)
set corner $::env(CORNER)
source scripts/revision.tcl
set runs [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : [rev_constraints $top $mode]}]
set port_skew_limit 30.0
set failures {}

# sign-off names its corners by process
set spef_corner [dict get {slow SS typical TT fast FF} $corner]

# netlists and parasitics of the sign-off runs
foreach level [concat $partitions $top] {
  foreach file [list [rev_run $runs $level]/layout/final.v [rev_run $runs $level]/parasitics/$spef_corner.spef] {
    if {![file exists $file]} {
      error "$file is missing: run signoff on $level first"
    }
  }
}
if {![file exists $constraints]} {
  error "$constraints is missing"
}

# libraries of the corner
suppress_msg 1212
foreach lib [concat [cell_libs $corner LVT] [cell_libs $corner SLVT] [sram_libs]] {
  read_liberty $lib
}

foreach level [concat $partitions $top] {
  read_verilog [rev_run $runs $level]/layout/final.v
}
link_design $top

# every partition instance gets its own run's parasitics
set instances {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $partitions} {
    dict set instances [get_full_name $cell] $master
  }
}
foreach partition $partitions {
  if {$partition ni [dict values $instances]} {
    error "$top has no instance of $partition"
  }
}
dict for {instance master} $instances {
  read_spef -path $instance [rev_run $runs $master]/parasitics/$spef_corner.spef
}
read_spef [rev_run $runs $top]/parasitics/$spef_corner.spef

# A net that crosses a partition edge is split between two parasitics files, and the timer does not join the
# pieces, so its driver counts as partly annotated. Only drivers with no parasitics at all fail the run.
source scripts/annotation.tcl
lassign [parasitic_gaps] missing partial
puts "unannotated_drivers [llength $missing]"
puts "partially_annotated_drivers $partial"
if {[llength $missing]} {
  lappend failures "[llength $missing] drivers lack parasitics ([lrange $missing 0 4])"
}

# constraints of the top, with the tree built
source scripts/shift_case.tcl
read_mode_constraints $constraints $mode
set_propagated_clock [all_clocks]

# The SRAMs are timed inside the partitions by their typical view alone, so they get the 10% derate of the
# partitions' own constraints here as well.
foreach master $sram_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# slack
set clock [lindex [get_clocks *] 0]
puts "mode $mode"
puts "corner $corner"
puts "clock [get_full_name $clock]"
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts "${check}_wns_ps [format %.1f $worst]"
  puts "${check}_tns_ps [format %.1f $total]"
  if {$worst < 0} {
    lappend failures "$check slack [format %.1f $worst] ps"
  }
}
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1

# With HOLD_LIST_PS set, every endpoint whose hold slack lies below it, for the top's ECO, which repairs hold on the
# partitions' views and corrects them by these figures
if {[info exists ::env(HOLD_LIST_PS)]} {
  set listed 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_LIST_PS) -sort_by_slack] {
    puts "hold_endpoint [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
    incr listed
  }
  puts "hold_endpoints_listed $listed below $::env(HOLD_LIST_PS) ps"
}

# paths through partition boundaries
set boundary {}
dict for {instance master} $instances {
  set pins [get_pins $instance/*]
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no $check path crosses the boundary of $instance"
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts "boundary_${check}_slack_ps $instance [format %.1f $slack] at $endpoint"
    if {![dict exists $boundary $check] || $slack < [lindex [dict get $boundary $check] 0]} {
      dict set boundary $check [list $slack $instance]
    }
  }
}
foreach {check side} {setup max hold min} {
  lassign [dict get $boundary $check] slack instance
  puts "worst boundary $check path, through $instance:"
  report_checks -through [get_pins $instance/*] -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}

# clock arrival at the partitions' port registers against the top's own registers
lassign [::clock_arrival::measure $clock] name latencies means
if {![dict size $means]} {
  error "clock $name reaches no register with a propagated latency"
}
set owners {}
dict for {instance master} $instances {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    # the clock and scan_en reach every register, so they mark none as a port register
    if {[get_name $pin] in {clk scan_en}} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} {
      dict set owners [string range $name 0 [string last / $name]-1] $instance
    }
  }
}
set top_times {}
set port_times {}
dict for {pin times} $latencies {
  set register [get_full_name [$pin instance]]
  set time [expr {[lindex [dict values $times] 0] * 1e12}]
  if {[dict exists $owners $register]} {
    dict lappend port_times [dict get $owners $register] $time
  } elseif {![string match */* $register] || [lindex [split $register /] 0] ni [dict keys $instances]} {
    lappend top_times $time
  }
}
if {![llength $top_times]} {
  error "no register of the top's own logic is clocked"
}
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
puts "top_registers [llength $top_times]"
puts "top_mean_latency_ps [format %.1f $top_mean]"
dict for {instance master} $instances {
  if {![dict exists $port_times $instance]} {
    error "no port register found in $instance"
  }
  set times [dict get $port_times $instance]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {max(abs($low - $top_mean), abs($high - $top_mean))}]
  puts [format "port_registers %s %d latency_ps %.1f %.1f %.1f skew_to_top_ps %.1f" $instance [llength $times] $low $mean $high $skew]
  if {$skew > $port_skew_limit} {
    lappend failures "$instance port registers [format %.1f $skew] ps from the top's mean"
  }
}

if {[llength $failures]} {
  puts "flat_timing $mode $corner: FAIL ([join $failures {, }])"
  exit 1
}
puts "flat_timing $mode $corner: PASS"
