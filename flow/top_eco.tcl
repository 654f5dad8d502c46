# The top's ECO on its routed database, after the threshold swaps of the eco stage.
#
# PHASE=netlist writes the routed top's netlist, and lays it out with the partitions' final netlists and every
# level's extracted wires as the flat-timing check reads a sign-off run, so that the check measures the clock
# arrivals that this ECO corrects.
# PHASE=apply reads the check's figures and then, on the routed wires:
# - balances the two spines' registers,
# - repairs slews against the extracted wires,
# - moves each partition's port registers onto the top's mean by delay stages at its clock pin. The top balances
#   them at global route, whose estimate of the top's clock nets is slower than extraction: in the fifth pass the
#   top's registers arrived 58 ps earlier on the routed wires than at global route, the partitions' pins 14 to 25 ps
#   earlier, and the history partition's port registers landed up to 44.1 ps from the top's mean against 30.
# - repairs hold,
# - legalizes the new cells with every other cell locked, and routes again only the nets that it changed.
# PHASE=extract and PHASE=slews then measure the routed result and repair what slews it left (below).
source flow/open.tcl
source flow/clocked.tcl
source flow/top_clock.tcl
source flow/partition_escape.tcl
set phase $::env(PHASE)

proc net_guides {net} {
  return [lsort [lmap guide [$net getGuides] { list [[$guide getLayer] getName] {*}[[$guide getBox] ll] {*}[[$guide getBox] ur] }]]
}

# the connections of a net, to find the nets whose wires must be routed again
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
# the connections of every net, the master and location of every cell, and, with the filler removed, every net's
# guides, before the ECO changes anything
proc snapshot_layout {} {
  global before masters locations guides_before
  set block [ord::get_db_block]
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  set masters {}
  set locations {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
  remove_fillers
  set guides_before {}
  foreach net [$block getNets] {
    dict set guides_before [$net getName] [net_guides $net]
  }
}

# cells that are new, resized or moved since the routed database was read
proc changed_cells {} {
  global masters locations
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
      [dict get $locations $name] ne [$inst getLocation]} {
      dict set changed $name 1
    }
  }
  return [dict keys $changed]
}

# the wires of every net whose pins changed, or one of whose cells is new, resized or moved, are removed so that
# the net is routed again; the count of such nets is returned
proc open_changed_nets {} {
  global before
  set changed {}
  foreach name [changed_cells] {
    dict set changed $name 1
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set dirty [expr {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_pins $net]}]
    if {!$dirty} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set dirty 1
          break
        }
      }
    }
    if {!$dirty} continue
    incr count
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $count
}

# A buffer of $slew_buffer beside DRIVER's net: a buffer or inverter keeps its net and hands the given slow PINS to a
# buffer halfway between it and their mean location, and any other cell hands its whole net to a buffer beside it.
# The loads that the new buffer drives are returned.
set slew_limit 150.0
set clock_slew_limit 90.0
set slew_buffer BUFx6f_ASAP7_75t_L
proc add_slew_buffer {driver pins buffer_name net_name} {
  global slew_buffer
  set net [get_nets -of_objects $driver]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  if {[regexp {^(BUF|INV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
    set loads $pins
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set x [expr {($x + $sum_x / [llength $pins]) / 2}]
    set y [expr {($y + $sum_y / [llength $pins]) / 2}]
  } else {
    set loads [get_pins -of_objects $net -filter "direction == input"]
  }
  insert_buffer -buffer_cell $slew_buffer -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $buffer_name -net_name $net_name
  return $loads
}

# New and resized cells are legalized with every other cell locked, the nets that changed lose their wires, and the
# level is routed globally and then in detail; SESSION_LOG is the session's log, where the router writes the pin of a
# DRT-1231 stop.
proc eco_route {session_log} {
  global masters level out eco_route_passes route_passes route_threads guides_before
  set block [ord::get_db_block]
  # new and resized cells are legalized, every other cell stays where it is
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rerouted [open_changed_nets]
  puts "eco cells: [llength [changed_cells]] new, resized or moved"
  puts "eco nets to route: $rerouted"

  # Pins on which this ECO's route has stopped with DRT-1231 (a pin without an access point) in runs of this level,
  # each costing a new start of the route: their nets are routed again from the start. Their cells are not beside a
  # changed cell (opening the signal nets of the 2,393 cells within a site of one still left the first stop). Names are
  # as the database and the router write them, brackets escaped. A pin that this netlist lacks is reported and skipped.
  set stop_pins [list {ckpt_data\[176\]$_DFF_P_/SE} {head_target\[185\]$_DFF_P_/SE}]
  foreach name $stop_pins {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 $split-1]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $split+1 end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco stop pin $name: not in this netlist"
      continue
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco stop pin $name: net [$net getName] opened"
  }

  # Global route runs in full, in about half a minute at this level, and gives the open nets their guides. Its
  # incremental mode, after a global route of the session that reproduced every routed net's guides, sent 57 of the
  # open nets (the history partition's outputs into their delay cells, and nets of new slew buffers) round the die, up
  # to 285 um for pins 16 um apart and 144 fF, and sign-off then read 3.3 ns of transition and -992 ps of setup
  # (eighth pass). Nets whose guides stay as they were keep their wires in the detailed route.
  route_top_globally -allow_congestion
  set guides_changed 0
  foreach net [$block getNets] {
    if {![dict exists $guides_before [$net getName]] || [dict get $guides_before [$net getName]] ne [net_guides $net]} {
      incr guides_changed
    }
  }
  puts "eco global route: guides of $guides_changed nets new or changed"

  # filler again, then detailed routing of the open nets
  set filler_cells {}
  foreach vt {L SL} {
    lappend filler_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
      DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set_thread_count $route_threads
  # The route can stop with DRT-1231 (a pin without an access point) on a register's scan or enable pin whose net the
  # ECO did not touch (rel-14: ckpt_data[176]/SE, 26 minutes in; the 1 GHz grade's top met it twice, on other pins). The
  # error names only its code, and the router's message with the pin goes to the session's log, which make writes to
  # build/LEVEL/logs (flow/route.mk). The net on that pin loses its wires and the route starts again, up to five times;
  # after a sixth stop, or when no pin can be read, every signal net loses its wires and the whole level is routed from
  # the guides, in the passes of its first route.
  set passes $eco_route_passes
  set all_open 0
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out/reports/6_3_eco.drc.rpt -drc_report_iter_step 10 \
      -droute_end_iter $passes -verbose 1} message]} {
      break
    }
    if {[string first DRT-1231 $message] < 0} {
      error $message
    }
    if {$all_open} {
      error "the ECO's detailed route stopped on DRT-1231 after every signal net had lost its wires"
    }
    flush stdout
    set name ""
    if {[file readable $session_log]} {
      set handle [open $session_log]
      foreach line [split [read $handle] \n] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name
      }
      close $handle
    }
    set net NULL
    if {$name ne "" && $attempt < 6} {
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 $split-1]]
      if {$inst ne "NULL" && [set iterm [$inst findITerm [string range $name $split+1 end]]] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco route, attempt $attempt: stopped on $name, net [$net getName] opened"
      continue
    }
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    set passes $route_passes
    set all_open 1
    puts "eco route, attempt $attempt: stopped on DRT-1231 (pin '$name'), wires of $destroyed nets removed"
  }
  set drc_count [detailed_route_num_drvs]
  puts "eco drc_violations $drc_count"
  if {![design_is_routed]} {
    error "the ECO's detailed route left nets unrouted"
  }
}

set flat $out/eco_flat

if {$phase eq "netlist"} {
  read_libraries slow
  read_db $out/6_3_eco.odb
  file delete -force $flat
  file mkdir $flat/$level/layout $flat/$level/parasitics
  write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $flat/$level/layout/final.v
  # one extraction serves every corner, as in sign-off
  foreach spef_corner {SS FF} {
    file link -symbolic $flat/$level/parasitics/$spef_corner.spef [file normalize $out/6_route.spef]
  }
  foreach partition $partitions {
    file mkdir $flat/$partition/layout $flat/$partition/parasitics
    file link -symbolic $flat/$partition/layout/final.v [file normalize build/$partition/6_final.v]
    foreach spef_corner {SS FF} {
      file link -symbolic $flat/$partition/parasitics/$spef_corner.spef [file normalize build/$partition/6_route.spef]
    }
  }
  exit
}

# PHASE=extract and PHASE=slews follow the ECO's route. Its new and rerouted nets were measured before they had
# wires, and in the eighth pass two data pins stood at 152.8 ps at SS on the routed result. The route is extracted in a
# session of its own, and the driver of each pin within 3% of its limit takes its SLVT twin, which shares footprint
# and pin shapes, so that no wire moves. Where a data pin's driver is SLVT already, the drivers of that cell's inputs
# take theirs, which sharpens its input. In rel-16 two pins were left at 150.5 ps against 150: one behind an inverter
# whose input the register before it drove at 64 ps, and one at the far end of a 16-pin net that the route had
# taken again after its buffer was upsized, with 21.6 fF of wire against 23.1 fF before and 150.5 ps against 103.1 ps
# at the far pin, on more resistive layers. A pin still over 99% of its limit then gets a buffer beside its driver's
# slow pins as in the apply phase (SLEW_ROUND 1), and the level is routed again; the route is then extracted, and
# the second slews phase (SLEW_ROUND 2) swaps thresholds only and reports what is left.
if {$phase eq "extract"} {
  read_libraries slow
  read_db $out/6_3_eco.odb
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/6_3_eco.spef.tmp
  file rename -force $out/6_3_eco.spef.tmp $out/6_3_eco.spef
  exit
}
if {$phase eq "slews"} {
  set slew_round [expr {[info exists ::env(SLEW_ROUND)] ? $::env(SLEW_ROUND) : 1}]
  if {$slew_round ni {1 2}} {
    error "SLEW_ROUND is $slew_round, and must be 1 or 2"
  }
  file delete $out/6_3_eco_rerouted
  open_stage 6_3_eco
  read_clocked_constraints func
  foreach corner {slow fast} {
    read_spef -corner $corner $out/6_3_eco.spef
  }
  proc is_clock {pin} {
    return [expr {[[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"}]
  }
  # input pins over the given share of their net's limit
  proc near_limit {share} {
    global slew_limit clock_slew_limit
    set found {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq ""} continue
      if {$slew > $share * [expr {[is_clock $pin] ? $clock_slew_limit : $slew_limit}]} {
        lappend found $pin
      }
    }
    return $found
  }
  # the SLVT twin of an LVT cell, or nothing
  proc slvt_twin {cell} {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_L $master]} {
      return ""
    }
    return [lindex [get_lib_cells -quiet */[string range $master 0 end-1]SL] 0]
  }
  proc driver_of {pin} {
    return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  set swapped 0
  foreach pin [near_limit 0.97] {
    set driver [driver_of $pin]
    set before [format %.1f [get_property $pin slew_max]]
    if {$driver eq ""} {
      puts "  [get_full_name $pin] $before ps: a port drives it"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set twin [slvt_twin $cell]
    if {$twin eq ""} {
      puts "  [get_full_name $pin] $before ps: [get_full_name $cell] ([get_property $cell ref_name]) has no SLVT twin"
      continue
    }
    replace_cell $cell $twin
    incr swapped
    puts "  [get_full_name $pin] $before ps to [format %.1f [get_property $pin slew_max]] ps: [get_full_name $cell] to SLVT"
  }
  set upstream 0
  foreach pin [near_limit 0.97] {
    set driver [driver_of $pin]
    if {$driver eq "" || [is_clock $pin]} continue
    set before [format %.1f [get_property $pin slew_max]]
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[get_nets -quiet -of_objects $input] eq "" || [is_clock $input]} continue
      set source [driver_of $input]
      if {$source eq ""} continue
      set cell [get_cells -of_objects $source]
      set twin [slvt_twin $cell]
      if {$twin eq ""} continue
      replace_cell $cell $twin
      incr upstream
      puts "  [get_full_name $pin] $before ps to [format %.1f [get_property $pin slew_max]] ps: [get_full_name $cell],\
        which drives [get_full_name $input], to SLVT"
    }
  }
  set over [near_limit 0.99]
  puts "eco slews after route, round $slew_round: $swapped drivers and $upstream drivers of their inputs to SLVT,\
    [llength [near_limit 0.97]] pins within 3% of their limit left, [llength $over] within 1%,\
    [llength [near_limit 1.0]] over it"
  foreach pin $over {
    puts "  over 99%: [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps"
  }
  puts "after route: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
  if {![llength $over] || $slew_round == 2} {
    write_stage 6_3_eco
    exit
  }

  # buffers on the data nets with a pin still over 99%, each driving that net's pins within 3%, and the route again
  source flow/routing/$level.tcl
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  snapshot_layout
  set nets {}
  foreach pin $over {
    if {[is_clock $pin] || [driver_of $pin] eq ""} {
      puts "  not buffered: [get_full_name $pin], a clock net or a port's"
      continue
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set near [near_limit 0.97]
  set buffered 0
  foreach name [dict keys $nets] {
    set pins {}
    foreach pin $near {
      if {[get_full_name [get_nets -of_objects $pin]] eq $name} {
        lappend pins $pin
      }
    }
    incr buffered
    add_slew_buffer [driver_of [lindex $pins 0]] $pins eco_slew_route_$buffered eco_slew_route_net_$buffered
  }
  puts "eco slews after route: $buffered buffers added, the level routed again"
  eco_route build/$level/logs/6_3_eco_slews.log
  write_stage 6_3_eco
  set handle [open $out/6_3_eco_rerouted w]
  puts $handle "$buffered slew buffers after the ECO's route"
  close $handle
  exit
}

# the flat check's figures: the top's mean and each partition's lowest and highest port register, at SS
set handle [open $flat/flat_timing.log]
set text [read $handle]
close $handle
if {![regexp -line {^top_mean_latency_ps (\S+)$} $text -> top_mean]} {
  error "$flat/flat_timing.log gives no mean latency of the top's registers"
}
set spans {}
set pattern {^port_registers (\S+) \d+ latency_ps (\S+) (\S+) (\S+) }
foreach {line name low mean high} [regexp -all -inline -line $pattern $text] {
  dict set spans $name [list $low $mean $high]
}

# the partitions' final views, each corner written in a session of its own
set ::partition_views signoff/
open_stage 6_3_eco
read_clocked_constraints func
source flow/routing/$level.tcl
# the routing file's wrappers of the repairs serve the global-route stage; here the commands act as they are
foreach {command original} {repair_timing repair_timing_all repair_design repair_design_every} {
  rename $command {}
  rename $original $command
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route.spef
}
set block [ord::get_db_block]
foreach name [partition_names] {
  if {![dict exists $spans $name]} {
    error "the flat check gives no port registers of $name"
  }
}

proc report_slack {when} {
  puts "$when: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}
report_slack "routed"

# Hold as the views give it against flat timing
# A partition's view has one table per arc, the clock to output of the late path, and the top derates it early by 5%
# only: in the sixth pass the history partition's fast view gave clk to hist_data[90] 177 ps, flat timing 150 ps on the
# early path, and the top's hold into u_history read +7.6 ps on the views and -19.0 ps flat at FF. write_timing_model
# takes no derate (views written with and without them were equal to the byte). The flat check lists the top's
# endpoints with little hold at SS and FF; here each gets the difference between the views' slack and the flat one,
# before any change, and hold repair on the views is followed by delay cells at those endpoints until the views'
# slack, less that difference, meets the margin.
proc view_hold_slack {pin corner} {
  set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set flat_hold_logs [dict create slow $flat/flat_timing.log fast $flat/flat_timing_fast.log]
set view_offsets {}
set flat_slacks {}
set outside 0
dict for {corner file} $flat_hold_logs {
  set handle [open $file]
  set flat_text [read $handle]
  close $handle
  if {![regexp -line {^hold_endpoints_listed (\d+) } $flat_text -> listed]} {
    error "$file lists no hold endpoints"
  }
  set found [regexp -all -inline -line {^hold_endpoint (\S+) (\S+)$} $flat_text]
  if {[llength $found] != 3 * $listed} {
    error "$file lists $listed hold endpoints and gives [expr {[llength $found] / 3}]"
  }
  foreach {line name flat_slack} $found {
    # ports and endpoints inside a partition (which its own level times) are left to the views
    if {[llength [split $name /]] != 2} {
      incr outside
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "the flat check's endpoint $name is not in the top's netlist"
    }
    if {![dict exists $flat_slacks $name] || $flat_slack < [dict get $flat_slacks $name]} {
      dict set flat_slacks $name $flat_slack
    }
    set slack [view_hold_slack $pin $corner]
    if {$slack eq ""} {
      error "the views give no hold path to $name at $corner"
    }
    set offset [expr {$slack - $flat_slack}]
    if {![dict exists $view_offsets $name] || $offset > [dict get $view_offsets $name]} {
      dict set view_offsets $name $offset
    }
  }
}
# differences of a few ps are the split wires' annotation, not the views
set optimistic [dict filter $view_offsets script {name offset} { expr {$offset > 2} }]
set worst_offset [expr {[dict size $optimistic] ? [tcl::mathfunc::max {*}[dict values $optimistic]] : 0.0}]
puts "views against flat timing: [dict size $view_offsets] top endpoints, [dict size $optimistic] optimistic on the\
  views, by up to [format %.1f $worst_offset] ps; $outside ports or endpoints inside partitions"

snapshot_layout

set flat_hold_target [expr {$hold_margin + 2}]

# delay stages
proc remove_delay_stage {stage} {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $stage} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}
proc spine_delay_stage {spine} {
  set net [[[[ord::get_db_block] findInst clkbuf_spine_$spine] findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkdelay_spine_${spine}_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A stage of $clock_delay_buffer takes about 26 ps at SS.
set delays {}
foreach inst [$block getInsts] {
  if {[string match clkdelay_u* [$inst getName]] && [[$inst getMaster] getName] eq $clock_delay_buffer} {
    lappend delays [expr {[arrival [$inst getName]/Y] - [arrival [$inst getName]/A]}]
  }
}
if {![llength $delays]} {
  error "no delay stage of $clock_delay_buffer at a partition pin to measure"
}
set stage_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
puts "delay stage: [format %.1f $stage_delay] ps at SS, the mean of [llength $delays]"

# Spines
# The spines are balanced at global route, whose estimate of the top's clock nets differs from extraction: on the
# sixth pass's routed wires the north spine's registers arrived 40 ps after the south spine's, and the u_history
# registers, which take the history partition's outputs, 57 ps after the top's mean. The later spine gives up its
# delay stages, and then the earlier one takes stages, the nearest whole number that brings the two means together.
lassign [spine_means] north south
set view_mean_before [top_mean]
set late_spine [expr {$north > $south ? "north" : "south"}]
set early_spine [expr {$north > $south ? "south" : "north"}]
set gap [expr {abs($north - $south)}]
set stages [expr {round($gap / $stage_delay)}]
set removed 0
while {$removed < $stages && [set stage [spine_delay_stage $late_spine]] ne ""} {
  remove_delay_stage $stage
  incr removed
}
for {set added 0} {$added < $stages - $removed} {incr added} {
  set index 1
  while {[$block findInst clkdelay_spine_${early_spine}_eco_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list clkbuf_spine_$early_spine/A] \
    -buffer_name clkdelay_spine_${early_spine}_eco_$index -net_name clknet_delay_spine_${early_spine}_eco_$index
}
lassign [spine_means] north_after south_after
set spine_mean_shift [expr {[top_mean] - $view_mean_before}]
puts [format "spines: north %.1f and south %.1f ps, %s spine %d stages removed, %s spine %d added: north %.1f and south\
  %.1f ps, the top's mean %+.1f ps" $north $south $late_spine $removed $early_spine $added $north_after $south_after \
  $spine_mean_shift]
report_slack "spines balanced"

# Slews, on the extracted wires. A buffer, inverter or clock gate that drives a pin over 70% of its net's limit takes
# the next drive strength of its kind, round by round for at most ten rounds, which leaves every net's wires as they
# are. Any other data driver then left, a partition's output among them, gets a buffer beside it that drives the whole
# net, and where the largest buffer already drives it, the wire itself is too long and a buffer halfway to the slow
# pins takes them over. Nets with a buffer added keep extracted wires that no longer match their pins, so they are not
# measured again. The tree's own buffers are left alone, since they set the clock's arrival. The resizer's own slew
# repair stops on this database: it builds each routed net's tree from global routes, which no longer reach the pins
# of the detailed-routed nets (RSZ-0074).
# At 90% of the limit on the first route's wires, the ECO's own route left four data pins up to 165.5 ps at SS, on
# allocation nets from inverters along the south spine, and a clock gate's branch at 100.1 ps (pass-6); at 80%, five
# data pins up to 155.9 ps on 100 um nets along the same spine, which the ECO had left under 120 ps on the first
# route's wires (sixth pass).
set slew_share 0.7
set strengths {
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set stale {}
# input pins over the given share of their net's limit, data or clock
proc slow_pins {share} {
  global stale slew_limit clock_slew_limit
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set net [get_nets -of_objects $pin]
    set limit [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" ? $clock_slew_limit : $slew_limit}]
    if {$slew > $share * $limit && ![dict exists $stale [get_full_name $net]]} {
      lappend found $pin
    }
  }
  return $found
}

# the drivers of slow pins, each with its slow pins; ports, and clock nets that no clock gate drives, are skipped
proc slow_drivers {share} {
  global skipped
  set drivers {}
  foreach pin [slow_pins $share] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      dict set skipped [get_full_name $net] "a port drives it"
    } elseif {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" &&
      ![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      dict set skipped [get_full_name $net] "a clock net from a tree buffer"
    } else {
      dict lappend drivers [get_full_name $driver] $pin
    }
  }
  return $drivers
}

set skipped {}
set upsized 0
for {set round 1} {$round <= 10} {incr round} {
  set changes 0
  dict for {name pins} [slow_drivers $slew_share] {
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|ICG)(x[0-9a-z]+)_(ASAP7_75t_\w+)$} $master -> kind size suffix]} continue
    set sizes [dict get $strengths $kind]
    set index [lsearch -exact $sizes $kind$size]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    replace_cell $cell [lindex [get_lib_cells */[lindex $sizes $index+1]_$suffix] 0]
    incr upsized
    incr changes
  }
  puts "slew round $round: $changes drivers upsized, [llength [slow_pins 1.0]] pins over the limit"
  if {!$changes} break
}

set buffered 0
dict for {name pins} [slow_drivers $slew_share] {
  set driver [get_pins $name]
  if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    dict set skipped [get_full_name [get_nets -of_objects $driver]] "the largest clock gate drives it"
    continue
  }
  dict set stale [get_full_name [get_nets -of_objects $driver]] 1
  incr buffered
  set loads [add_slew_buffer $driver $pins eco_slew_$buffered eco_slew_net_$buffered]
  dict set stale [get_full_name [get_nets -of_objects [lindex $loads 0]]] 1
}
set over [slow_pins 1.0]
puts "eco slew: $upsized drivers upsized, $buffered buffers added, [llength $over] pins over the limit left\
  outside the [dict size $stale] nets of the added buffers"
foreach pin [lrange $over 0 19] {
  puts "  [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps"
}
dict for {name reason} $skipped {
  puts "  not repaired: $name, $reason"
}
report_slack "slews repaired"

# Partition pins
# Each partition's port registers are centred on the top's mean, the nearest whole number of stages away, so that
# the earliest and the latest lie as near it as they can. Flat timing's mean moves as the views' mean has moved since
# the routed database was read: with the spines, and with the clock gates that the slew repair upsized. In rel-16 the
# stages were set before the slew repair, whose larger clock gates then brought the top's allocation registers 38 ps
# and the intake's 13 ps earlier, the top's mean fell from 363.8 to 353.7 ps, and the first two banks' port registers
# ended 35.4 and 32.4 ps from it against 30.
set view_mean_shift [expr {[top_mean] - $view_mean_before}]
set top_mean [expr {$top_mean + $view_mean_shift}]
puts "top's mean for the partition pins: [format %.1f $top_mean] ps, [format %+.1f $view_mean_shift] ps on the views\
  since the routed database was read"
foreach name [partition_names] {
  lassign [dict get $spans $name] low mean high
  set shift [expr {$top_mean - ($low + $high) / 2.0}]
  set stages [expr {round($shift / $stage_delay)}]
  set added 0
  set removed 0
  for {} {$added < $stages} {incr added} {
    set index 1
    while {[$block findInst clkdelay_${name}_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $name/clk] \
      -buffer_name clkdelay_${name}_$index -net_name clknet_delay_${name}_$index
  }
  for {} {$removed < -$stages} {incr removed} {
    set stage [pin_delay_stage $name]
    if {$stage eq ""} {
      error "$name needs [expr {-$stages}] delay stages removed and has only $removed"
    }
    remove_delay_stage $stage
  }
  set residual [expr {$shift - $stages * $stage_delay}]
  puts [format "%s port registers %.1f to %.1f ps against the top's mean %.1f: %+.1f ps, %d delay stages added, %d\
    removed, %+.1f ps left" $name $low $high $top_mean $shift $added $removed $residual]
}
report_slack "partition pins balanced"

# hold last, with scan_en free so that the shift paths count too
set_dont_use $place_dont_use
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
# The whole top is routed again after this, which moves hold by a few ps either way (in the sixth pass the top's FF
# hold went from +8.0 ps here to +7.6 ps at sign-off), so the margin is 2 ps over the level's own. A trial at 4 ps
# over it, with the flat corrections below, put 100 hold buffers and 198 delay cells in, which would have taken the
# top's hold buffers to about 8.2% of its cell area against 8%.
repair_timing -hold -hold_margin [expr {$hold_margin + 2}]
# scan_en is held again for the report: free, it starts paths that neither mode has
set_case_analysis 0 [get_ports scan_en]
report_slack "hold repaired"

# delay cells where the views' hold, less its difference from flat timing, misses the margin; at most four an
# endpoint, and none that would leave less than 30 ps of setup at SS
proc flat_hold_estimate {pin offset} {
  set slacks [lmap corner {slow fast} { view_hold_slack $pin $corner }]
  return [expr {[tcl::mathfunc::min {*}$slacks] - $offset}]
}
set flat_hold_cells 0
set flat_hold_short {}
dict for {name offset} $optimistic {
  set pin [sta::find_pin $name]
  set estimate [flat_hold_estimate $pin $offset]
  set added 0
  while {$estimate < $flat_hold_target && $added < 4} {
    set need [expr {$flat_hold_target - $estimate}]
    set cell [expr {$need <= 8 ? "HB1xp67" : $need <= 16 ? "HB2xp67" : $need <= 24 ? "HB3xp67" : "HB4xp67"}]_ASAP7_75t_L
    set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow]
    if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < 30 + 2 * $need} break
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr flat_hold_cells
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_flat_hold_$flat_hold_cells -net_name eco_flat_hold_net_$flat_hold_cells
    incr added
    set estimate [flat_hold_estimate $pin $offset]
  }
  if {$estimate < $flat_hold_target} {
    dict set flat_hold_short $name $estimate
  }
}
puts "flat hold: $flat_hold_cells delay cells at [dict size $optimistic] endpoints, [dict size $flat_hold_short] left\
  under $flat_hold_target ps"
dict for {name estimate} $flat_hold_short {
  puts "  $name [format %.1f $estimate] ps"
}
report_slack "flat hold repaired"

eco_route build/$level/logs/6_3_eco_apply.log
write_stage 6_3_eco
