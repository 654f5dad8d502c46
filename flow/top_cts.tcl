source flow/open.tcl
source flow/clocked.tcl
source flow/partition_escape.tcl
source flow/top_clock.tcl
open_stage 4_place
read_constraints func
set_wire_rc -clock -layer $clock_layer
set_dont_use $place_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set block [ord::get_db_block]

# The partitions' clock pins come off the net before the tree is built, or the tree builder would give them a macro
# tree of their own. Each gets its own driver afterwards, timed so that its port registers land on the top's mean.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} continue
  set iterm [$inst findITerm clk]
  set clock_net [$iterm getNet]
  $iterm disconnect
  dict set partition_pins [$inst getName] $iterm
}

# one tree for each spine
# Built as one tree over both spines, the tree's last levels split the strip into regions as deep as the die, and a
# leaf net of the fourth pass's layout reached 58 fF and 296 ps of transition at FF between the spines. Each spine's
# registers and clock gates now hang from a buffer of their own in that spine, and the builder gives each a tree.
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set spine_sinks {north {} south {}}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  dict lappend spine_sinks [expr {$y > $die_middle ? "north" : "south"}] $iterm
}
set clock_port [lindex [$clock_net getBTerms] 0]
lassign [$clock_port getFirstPinLocation] found port_x port_y
dict for {spine sinks} $spine_sinks {
  if {![llength $sinks]} continue
  set xs [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_spine_$spine]
  set net [odb::dbNet_create $block clknet_spine_$spine]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $buffer setLocation $port_x $y
  $buffer setPlacementStatus PLACED
  puts "spine $spine: [llength $sinks] clock sinks under clkbuf_spine_$spine"
}

# scan order by clock net
# Placement interleaves the flops of the intake's three ring slots, whose gated branches land up to 12 ps apart, so
# the chains stitched by placement often crossed from one branch to another, and the tree stage gave 416 hold buffers
# to the ring's scan inputs. Within each run of flops linked output to scan input, the flops are taken branch by
# branch, each branch in its placement order. The run keeps its input net and its last flop, and every flop keeps its
# output net, which the functional logic reads too.
proc flop_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# the flop whose scan input hangs on this flop's output, which the functional logic may read as well
proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set reordered 0
set visited {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [dict exists $visited [$inst getName]]} continue
  set input_net [$scan_input getNet]
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN" && [scan_successor [$driver getInst]] eq $inst} continue

  # a run starts at a flop whose scan input no flop drives, and its last flop, whose output feeds the rest of the
  # chain, stays last
  set run [list $inst]
  while {[set next [scan_successor [lindex $run end]]] ne "" && ![dict exists $visited [$next getName]]} {
    lappend run $next
    dict set visited [$next getName] 1
  }
  dict set visited [$inst getName] 1
  set groups {}
  foreach flop [lrange $run 0 end-1] {
    dict lappend groups [flop_clock_net $flop] $flop
  }
  if {[dict size $groups] < 2} continue
  set order [concat {*}[dict values $groups] [list [lindex $run end]]]

  # each flop's scan input moves to the output of the flop before it in the new order
  foreach flop $run {
    [$flop findITerm SI] disconnect
  }
  [[lindex $order 0] findITerm SI] connect $input_net
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    [$next findITerm SI] connect [[$previous findITerm QN] getNet]
  }
  incr reordered
}
puts "scan runs reordered by clock net: $reordered"

detailed_placement
estimate_parasitics -placement

# without buffers along the way the long branches reached 200 ps of transition at the leaf buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -distance_between_buffers 50
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  lappend tree_roots [$iterm getInst]
}

# each partition pin driven from the clock port by a buffer beside it, the long wire buffered by repair_clock_nets
dict for {name iterm} $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_partition_$name]
  set net [odb::dbNet_create $block clknet_partition_$name]
  $net setSigType CLOCK
  [$driver findITerm A] connect $clock_net
  [$driver findITerm Y] connect $net
  $iterm connect $net
  $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$y - 4 * [[$driver getMaster] getHeight]}]
  $driver setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement

read_clocked_constraints func
estimate_parasitics -placement

# Gated branches
# The tree builder hangs each clock gate on a leaf and builds the gated registers' own tree below it, so they arrive
# late, and in the first pass hold at FF missed by 47.8 ps on the intake's head registers behind their gate. Each gate
# whose registers land more than 15 ps after the mean is moved a level up the tree, at most three levels.
proc registers_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match clkdelay* [$inst getName]]} {
      set found [concat $found [registers_below [[$inst findITerm Y] getNet]]]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

# the net above a clock buffer of the tree, but never above the tree's roots, which take the delay stages below
proc feeding_net {net} {
  global tree_roots
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]] || [$driver getName] in [lmap root $tree_roots { $root getName }]} {
        return {}
      }
      return [[$driver findITerm A] getNet]
    }
  }
  return {}
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set registers [registers_below [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  for {set steps 0} {$steps <= 3} {incr steps} {
    set mean [top_mean]
    set total 0.0
    set timed 0
    foreach pin $registers {
      if {[catch {arrival $pin} time]} continue
      set total [expr {$total + $time}]
      incr timed
    }
    if {!$timed} {
      set late 0.0
      break
    }
    set late [expr {$total / $timed - $mean}]
    if {$late <= 15 || $steps == 3} break
    set clock_pin [$inst findITerm CLK]
    set up [feeding_net [$clock_pin getNet]]
    if {$up eq ""} break
    $clock_pin disconnect
    $clock_pin connect $up
    estimate_parasitics -placement
  }
  puts "[$inst getName]: $timed of [llength $registers] registers timed, [format %+.1f $late] ps from the top's mean, moved up $steps levels"
}

balance_spines -placement

# The partitions' trees are deeper than the top's, so the top's registers are delayed at the root of their tree until
# the latest partition lands on their mean.
set delay_stages 0
while {1} {
  set late [tcl::mathfunc::max {*}[dict values [lateness]]]
  puts "top mean [format %.1f [top_mean]] ps, latest partition [format %+.1f $late] ps"
  if {$late < 12 || $delay_stages >= 16} break
  foreach inst $tree_roots {
    incr delay_stages
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [$inst getName]/A] \
      -buffer_name clkdelay_top_$delay_stages -net_name clknet_delay_top_$delay_stages
  }
  estimate_parasitics -placement
}

# earlier partitions get delay at their own pin
balance_partition_pins -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
repair_timing -setup

# Hold is repaired with scan_en free, so that the shift paths into the scan inputs are covered as well. Its own
# setup at the core clock is no path of either mode, since both hold it constant.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin

if {[catch {detailed_placement} message]} {
  write_db $out/5_cts_failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose

write_stage 5_cts
