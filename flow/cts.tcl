source flow/open.tcl
source flow/clocked.tcl
open_stage 4_place
read_constraints func
set_wire_rc -clock -layer $clock_layer
set_dont_use $place_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The tree builder gives macros a tree of their own, which clocks the SRAMs well ahead of their registers. Their clock
# pins are taken off the net for the build and put on the register tree after it.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    set registers {}
    foreach sink [[$iterm getNet] getITerms] {
      if {[regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend registers $sink
      }
    }
    dict lappend sram_clocks [$inst getName] [list $iterm $registers]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

# An SRAM's clock pins add 25 fF each, which on a register leaf net slowed its registers by about 40 ps. Each SRAM gets
# a buffer of its own instead, fed two levels above the leaf of its nearest register. Its write data comes from
# registers behind clock gates, whose branches arrive about 35 ps before the free registers at the SRAM's leaf, and
# the SRAM wants 50 ps of hold, so the earlier clock saves hold buffers at its inputs for setup that they have to spare.
proc feeding_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  error "clock net [$net getName] has no driver"
}

# x within reach of the nearest M5 supply strap of the core grid at height y, straps over a macro or its halo left out
proc beside_strap {x y reach} {
  global macro_halo
  set block [ord::get_db_block]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[microns [$box xMin]] - [lindex $macro_halo 0]}] [expr {[microns [$box xMax]] + [lindex $macro_halo 0]}] \
        [expr {[microns [$box yMin]] - [lindex $macro_halo 1]}] [expr {[microns [$box yMax]] + [lindex $macro_halo 1]}]]
    }
  }
  set best ""
  foreach wire [[[$block findNet VDD] getSWires] getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
    set strap [expr {([microns [$wire xMin]] + [microns [$wire xMax]]) / 2}]
    if {[microns [$wire yMin]] > $y || [microns [$wire yMax]] < $y} continue
    set covered 0
    foreach keepout $keepouts {
      lassign $keepout left right bottom top
      if {$strap > $left && $strap < $right && $y > $bottom && $y < $top} {
        set covered 1
      }
    }
    if {!$covered && ($best eq "" || abs($strap - $x) < abs($best - $x))} {
      set best $strap
    }
  }
  if {$best eq ""} {
    error "no M5 supply strap at height $y"
  }
  return [expr {$best + max(-$reach, min($reach, $x - $best))}]
}

dict for {name pins} $sram_clocks {
  lassign [lindex $pins 0] iterm registers
  lassign [$iterm getAvgXY] found x y
  set best 1e18
  foreach sink $registers {
    lassign [$sink getAvgXY] found sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $sink
      set location [list [microns $sink_x] [microns $sink_y]]
    }
  }
  if {[info exists sram_buffer_strap_reach]} {
    lset location 0 [beside_strap {*}$location $sram_buffer_strap_reach]
  }
  set feed [feeding_net [feeding_net [$nearest getNet]]]
  set names {}
  foreach entry $pins {
    set iterm [lindex $entry 0]
    $iterm connect $feed
    lappend names $name/[[$iterm getMTerm] getName]
  }
  insert_buffer -buffer_cell $clock_sram_buffer -load_pins $names -location $location -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
  puts "$names on [$feed getName] by clkbuf_sram_$name, beside [[$nearest getInst] getName]"
}

estimate_parasitics -placement
repair_clock_nets

# clock transition
# The history partition's first tree left 95.6 ps at a leaf buffer's input once routed, against 90 ps, where the
# placement estimate had read well under it. Each clock buffer that drives a pin slower than 70 ps here is sized up a
# step, three rounds at most.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_slew_target 70
for {set round 1} {$round <= 3} {incr round} {
  set slow_drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] <= $clock_slew_target} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach name [dict keys $slow_drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set step [lsearch $clock_sizes [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $clock_sizes] - 1} {
      puts "clock driver $name ([[$inst getMaster] getName]) is not sized"
      continue
    }
    replace_cell $name [lindex $clock_sizes [expr {$step + 1}]]
    incr resized
  }
  puts "clock transition round $round: [dict size $slow_drivers] drivers over $clock_slew_target ps, $resized sized up"
  if {!$resized} break
  estimate_parasitics -placement
}
detailed_placement

# timing against the built tree
read_clocked_constraints func
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
repair_timing -setup
set_dont_use $place_dont_use

# Hold is repaired with scan_en free, so that the shift paths into the scan inputs are covered as well. Its own
# setup at the core clock is no path of either mode, since both hold it constant.
unset_case_analysis [get_ports scan_en]
# The kit's delay cells are barred with the other weak cells, but they buy the same hold for about half the area of a
# BUFx2.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 5_cts
