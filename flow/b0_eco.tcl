source flow/open.tcl
source flow/clocked.tcl
set out build/$level/b0
set start build/$level/6_final.odb
set step $::env(STEP)
if {$step ni {extract eco route final views}} {
  error "STEP is $step, and must be extract, eco, route, final or views"
}

# Round 1 of the ECO starts from the A0 database and its extracted wires. Each later round (ROUND=2 and on) starts
# from the last round's routed database and its extracted wires, measures its slews and hold, and repairs what the
# route left; it counts cells added and moved against A0 all the same.
set eco_round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
if {![string is integer -strict $eco_round] || $eco_round < 1} {
  error "ROUND is $eco_round, and must be 1 or more"
}
set eco_start [expr {$eco_round == 1 ? $start : "$out/6_3_eco.odb"}]
set eco_spef [expr {$eco_round == 1 ? "$out/6_3_extract.spef" : "$out/6_3_routed.spef"}]
file mkdir $out/reports
set physical_only {DECAP* FILLER* TAPCELL*}

# the top reads the partitions' B0 views, and their A0 LEF, since outlines and pins are frozen
if {$level ni $partitions} {
  set partition_views b0/signoff/
}

# A0 wires, extracted
# The extractor rewrites the routed wires as it orders them, so it runs in a session whose database is never written.
if {$step eq "extract"} {
  read_libraries slow
  read_db $eco_start
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco_spef.tmp
  file rename -force $eco_spef.tmp $eco_spef
  exit
}

if {$step eq "eco"} {
  # ECO session, with hold repaired at every corner that sign-off times
  set eco_corners {slow typical fast}
  read_libraries $eco_corners
  read_db $eco_start
  read_clocked_constraints b0.func
  source flow/routing/$level.tcl
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # the top's routing file wraps repair_timing to balance its tree, which B0 freezes
  if {[info commands repair_timing_all] ne ""} {
    rename repair_timing {}
    rename repair_timing_all repair_timing
  }
  foreach corner $eco_corners {
    read_spef -corner $corner $eco_spef
  }
  set block [ord::get_db_block]

  proc report_slack {when} {
    set line "$when:"
    foreach corner $::eco_corners {
      append line [format " %s setup %.1f hold %.1f," $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    puts "$line setup tns [format %.1f [total_negative_slack -max]] ps"
  }
  report_slack "round $eco_round start, b0 constraints"

  proc is_physical_only {master} {
    foreach pattern $::physical_only {
      if {[string match $pattern $master]} {
        return 1
      }
    }
    return 0
  }

  # start state
  proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  # masters and locations at the round's start decide which nets open; A0's count against the limit
  proc cell_state {block} {
    set masters {}
    set locations {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
      dict set locations [$inst getName] [$inst getLocation]
    }
    return [list $masters $locations]
  }
  lassign [cell_state $block] masters locations
  if {$eco_round == 1} {
    set masters_a0 $masters
    set locations_a0 $locations
  } else {
    set a0_database [odb::dbDatabase_create]
    odb::read_db $a0_database $start
    lassign [cell_state [[$a0_database getChip] getBlock]] masters_a0 locations_a0
    odb::dbDatabase_destroy $a0_database
  }
  set base 0
  dict for {name master} $masters_a0 {
    incr base [expr {![is_physical_only $master]}]
  }
  set eco_limit [expr {int(floor(0.03 * $base))}]
  puts "eco base: $base instances of A0 without physical-only cells, at most $eco_limit added or moved"

  # cells added or moved against A0
  proc changed_against_a0 {} {
    global block masters_a0 locations_a0
    set count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[is_physical_only [[$inst getMaster] getName]]} continue
      if {![dict exists $masters_a0 $name] || [dict get $locations_a0 $name] ne [$inst getLocation]} {
        incr count
      }
    }
    return $count
  }
  set changed_at_start [changed_against_a0]
  puts "round $eco_round start: $changed_at_start cells added or moved against A0"

  remove_fillers

  # cells in each row, for whether a larger cell still fits where it stands
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend macro_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  lassign [ord::get_core_area] core_left core_bottom core_right core_top
  proc fits_in_place {inst} {
    global rows macro_boxes core_right
    set box [$inst getBBox]
    if {[$box xMax] > [dbu $core_right]} {
      return 0
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry low high name
      if {$name ne [$inst getName] && $low < [$box xMax] && $high > [$box xMin]} {
        return 0
      }
    }
    foreach macro $macro_boxes {
      lassign $macro left bottom right top
      if {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
        return 0
      }
    }
    return 1
  }

  # Slews, on the extracted wires at SS
  # A driver of a data pin over the target first takes its SLVT twin, whose footprint and pin shapes are the LVT
  # cell's, so its wires stay. A driver still too slow takes the next drive strength of its kind, round by round, and
  # one that is then still too slow (the largest of its kind, a register or an SRAM) gets a buffer beside it for the
  # whole net, or halfway to the slow pins where a buffer or inverter drives it already. The tree's cells and nets
  # stay as they are, and so do registers' sizes, so that the clock's arrivals do not change. Nets with a buffer added
  # keep extracted wires that no longer match their pins, so they are not measured again.
  # A later round repairs to a lower target, since the nets that it changes are routed again, and only on the nets
  # that come within 5 ps of the limit (below). Sign-off checks driver pins too: an inverter that drove an SRAM's
  # data pin in the history partition read 131 ps at its own output and 99 ps at the SRAM's pin.
  set slew_limit 110.0
  set slew_margin [expr {$eco_round == 1 ? 10.0 : 15.0}]
  set slew_target [expr {$slew_limit - $slew_margin}]
  set slew_buffer BUFx6f_ASAP7_75t_L
  set stale {}
  set skipped {}

  # data pins over the target, with their slews, and their drivers
  proc slow_pins {target {nets {}}} {
    global stale
    set found {}
    foreach pin [concat [get_pins -hierarchical -filter "direction == input || direction == output" *] \
      [get_ports -filter "direction == output" *]] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $target} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $stale [get_full_name $net]]} continue
      if {[dict size $nets] && ![dict exists $nets [get_full_name $net]]} continue
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      dict set found [get_full_name $pin] $slew
    }
    return $found
  }

  proc slow_drivers {pins} {
    global skipped
    set drivers {}
    foreach name [dict keys $pins] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports $name]
      }
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
      }
      if {$driver eq ""} {
        dict set skipped [get_full_name $net] "no driver"
        continue
      }
      dict lappend drivers [get_full_name $driver] $name
    }
    return $drivers
  }

  proc count_over {pins limit} {
    return [dict size [dict filter $pins script {name slew} { expr {$slew > $limit} }]]
  }

  proc is_register {master} {
    return [regexp {^(SDF|DFF|ICG)} $master]
  }

  # the next larger cell of the same function and threshold, by area, or nothing
  proc next_size {master} {
    global place_dont_use
    if {![regexp {^(.+?)x\w+_(ASAP7_75t_\w+)$} $master -> kind suffix]} {
      return ""
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set best ""
    set best_area 0
    foreach cell [get_lib_cells */${kind}x*_$suffix] {
      set name [get_name $cell]
      if {![regexp "^${kind}x\\w+_$suffix\$" $name]} continue
      set barred 0
      foreach pattern $place_dont_use {
        if {[string match $pattern [string map {_ASAP7_75t_SL _ASAP7_75t_L} $name]]} {
          set barred 1
        }
      }
      if {$barred} continue
      set cell_area [get_property $cell area]
      if {$cell_area > $area && ($best eq "" || $cell_area < $best_area)} {
        set best $name
        set best_area $cell_area
      }
    }
    return $best
  }

  set swapped {}
  set upsized {}
  set buffered 0

  # Drivers of slow pins, round by round, then buffers for what is left. With nets given, only their pins count.
  proc repair_slews {label {nets {}}} {
    global swapped upsized buffered stale slew_target slew_limit slew_buffer
    set changes_all 0
    for {set round 1} {$round <= 10} {incr round} {
      set slow [slow_pins $slew_target $nets]
      puts "$label, slew round $round: [dict size $slow] pins over $slew_target ps, [count_over $slow $slew_limit] over\
        $slew_limit ps"
      set changes 0
      dict for {name pins} [slow_drivers $slow] {
        if {[get_ports -quiet $name] ne ""} continue
        set cell [get_cells -of_objects [get_pins $name]]
        set inst [sta::sta_to_db_inst $cell]
        set cell_name [$inst getName]
        set master [get_property $cell ref_name]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match *_ASAP7_75t_L $master] && ![string match HB* $master]} {
          set twin [string range $master 0 end-1]SL
          if {[get_lib_cells -quiet */$twin] ne ""} {
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            if {![dict exists $upsized $cell_name]} {
              dict set swapped $cell_name $master
            }
            incr changes
            continue
          }
        }
        if {[is_register $master]} continue
        set larger [next_size $master]
        if {$larger eq ""} continue
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        dict unset swapped $cell_name
        dict set upsized $cell_name [fits_in_place $inst]
        incr changes
      }
      puts "$label, slew round $round: $changes drivers changed"
      incr changes_all $changes
      if {!$changes} break
    }

    dict for {name pins} [slow_drivers [slow_pins $slew_target $nets]] {
      set port [get_ports -quiet $name]
      set loads {}
      if {$port ne ""} {
        set net [get_nets [[[sta::sta_to_db_port $port] getNet] getName]]
        set box [[sta::sta_to_db_port $port] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set driver [get_pins $name]
        set net [get_nets -of_objects $driver]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        if {[regexp {^(BUF|INV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
          set loads [get_pins -quiet $pins]
        }
      }
      dict set stale [get_full_name $net] 1
      incr buffered
      incr changes_all
      if {[llength $loads]} {
        set sum_x 0
        set sum_y 0
        foreach pin $loads {
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
          set sum_x [expr {$sum_x + $load_x}]
          set sum_y [expr {$sum_y + $load_y}]
        }
        set x [expr {($x + $sum_x / [llength $loads]) / 2}]
        set y [expr {($y + $sum_y / [llength $loads]) / 2}]
        set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins $loads \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name b0_slew_$buffered -net_name b0_slew_net_$buffered]
      } else {
        set buffer [insert_buffer -buffer_cell $slew_buffer -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name b0_slew_$buffered -net_name b0_slew_net_$buffered]
      }
      foreach pin [get_pins -of_objects $buffer] {
        dict set stale [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
    set over [slow_pins $slew_limit $nets]
    puts "b0 slew, $label: [dict size $swapped] drivers swapped to SLVT, [dict size $upsized] upsized, $buffered buffers\
      added in all, [dict size $over] pins over $slew_limit ps left outside the [dict size $stale] nets of the added buffers"
    foreach name [lrange [dict keys $over] 0 19] {
      puts "  $name [format %.1f [dict get $over $name]] ps"
    }
    return $changes_all
  }
  # A later round that finds no pin within 5 ps of the limit and no hold miss leaves the routed database as it is
  set clean_marker $out/6_3_eco_clean
  file delete -force $clean_marker
  if {$eco_round > 1} {
    set near [slow_pins [expr {$slew_limit - 5.0}]]
    set hold_worst [worst_slack -min]
    # the last route's violations; without its count the round goes on, and routes again
    set violations -1
    if {[file exists $out/6_3_eco_route_violations.txt]} {
      set handle [open $out/6_3_eco_route_violations.txt]
      set violations [string trim [read $handle]]
      close $handle
    }
    puts "round $eco_round: [dict size $near] pins over [expr {$slew_limit - 5.0}] ps, hold [format %.1f $hold_worst] ps on the\
      routed wires, [expr {$violations < 0 ? "no count of" : $violations}] router violations left"
    if {![dict size $near] && $hold_worst >= 0 && $violations == 0} {
      set handle [open $clean_marker w]
      puts $handle "round $eco_round: no pin over [expr {$slew_limit - 5.0}] ps, no hold miss and no router violation on the routed wires"
      close $handle
      exit
    }
  }
  # Round 1 repairs every pin over its target. A later round repairs only the nets with a pin within 5 ps of the
  # limit, to the lower target, so that it changes and routes again as few nets as it can.
  if {$eco_round == 1} {
    repair_slews "round 1 wires"
  } else {
    set near_nets {}
    foreach name [dict keys $near] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports $name]
      }
      dict set near_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    puts "round $eco_round: [dict size $near_nets] nets with a pin over [expr {$slew_limit - 5.0}] ps"
    repair_slews "round $eco_round wires" $near_nets
  }
  dict for {name reason} $skipped {
    puts "  not repaired: $name, $reason"
  }
  report_slack "slews repaired"

  # Hold, with scan_en free so that the shift paths count too
  # The paths from scan_en itself are timed in neither mode, since both hold it constant, so they are cut here
  # rather than given delay cells. A delay cell never goes where it would leave less than 30 ps of setup.
  set hold_margin_b0 2
  set hold_setup_floor 30
  set_dont_use $place_dont_use
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set moving 0
  dict for {name fits} $upsized {
    incr moving [expr {!$fits}]
  }
  set cells_before [llength [$block getInsts]]
  set budget [expr {$eco_limit - $changed_at_start - $buffered - $moving}]
  set buffer_percent [expr {max(0.0, 100.0 * $budget / $cells_before)}]
  if {[catch {repair_timing -hold -hold_margin $hold_margin_b0 -setup_margin $hold_setup_floor \
    -max_buffer_percent $buffer_percent} message]} {
    puts "hold repair stopped: $message"
  }
  puts "hold repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

  # endpoints that the resizer left, one delay cell at a time
  proc hold_misses {} {
    set misses {}
    foreach corner $::eco_corners {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0] {
        set pin [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
          dict set misses $pin $slack
        }
      }
    }
    return $misses
  }
  set hold_cells 0
  set hold_short {}
  set new_cells 0
  foreach inst [$block getInsts] {
    incr new_cells [expr {![dict exists $masters [$inst getName]]}]
  }
  set budget [expr {$eco_limit - $changed_at_start - $moving - $new_cells}]
  for {set round 1} {$round <= 4} {incr round} {
    set added 0
    dict for {name slack} [hold_misses] {
      set pin [get_pins -quiet $name]
      if {$hold_cells >= $budget} {
        dict set hold_short $name $slack
        continue
      }
      if {$pin eq ""} {
        dict set hold_short $name $slack
        continue
      }
      set need [expr {$hold_margin_b0 - $slack}]
      set cell [expr {$need <= 8 ? "HB1xp67" : $need <= 16 ? "HB2xp67" : $need <= 24 ? "HB3xp67" : "HB4xp67"}]_ASAP7_75t_L
      set setup_paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
      if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < $hold_setup_floor + 2 * $need} {
        dict set hold_short $name $slack
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr hold_cells
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name b0_hold_$hold_cells -net_name b0_hold_net_$hold_cells
      dict unset hold_short $name
      incr added
    }
    if {!$added} break
  }
  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  puts "b0 hold: $hold_cells delay cells at the resizer's leftovers, [dict size $hold_short] endpoints left under 0 ps"
  dict for {name slack} $hold_short {
    puts "  $name [format %.1f $slack] ps"
  }
  report_slack "hold repaired"

  # Setup, by threshold swaps alone on failing paths, as in the A0 eco stage; delay cells keep their threshold
  set setup_swaps 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_L $master] || [string match HB* $master]} continue
        set twin [string range $master 0 end-1]SL
        if {[get_lib_cells -quiet */$twin] eq ""} continue
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        set cell_name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $masters $cell_name] && ![dict exists $upsized $cell_name]} {
          dict set swapped $cell_name $master
        }
        incr count
      }
    }
    incr setup_swaps $count
    if {!$count} break
  }
  puts "b0 setup: $setup_swaps cells swapped to SLVT on failing paths"
  report_slack "setup checked"

  # Legalize, count against the limit, open the changed nets and route globally; returns the open nets
  proc legalize_and_route {label} {
    global block masters locations upsized swapped before eco_limit base out eco_round
    # Legalize the new cells, and the larger ones that no longer fit where they stand, with every other cell locked
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
      if {[dict exists $upsized $name] && ![dict get $upsized $name]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # this round's changes, and the count against 3% of A0's instances
    set added {}
    set resized {}
    set moved {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[is_physical_only $master]} continue
      if {![dict exists $masters $name]} {
        lappend added $name
        continue
      }
      if {[dict get $masters $name] ne $master} {
        lappend resized $name
      }
      if {[dict get $locations $name] ne [$inst getLocation]} {
        lappend moved $name
      }
    }
    set removed 0
    dict for {name master} $masters {
      if {![is_physical_only $master] && [$block findInst $name] eq "NULL"} {
        incr removed
      }
    }
    set threshold_swaps 0
    foreach name $resized {
      incr threshold_swaps [dict exists $swapped $name]
    }
    set total [changed_against_a0]
    puts "b0 cells, $label, round $eco_round: [llength $added] added, [llength $resized] resized ($threshold_swaps threshold\
      swaps), [llength $moved] moved, $removed removed; against A0 $total added or moved against $eco_limit (3% of $base)"
    if {$removed} {
      error "the eco removed $removed cells"
    }
    if {$total > $eco_limit} {
      error "the eco added or moved $total cells against A0, over 3% of $base ($eco_limit)"
    }

    # Wires of every net whose pins changed, or one of whose cells is new, moved or resized, go. A threshold swap in
    # place keeps its wires.
    set rewired {}
    foreach name [concat $added $moved $resized] {
      if {[dict exists $swapped $name] && $name ni $moved} continue
      dict set rewired $name 1
    }
    set rerouted 0
    set kept {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net isSpecial] || $wire eq "NULL"} continue
      set dirty [expr {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_pins $net]}]
      foreach iterm [$net getITerms] {
        if {$dirty} break
        set dirty [dict exists $rewired [[$iterm getInst] getName]]
      }
      if {$dirty} {
        odb::dbWire_destroy $wire
        incr rerouted
      } else {
        dict set kept [$net getName] $wire
      }
    }
    puts "b0 nets to route, $label: $rerouted"

    # Global route, in full
    # In its incremental mode the global router routed the open nets around the usage of every other net's guides,
    # and in the history partition's bottom rows took them up to 46 um out of their way: detailed routing then gave
    # those nets 2 to 2.5 times their A0 wire, and 94 pins reached up to 281 ps at SS. Routed in full, every net
    # shares the capacity again. The global router drops the detailed wires of the nets that it routes, so the wires
    # that stay are detached across it.
    dict for {name wire} $kept {
      $wire detach
    }
    set congestion $out/reports/6_3_eco.congestion.rpt
    file delete -force $congestion
    global_route -allow_congestion -congestion_report_file $congestion
    dict for {name wire} $kept {
      $wire attach [$block findNet $name]
    }
    set overflow 0
    if {[file exists $congestion]} {
      set report [open $congestion]
      set overflow [regexp -all -line {^violation type} [read $report]]
      close $report
    }
    puts "b0 overflow_gcells, $label: $overflow"
    set open {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set open [$net getName] 1
      }
    }
    return $open
  }
  set open_nets [legalize_and_route "eco"]


  # filler ahead of the route, since decap placed after it can break spacing to the wires
  set filler_cells {}
  foreach vt {L SL} {
    lappend filler_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
      DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  write_db $out/6_3_eco_place.odb.tmp
  file rename -force $out/6_3_eco_place.odb.tmp $out/6_3_eco_place.odb
  exit
}

# Detailed route, in a session of its own to keep the router's memory apart from the timer's
# Every net that kept its wires is routed already, and the router leaves it in place through its first passes,
# which route the open nets. The later passes route again whatever net lies in a violation left, clock nets too
# (in the history partition's trial, 177 nets, 16 of them clock nets, of 15,144).
if {$step eq "route"} {
  read_libraries slow
  read_db $out/6_3_eco_place.odb
  source flow/routing/$level.tcl
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set block [ord::get_db_block]

  # A net whose wire reaches a pin away from every access point that the router finds for it now stops the route
  # when a region's edge falls between the two (DRT-1231 on the scan enable of an unchanged flop, whose M2 pin
  # strip the A0 wire joined at its far end). Make routes again after such a stop with each named pin's net opened.
  set stopped $out/6_3_eco_route_pins.txt
  if {[file exists $stopped]} {
    set handle [open $stopped]
    foreach name [split [string trim [read $handle]] \n] {
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 $split-1]]
      if {$inst eq "NULL"} {
        error "$stopped names $name, which is not in the database"
      }
      set net [[$inst findITerm [string range $name $split+1 end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "b0 route: [$net getName] opened, since $name stopped an earlier route"
      }
    }
    close $handle
  }

  # each level routes at its own thread count (flow/routing), as its A0 route did; at four threads, one round of the
  # bank's route took 56 to 72 minutes
  set_thread_count $route_threads
  # The router stops once no violation is left. With the top's 8 passes of its A0 ECO, B0's second round at the top
  # still had 9 violations after the sixth.
  detailed_route -output_drc $out/reports/6_3_eco.drc.rpt -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "b0 drc_violations $violations"
  set handle [open $out/6_3_eco_route_violations.txt w]
  puts $handle $violations
  close $handle
  if {![design_is_routed]} {
    error "the eco's detailed route left nets unrouted"
  }
  set antenna_count [check_antennas -report_file $out/reports/6_3_eco.antenna.rpt]
  puts "b0 antenna_violations $antenna_count"
  if {$antenna_count} {
    error "$antenna_count nets break the antenna rules, see $out/reports/6_3_eco.antenna.rpt"
  }
  write_db $out/6_3_eco.odb.tmp
  file rename -force $out/6_3_eco.odb.tmp $out/6_3_eco.odb
  exit
}

# final netlist, def and gds
if {$step eq "final"} {
  read_libraries slow
  read_db $out/6_3_eco.odb
  write_verilog -remove_cells $physical_only $out/6_final.v
  write_def $out/6_final.def

  # KLayout reads the .lyt's LEF files relative to the DEF's folder, so the copy names them by absolute path
  set lefs [concat [list $tech_lef] $cell_lefs [lmap master $sram_masters { string cat $platform/lef/$master.lef }]]
  set layouts [lmap lef $cell_lefs { string map {/lef/ /gds/ _1x_ _ .lef .gds} $lef }]
  if {$level ni $partitions} {
    lappend lefs {*}[lmap partition $partitions { string cat build/$partition/$partition.lef }]
    lappend layouts {*}[lmap partition $partitions { string cat build/$partition/b0/6_final.gds }]
  }
  set template [open $platform/KLayout/asap7.lyt]
  set technology [read $template]
  close $template
  regsub {<lef-files>.*</lef-files>} $technology [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""] technology
  set copy [open $out/6_final.lyt w]
  puts -nonewline $copy $technology
  close $copy

  set empty {}
  foreach master $sram_masters {
    if {[file exists $platform/gds/$master.gds]} {
      lappend layouts $platform/gds/$master.gds
    } else {
      lappend empty $master
    }
  }
  set ::env(GDS_ALLOW_EMPTY) [expr {[llength $empty] ? "^([join $empty |])\$" : ""}]
  exec -ignorestderr klayout -zz -rd design_name=$level -rd in_def=$out/6_final.def -rd in_files=[join $layouts] \
    -rd seal_file= -rd layer_map= -rd tech_file=$out/6_final.lyt -rd out_file=$out/6_final.tmp.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  file rename -force $out/6_final.tmp.gds $out/6_final.gds
  write_db $out/6_final.odb.tmp
  file rename -force $out/6_final.odb.tmp $out/6_final.odb
  exit
}

# timing views, one corner a session
# With several corners loaded, every view takes the slow clock to output. write_timing_model adds the clock port's
# driving cell to every arc, so the views are written from a copy of the B0 constraints without drivers.
if {$step eq "views"} {
  set corner $::env(CORNER)
  set views $out/signoff
  file mkdir $views
  read_libraries $corner
  read_db $out/6_final.odb
  set constraints [open constraints/$level.b0.func.sdc]
  set text [read $constraints]
  close $constraints
  set copy [open $views/views.$corner.sdc w]
  puts $copy [join [lsearch -all -inline -not -glob [split $text \n] set_driving_cell*] \n]
  close $copy
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/6_final_$corner.spef
  read_spef -corner $corner $views/6_final_$corner.spef
  set ::clock_tree_built 1
  read_sdc $views/views.$corner.sdc
  puts "view $corner: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
  write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib.tmp

  # port registers' latency, against which the top balances this partition's clock pin
  if {$level in $partitions} {
    lassign [::clock_arrival::measure core_clk] name latencies means
    set registers [port_registers]
    set total 0.0
    set count 0
    dict for {pin times} $latencies {
      if {[dict exists $registers [get_full_name [$pin instance]]]} {
        set total [expr {$total + [dict get $times $corner]}]
        incr count
      }
    }
    set latency [open $views/${level}_clock_$corner.txt w]
    puts $latency "port_register_latency_ps [format %.1f [expr {$total / $count * 1e12}]]"
    puts $latency "register_latency_ps [format %.1f [expr {[dict get $means $corner] * 1e12}]]"
    puts $latency "port_registers $count"
    close $latency
  }
  file rename -force $views/${level}_$corner.lib.tmp $views/${level}_$corner.lib
  exit
}

