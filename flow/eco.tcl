source flow/open.tcl
source flow/clocked.tcl
open_stage 6_route
read_clocked_constraints func
source flow/routing/$level.tcl
source $platform/setRC.tcl

# The extractor rewrites the routed wires as it orders them, and a database written after it lost the router's
# patches (7,149 minimum-area and 2,983 corner-spacing violations in the history partition), so the wires are
# extracted in a session of their own and read here.
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route.spef
}

# the library's time unit is the picosecond
proc report_slack {when} {
  puts "$when: setup [format %.1f [worst_slack -max]] ps, [format %.1f [total_negative_slack -max]] ps in all,\
    hold [format %.1f [worst_slack -min]] ps"
}
report_slack "routed"

# setup by threshold swaps alone
# An LVT cell and its SLVT twin share their footprint and pin shapes, so a swap leaves every routed wire in place
# and needs neither placement nor routing afterwards. The resizer's own swap move stops the session at the first swap
# (the global router's callback on a database that it did not route), so the cells on each failing path are swapped
# here, worst paths first. Hold buffers keep their threshold.
set eco_setup_margin 10
set swapped {}
for {set pass 1} {$pass <= 20} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  set count 0
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![string match *_ASAP7_75t_L $master] || [string match HB* $master] || [dict exists $swapped [get_full_name $cell]]} {
        continue
      }
      set twin [string range $master 0 end-1]SL
      if {[get_lib_cells -quiet */$twin] eq ""} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      dict set swapped [get_full_name $cell] $master
      incr count
    }
  }
  puts "eco pass $pass: [llength $ends] paths under the margin, $count cells swapped"
  if {!$count} {
    break
  }
}
puts "eco threshold swaps: [dict size $swapped]"
report_slack "after the swaps"

write_stage 6_3_eco
