source flow/open.tcl
set_thread_count 1
source scripts/revision.tcl
# the top reads the partitions' views of the same revision
if {$rev eq "b0"} {
  set ::partition_views b0/signoff/
}
set database [expr {[info exists ::env(DB)] ? $::env(DB) : [rev_database $level]}]
set runs [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[rev_run $runs $level]/parasitics/SS.spef"}]
set limit 90.0
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# slow corner, routed parasitics of the sign-off run
read_libraries slow
read_db $database
set ::clock_tree_built 1
read_sdc [rev_constraints $level func]
set_propagated_clock [all_clocks]
read_spef $spef

source scripts/annotation.tcl
lassign [parasitic_gaps] missing partial
puts "database $database"
puts "parasitics $spef"
puts "unannotated_drivers [llength $missing]"
puts "partially_annotated_drivers $partial"
if {[llength $missing] || $partial} {
  error "[llength $missing] drivers with loads have no parasitics and $partial have some in $spef"
}

# every pin on a clock net, from the port to the register and macro clock pins
set pins 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {!$pins} {
  error "no clock pin found in $database"
}
puts "clock_pins $pins"
puts [format "clock_transition_ps %.1f at %s" $worst $worst_pin]

if {$worst > $limit} {
  puts "clock_transition $level: FAIL ([format %.1f $worst] ps over $limit ps)"
  exit 1
}
puts "clock_transition $level: PASS"
