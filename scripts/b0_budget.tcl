source flow/settings.tcl
set top longbill_btb
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEWS)] && $::env(VIEWS)}]
set runs [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/$level.b0.$mode.sdc"}]
set list_file [expr {[info exists ::env(LIST)] ? $::env(LIST) : ""}]
set earlier_lists [expr {[info exists ::env(EARLIER_LISTS)] ? $::env(EARLIER_LISTS) : ""}]

if {$level ni [concat $partitions $top]} {
  error "LEVEL must be one of [concat $partitions $top], not $level"
}
if {$views && $level ne $top} {
  error "only $top is timed on the partitions' views"
}
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}
if {![dict exists {slow SS fast FF} $corner]} {
  error "CORNER must be slow or fast, not $corner"
}
set spef_corner [dict get {slow SS fast FF} $corner]
set timing [expr {$views ? "views" : "flat"}]
set run "$timing:$mode/$corner"

# inputs
if {$level ne $top} {
  set netlist_levels $level
} elseif {$views} {
  set netlist_levels $top
} else {
  set netlist_levels [concat $partitions $top]
}
set needed [list $constraints $runs/$level/layout/final.def]
foreach name $netlist_levels {
  lappend needed $runs/$name/layout/final.v $runs/$name/parasitics/$spef_corner.spef
}
if {$views} {
  foreach partition $partitions {
    lappend needed build/$partition/signoff/${partition}_$corner.lib
  }
}
foreach file [concat $needed $earlier_lists] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# B0's limits as the constraints give them
set handle [open $constraints]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^set_max_transition ([0-9.]+) \[current_design\]$} $sdc_text -> data_limit]} {
  error "$constraints sets no transition limit on the design"
}
if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) } $sdc_text -> hold_uncertainty]} {
  error "$constraints sets no hold uncertainty"
}
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\\S+) -cell_delay\$" $sdc_text -> derate($side)]} {
    error "$constraints sets no $side derate on cells"
  }
}
puts "b0_run $level $timing $mode $corner"
puts "b0_constraints $constraints hold_uncertainty $hold_uncertainty data_transition_limit $data_limit derates $derate(early) $derate(late)"

# libraries and netlists
suppress_msg 1212
foreach lib [concat [cell_libs $corner LVT] [cell_libs $corner SLVT] [sram_libs]] {
  read_liberty $lib
}
if {$views} {
  foreach partition $partitions {
    read_liberty build/$partition/signoff/${partition}_$corner.lib
  }
}
set_cmd_units -time ps -capacitance fF
foreach name $netlist_levels {
  read_verilog $runs/$name/layout/final.v
}
link_design $level

# parasitics, each partition instance with its own run's file when flat
set instances {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $partitions} {
    dict set instances [get_full_name $cell] $master
  }
}
if {$level eq $top && [llength [lsort -unique [dict values $instances]]] != [llength $partitions]} {
  error "$top does not hold an instance of each of $partitions"
}
if {!$views} {
  dict for {instance master} $instances {
    read_spef -path $instance $runs/$master/parasitics/$spef_corner.spef
  }
}
read_spef $runs/$level/parasitics/$spef_corner.spef

# Nets that cross a partition edge are split between two files and count as partly annotated. Only drivers
# with no parasitics at all stop the run.
source scripts/annotation.tcl
lassign [parasitic_gaps] missing partial
puts "b0_unannotated_drivers [llength $missing]"
puts "b0_partially_annotated_drivers $partial"
if {[llength $missing]} {
  error "[llength $missing] drivers lack parasitics: [lrange $missing 0 4]"
}

# constraints, with the case on scan_en moved in shift
source scripts/shift_case.tcl
set extra_pins {}
if {$views} {
  dict for {instance master} $instances {
    lappend extra_pins [get_pins $instance/scan_en]
  }
}
read_mode_constraints $constraints $mode $extra_pins
set_propagated_clock [all_clocks]

# The SRAMs are timed inside the partitions by their typical view alone, so they get the partitions' 10% derate
# when the top is timed flat.
if {$level eq $top && !$views} {
  foreach master $sram_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
  }
}

# every register clocked
set registers [llength [all_registers -clock_pins]]
set clocked 0
dict for {clock pins} [::clock_arrival::latencies] {
  incr clocked [dict size $pins]
}
puts "b0_registers $registers clocked $clocked"
if {$clocked < $registers} {
  error "[expr {$registers - $clocked}] of $registers registers get no clock in $mode"
}

# owner of a pin in the flat top: the partition instance it lies in, or the top
proc owner {name} {
  set first [lindex [split $name /] 0]
  if {[string first / $name] >= 0 && [dict exists $::instances $first]} {
    return $first
  }
  return $::top
}

# Where the fix of a flat miss belongs: the level's own cells, or a partition's when the path lies inside it.
proc scope {endpoint startpoint} {
  if {$::level ne $::top || $::views} {
    return own
  }
  set owner [owner $endpoint]
  if {$owner eq $::top} {
    return own
  } elseif {[owner $startpoint] ne $owner} {
    return crossing
  }
  return partition
}

# hold
set hold_slack [worst_slack -min]
if {![string is double -strict $hold_slack] || $hold_slack >= 1e29} {
  error "no hold check is timed"
}
set hold_paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set hold_misses {}
foreach path $hold_paths {
  set slack [get_property $path slack]
  if {$slack >= 0} continue
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  lappend hold_misses [list $slack $endpoint [scope $endpoint $startpoint]]
}
set total 0.0
foreach miss $hold_misses {
  set total [expr {$total + [lindex $miss 0]}]
}
puts [format "b0_hold_endpoints %d worst %.1f total %.1f" [llength $hold_misses] $hold_slack $total]
if {$level eq $top && !$views} {
  foreach kind {own crossing partition} {
    set count 0
    set total 0.0
    foreach miss $hold_misses {
      if {[lindex $miss 2] eq $kind} {
        incr count
        set total [expr {$total + [lindex $miss 0]}]
      }
    }
    puts [format "b0_hold_endpoints_%s %d total %.1f" $kind $count $total]
  }
}

# data pins over the limit, by the driver of their net
set slow_nets {}
set slow_pins 0
set data_pins 0
set worst_slew 0.0
set pins [concat [get_pins -hierarchical *] [lmap port [get_ports *] { sta::get_port_pin $port }]]
foreach pin $pins {
  if {[get_property $pin is_hierarchical] || [sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  incr data_pins
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew <= $data_limit} continue
  incr slow_pins
  set name [get_full_name $pin]
  if {[get_property $pin direction] ne [expr {[get_property $pin is_port] ? "input" : "output"}]} {
    # The scan enable is held constant in both modes, so the search must cross disabled arcs as well.
    set fanin [lmap other [get_fanin -to $pin -flat -pin_levels 1 -trace_arcs all] { get_full_name $other }]
    set others [lsearch -all -inline -exact -not $fanin $name]
    if {[llength $others] != 1} {
      error "$name has [llength $others] drivers"
    }
    set name [lindex $others 0]
  }
  if {![dict exists $slow_nets $name] || [dict get $slow_nets $name] < $slew} {
    dict set slow_nets $name $slew
  }
}
if {!$data_pins} {
  error "no data pin of $level has a slew"
}
puts [format "b0_slow_nets %d pins %d of %d worst %.1f limit %s" [dict size $slow_nets] $slow_pins $data_pins $worst_slew $data_limit]
if {$level eq $top && !$views} {
  set count 0
  dict for {driver slew} $slow_nets {
    if {[owner $driver] eq $top} {
      incr count
    }
  }
  puts "b0_slow_nets_own $count partition [expr {[dict size $slow_nets] - $count}]"
}

# this run's list, for the runs at SS that read it after
set entries {}
foreach miss $hold_misses {
  lassign $miss slack endpoint kind
  lappend entries [list hold $run [format %.3f $slack] $endpoint $kind]
}
dict for {driver slew} $slow_nets {
  set kind [expr {$level eq $top && !$views && [owner $driver] ne $top ? "partition" : "own"}]
  lappend entries [list slew $run [format %.3f $slew] $driver $kind]
}
if {$list_file ne ""} {
  file mkdir [file dirname $list_file]
  set handle [open $list_file.part w]
  puts $handle "b0_list $level $run"
  foreach entry $entries {
    puts $handle [join $entry \t]
  }
  puts $handle "end [llength $entries]"
  close $handle
  file rename -force $list_file.part $list_file
}

# earlier runs' lists
foreach file $earlier_lists {
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set header [lindex $lines 0]
  if {[lrange $header 0 1] ne [list b0_list $level]} {
    error "$file is no list of this level: $header"
  }
  if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 2} {
    error "$file is incomplete"
  }
  foreach line [lrange $lines 1 end-1] {
    set entry [split $line \t]
    if {[llength $entry] != 5 || [lindex $entry 0] ni {hold slew} || ![string is double -strict [lindex $entry 2]]} {
      error "$file: unparsed line: $line"
    }
    lappend entries $entry
  }
}

# Delay cells by their Liberty tables, rise and fall averaged, at 20 ps in and 1 fF out (a flop's data pin and a
# short wire)
proc table_value {text table slew load} {
  set pattern [string cat $table {\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\(([^;]+)\);}]
  if {![regexp $pattern $text -> slews loads values]} {
    error "no $table table found"
  }
  set slews [split [string map {" " ""} $slews] ,]
  set loads [split [string map {" " ""} $loads] ,]
  set rows [lmap row [regexp -all -inline {"[^"]+"} $values] { split [string map {" " "" \" ""} $row] , }]
  set i 0
  while {$i < [llength $slews] - 2 && [lindex $slews $i+1] < $slew} {
    incr i
  }
  set j 0
  while {$j < [llength $loads] - 2 && [lindex $loads $j+1] < $load} {
    incr j
  }
  set u [expr {($slew - [lindex $slews $i]) / ([lindex $slews $i+1] - [lindex $slews $i])}]
  set v [expr {($load - [lindex $loads $j]) / ([lindex $loads $j+1] - [lindex $loads $j])}]
  return [expr {(1 - $u) * (1 - $v) * [lindex $rows $i $j] + (1 - $u) * $v * [lindex $rows $i $j+1]
    + $u * (1 - $v) * [lindex $rows $i+1 $j] + $u * $v * [lindex $rows $i+1 $j+1]}]
}
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set cell_delay {}
foreach delay_corner {slow fast} {
  set file [lsearch -inline [cell_libs $delay_corner LVT] *INVBUF*]
  set handle [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  foreach cell $delay_cells {
    set start [string first "cell (${cell}_ASAP7_75t_L)" $text]
    if {$start < 0} {
      error "$file holds no $cell"
    }
    set next [string first "cell (" $text $start+1]
    set body [string range $text $start [expr {$next < 0 ? "end" : $next}]]
    set delay [expr {([table_value $body cell_rise 20 1.0] + [table_value $body cell_fall 20 1.0]) / 2}]
    dict set cell_delay $delay_corner $cell $delay
  }
}
foreach cell $delay_cells {
  puts [format "b0_delay_cell %s slow %.1f fast %.1f" $cell [dict get $cell_delay slow $cell] [dict get $cell_delay fast $cell]]
}

# Delay cells for a miss at each corner: the smallest cell whose early delay covers what is left at both
# corners, or the largest while none does, and at least one. Returns the count and the late delay added at SS.
proc hold_chain {fast_miss slow_miss} {
  set count 0
  set added 0.0
  while {$count == 0 || $fast_miss > 0 || $slow_miss > 0} {
    set chosen [lindex $::delay_cells end]
    foreach cell $::delay_cells {
      if {$::derate(early) * [dict get $::cell_delay fast $cell] >= $fast_miss
          && $::derate(early) * [dict get $::cell_delay slow $cell] >= $slow_miss} {
        set chosen $cell
        break
      }
    }
    incr count
    set added [expr {$added + $::derate(late) * [dict get $::cell_delay slow $chosen]}]
    set fast_miss [expr {$fast_miss - $::derate(early) * [dict get $::cell_delay fast $chosen]}]
    set slow_miss [expr {$slow_miss - $::derate(early) * [dict get $::cell_delay slow $chosen]}]
  }
  return [list $count $added]
}

# Setup at SS on what this level's fixes would touch: the hold endpoint itself, or every path through a slow
# net's driver. Misses inside a partition are left to the partition's own runs.
set setup_slack {}
set sources [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
if {$corner eq "slow"} {
  foreach kind {hold slew} {
    foreach source [concat $sources all] {
      set names [lsort -unique [lmap entry $entries {
        lassign $entry entry_kind entry_source figure name scope
        if {$entry_kind ne $kind || $scope eq "partition" || $source ni [list $entry_source all]} continue
        set name
      }]]
      set timed {}
      set absent 0
      foreach name $names {
        if {![dict exists $setup_slack $name]} {
          set object [get_pins -quiet $name]
          if {![llength $object]} {
            set object [get_ports -quiet $name]
          }
          if {[llength $object]} {
            set slack [get_property $object slack_max]
            dict set setup_slack $name [expr {[string is double -strict $slack] && $slack < 1e29 ? $slack : "untimed"}]
          } elseif {[string match $timing:* $source]} {
            error "$name, listed by the $source run, is not in the netlist"
          } else {
            dict set setup_slack $name absent
          }
        }
        switch [dict get $setup_slack $name] {
          untimed {}
          absent { incr absent }
          default { lappend timed [dict get $setup_slack $name] }
        }
      }
      set under_20 0
      set under_50 0
      foreach slack $timed {
        if {$slack < 20} {
          incr under_20
        }
        if {$slack < 50} {
          incr under_50
        }
      }
      set worst [expr {[llength $timed] ? [format %.1f [tcl::mathfunc::min {*}$timed]] : "none"}]
      puts "b0_setup_touched $kind $source in $timing:$mode: [llength $names] timed [llength $timed] absent $absent under_20 $under_20 under_50 $under_50 worst $worst"
    }
  }
}

# instances the fixes would add, against 3% of the routed database less its physical-only cells
set handle [open $runs/$level/layout/final.def]
set in_components 0
set all_instances 0
set physical 0
while {[gets $handle line] >= 0} {
  if {!$in_components} {
    set in_components [regexp {^COMPONENTS \d+ ;} $line]
    continue
  }
  if {[string match "END COMPONENTS*" $line]} break
  if {[regexp {^\s*- \S+ (\S+)} $line -> master]} {
    incr all_instances
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
      incr physical
    }
  }
}
close $handle
if {!$all_instances} {
  error "$runs/$level/layout/final.def lists no component"
}
set base [expr {$all_instances - $physical}]
if {$base != [llength [get_cells *]]} {
  error "$runs/$level/layout/final.def holds $base logical instances, the netlist [llength [get_cells *]]"
}
puts "b0_instances $all_instances physical_only $physical base $base"

# Cells for the listed misses that this level's own ECO would fix: hold cells at each endpoint for its worst
# miss at each corner, and one buffer or resize for each slow net. Returns the hold cells, the endpoints, the
# slow nets and the endpoints whose setup at SS would not take the hold cells' delay.
proc estimate {entries} {
  set fast_miss {}
  set slow_miss {}
  set nets {}
  foreach entry $entries {
    lassign $entry kind source figure name scope
    if {$scope eq "partition"} continue
    if {$kind eq "slew"} {
      dict set nets $name 1
      continue
    }
    set side [expr {[string match */fast $source] ? "fast_miss" : "slow_miss"}]
    set miss [expr {-$figure}]
    if {![dict exists [set $side] $name] || [dict get [set $side] $name] < $miss} {
      dict set $side $name $miss
    }
  }
  set endpoints [lsort -unique [concat [dict keys $fast_miss] [dict keys $slow_miss]]]
  set cells 0
  set short 0
  foreach name $endpoints {
    set fast [expr {[dict exists $fast_miss $name] ? [dict get $fast_miss $name] : 0}]
    set slow [expr {[dict exists $slow_miss $name] ? [dict get $slow_miss $name] : 0}]
    lassign [hold_chain $fast $slow] count added
    incr cells $count
    if {[dict exists $::setup_slack $name] && [string is double -strict [dict get $::setup_slack $name]]
        && [dict get $::setup_slack $name] < $added} {
      incr short
    }
  }
  return [list $cells [llength $endpoints] [dict size $nets] $short]
}
puts "b0_estimate_sources [join $sources { }]"
set timings [lsort -unique [lmap source $sources { lindex [split $source :] 0 }]]
foreach group [expr {[llength $timings] > 1 ? [concat $timings all] : $timings}] {
  set chosen [lmap entry $entries {
    if {$group ne "all" && ![string match $group:* [lindex $entry 1]]} continue
    set entry
  }]
  lassign [estimate $chosen] hold_cells endpoints nets short
  set total [expr {$hold_cells + $nets}]
  puts "b0_hold_cells $hold_cells at $endpoints endpoints from $group"
  puts "b0_slew_fixes $nets from $group"
  if {$corner eq "slow"} {
    puts "b0_setup_short $short from $group"
  }
  puts [format "b0_instances_estimate %d of %d (%.2f%%) limit %d from %s" $total $base [expr {100.0 * $total / $base}] \
    [expr {int(0.03 * $base)}] $group]
}

# thinnest setup endpoints, and whether a B0 fix at any level would touch them
if {$corner eq "slow"} {
  set hold_names {}
  set slew_drivers {}
  foreach entry $entries {
    dict set [expr {[lindex $entry 0] eq "hold" ? "hold_names" : "slew_drivers"}] [lindex $entry 3] 1
  }
  set paths [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
  if {![llength $paths]} {
    error "no setup path is timed"
  }
  set rank 0
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set marks {}
    if {[dict exists $hold_names $endpoint]} {
      lappend marks hold_fix
    }
    foreach point [get_property $path points] {
      if {[dict exists $slew_drivers [get_full_name [get_property $point pin]]]} {
        lappend marks slew_fix
        break
      }
    }
    puts [format "b0_worst_setup %d %.1f %s %s" [incr rank] [get_property $path slack] $endpoint \
      [expr {[llength $marks] ? [join $marks ,] : "untouched"}]]
  }
}

puts "b0_budget $level $mode $corner: done"
