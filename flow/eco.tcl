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

# hold in a partition by threshold swaps of clock buffers
# An endpoint with less hold slack than the margin has the clock buffers and gates that drive its register and not
# the launching one swapped from LVT to their SLVT twins, nearest the register first, so that its clock arrives
# earlier while every wire stays. A swap stays only if it lowers the sum of the endpoints' shortfalls against the
# margin, and leaves the worst setup slack at the setup margin or at what it was. The top repairs hold in its own
# routed ECO (flow/top_eco.tcl), since its tree is balanced against the partitions' pins.
set eco_hold_margin 2
proc hold_shortfall {margin} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set total [expr {$total + $margin - [get_property $path_end slack]}]
  }
  return $total
}
# the cells that drive a clock pin, from the pin towards the root, through buffers, inverters and clock gates
proc clock_drivers {inst} {
  set chain {}
  set iterm NULL
  foreach name {CLK clk} {
    if {[set iterm [$inst findITerm $name]] ne "NULL"} break
  }
  while {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} break
    lappend chain $driver
    set iterm NULL
    foreach name {A CLK} {
      if {[set iterm [$driver findITerm $name]] ne "NULL"} break
    }
  }
  return $chain
}
set hold_swaps {}
if {$level in $partitions} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set shortfall [hold_shortfall $eco_hold_margin]
    if {$shortfall == 0.0} break
    # the pairs first, since a swap makes every path end stale
    set pairs {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $eco_hold_margin] {
      set start_pin [get_property $path_end startpoint]
      set launch NULL
      if {[string first / [get_full_name $start_pin]] >= 0} {
        set launch [[sta::sta_to_db_pin $start_pin] getInst]
      }
      set end [get_full_name [get_property $path_end endpoint]]
      lappend pairs $launch $end [[sta::sta_to_db_pin [get_property $path_end endpoint]] getInst]
    }
    set count 0
    foreach {launch end capture} $pairs {
      set launch_chain [expr {$launch eq "NULL" ? {} : [clock_drivers $launch]}]
      foreach inst [clock_drivers $capture] {
        if {$inst in $launch_chain} break
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $master]} continue
        set twin [string range $master 0 end-1]SL
        if {[get_lib_cells -quiet */$twin] eq ""} continue
        set cell [get_cells -quiet [$inst getName]]
        if {[llength $cell] != 1} continue
        set setup_floor [expr {min([worst_slack -max], $eco_setup_margin)}]
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        set after [hold_shortfall $eco_hold_margin]
        if {$after < $shortfall && [worst_slack -max] >= $setup_floor} {
          puts "eco hold pass $pass: [$inst getName] $master to $twin for $end, shortfall [format %.1f $shortfall] to\
            [format %.1f $after] ps"
          dict set hold_swaps [$inst getName] $master
          set shortfall $after
          incr count
          break
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
    puts "eco hold pass $pass: [expr {[llength $pairs] / 3}] endpoints under $eco_hold_margin ps, $count clock cells swapped"
    if {!$count} break
  }
}
puts "eco hold swaps: [dict size $hold_swaps]"
report_slack "after the hold swaps"

write_stage 6_3_eco
