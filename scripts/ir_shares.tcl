package require json
source flow/settings.tcl
set top longbill_btb
source scripts/revision.tcl
set runs [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
set top_limit 1.8
set partition_limit 0.7
set budget 2.5

# the figure that each level's own sign-off run reports
proc ir_drop {level} {
  set path [rev_run $::runs $level]/report.json
  if {![file exists $path]} {
    error "$path is missing: run signoff on $level first"
  }
  set file [open $path]
  set report [json::json2dict [read $file]]
  close $file
  if {[dict exists $report early] && [dict get $report early] ni {{} false 0 null}} {
    error "$path is an early run, which has no ir check"
  }
  foreach keys {{checks ir figures ir_drop_pct} {figures ir_drop_pct}} {
    if {[dict exists $report {*}$keys]} {
      set value [dict get $report {*}$keys]
      # recent reports give each figure as a record with its value
      if {[llength $value] > 1 && [dict exists $value value]} {
        set value [dict get $value value]
      }
      if {![string is double -strict $value]} {
        error "$path: ir_drop_pct is '$value'"
      }
      return $value
    }
  }
  error "$path has no ir_drop_pct figure"
}

set failures {}
set top_drop [ir_drop $top]
puts [format "ir_drop_pct %s %.3f limit %.1f" $top $top_drop $top_limit]
if {$top_drop > $top_limit} {
  lappend failures $top
}
set worst 0.0
foreach partition $partitions {
  set drop [ir_drop $partition]
  puts [format "ir_drop_pct %s %.3f limit %.1f" $partition $drop $partition_limit]
  if {$drop > $partition_limit} {
    lappend failures $partition
  }
  set worst [expr {max($worst, $drop)}]
}

# the drops of a partition and of the top's grid that feeds it add
set total [expr {$top_drop + $worst}]
puts [format "ir_drop_total_pct %.3f limit %.1f" $total $budget]
if {$total > $budget} {
  lappend failures total
}

if {[llength $failures]} {
  puts "ir_shares: FAIL ([join $failures {, }])"
  exit 1
}
puts "ir_shares: PASS"
