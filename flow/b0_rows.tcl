# Revision B0 of a partition, after the route and its repair rounds: no cell that B0 added stands in a row along an
# SRAM's halo.
#
# The core's M5 straps stop at the SRAMs' halos, so the rails of the row along a halo's edge have no M5 via above the
# SRAM and are fed along the rail from the straps beside it. In the history partition's B0 (rel-14), the slew
# buffer b0_slew_153917 (a BUFx6f drawing 1.0 uW) landed in the row under pair 1's halo, beside the point where A0
# drops 0.682% on VDD, and B0 read 0.701% against 0.7%; the same database with that buffer six rows lower read
# 0.683% (a sign-off run of the IR check alone). Each such cell moves to the nearest free place at least two rows
# from the halo's edge, its nets lose their wires, and the level is routed again, as B0's route step routes it.
#
# Usage: LEVEL=btb_hist openroad flow/b0_rows.tcl; it reads and writes build/LEVEL/b0/6_3_eco.odb.
source flow/open.tcl
set out build/$level/b0
set physical_only {DECAP* FILLER* TAPCELL*}
read_libraries slow
read_db $out/6_3_eco.odb
source flow/routing/$level.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc is_physical_only {master} {
  foreach pattern $::physical_only {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# cells of A0, by name
set a0_database [odb::dbDatabase_create]
odb::read_db $a0_database build/$level/6_final.odb
set a0_cells {}
foreach inst [[[$a0_database getChip] getBlock] getInsts] {
  dict set a0_cells [$inst getName] 1
}
odb::dbDatabase_destroy $a0_database

# the rows along each halo's lower and upper edge, over the halo's width, in database units
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_x [expr {round([lindex $macro_halo 0] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([lindex $macro_halo 1] * [$block getDbUnitsPerMicron])}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  lappend strips [list $left $right [expr {$bottom - $row_height}] $bottom] [list $left $right $top [expr {$top + $row_height}]]
}
proc in_strip {box} {
  foreach strip $::strips {
    lassign $strip left right bottom top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      return 1
    }
  }
  return 0
}
# a row is usable when it lies at least two rows from every strip over the same width
proc row_usable {row_bottom left right} {
  foreach strip $::strips {
    lassign $strip strip_left strip_right bottom top
    if {$right > $strip_left && $left < $strip_right && $row_bottom < $top + 2 * $::row_height &&
      $row_bottom + $::row_height > $bottom - 2 * $::row_height} {
      return 0
    }
  }
  return 1
}

set movers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $a0_cells [$inst getName]] || [is_physical_only $master] || [[$inst getMaster] isBlock]} continue
  if {[in_strip [$inst getBBox]]} {
    lappend movers $inst
  }
}
puts "b0 rows: [llength $movers] cells that B0 added stand in a row along an SRAM's halo"

if {[llength $movers]} {
  remove_fillers
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  # the free spans of a row, as {left right} pairs, every placed cell and macro counted
  proc free_spans {row} {
    set box [$row getBBox]
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
      set cell [$inst getBBox]
      if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
      if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
    set spans {}
    set edge [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span left right
      if {$left > $edge} {
        lappend spans [list $edge $left]
      }
      set edge [expr {max($edge, $right)}]
    }
    if {$edge < [$box xMax]} {
      lappend spans [list $edge [$box xMax]]
    }
    return $spans
  }
  set moved_nets {}
  foreach inst $movers {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [$box xMin]
    set y [$box yMin]
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      # rows within 20 of the cell's own
      if {abs([$row_box yMin] - $y) > 20 * $row_height} continue
      if {![row_usable [$row_box yMin] [expr {$x - $width}] [expr {$x + 2 * $width}]]} continue
      set origin [lindex [$row getOrigin] 0]
      foreach span [free_spans $row] {
        lassign $span left right
        # site-aligned positions inside the span, the nearest to the cell's own x
        set first [expr {$origin + int(ceil(double($left - $origin) / $site_width)) * $site_width}]
        set last [expr {$origin + int(floor(double($right - $width - $origin) / $site_width)) * $site_width}]
        if {$last < $first} continue
        set at [expr {max($first, min($last, $origin + round(double($x - $origin) / $site_width) * $site_width))}]
        set distance [expr {abs($at - $x) + abs([$row_box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $at [$row_box yMin] [$row getOrient]]
        }
      }
    }
    if {$best eq ""} {
      error "no free place for [$inst getName] off the rows along the SRAMs' halos"
    }
    lassign $best distance at row_y orient
    $inst setOrient $orient
    $inst setLocation $at $row_y
    puts [format "b0 rows: %s (%s) from (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$at / 1000.0}] [expr {$row_y / 1000.0}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set moved_nets [$net getName] 1
      }
    }
  }

  # the moved cells' nets lose their wires and take new guides from a global route in full, across which the other
  # nets' wires are detached, as in B0's eco step
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    if {[dict exists $moved_nets [$net getName]]} {
      odb::dbWire_destroy $wire
    } else {
      dict set kept [$net getName] $wire
    }
  }
  puts "b0 rows: [dict size $moved_nets] nets to route"
  dict for {name wire} $kept {
    $wire detach
  }
  global_route -allow_congestion
  dict for {name wire} $kept {
    $wire attach [$block findNet $name]
  }
  set filler_cells {}
  foreach vt {L SL} {
    lappend filler_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
      DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set_thread_count $route_threads
  detailed_route -output_drc $out/reports/6_3_rows.drc.rpt -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "b0 rows drc_violations $violations"
  if {$violations || ![design_is_routed]} {
    error "the route after the moves left $violations violations or open nets"
  }
  set antenna_count [check_antennas -report_file $out/reports/6_3_rows.antenna.rpt]
  if {$antenna_count} {
    error "$antenna_count nets break the antenna rules, see $out/reports/6_3_rows.antenna.rpt"
  }
  write_db $out/6_3_eco.odb.tmp
  file rename -force $out/6_3_eco.odb.tmp $out/6_3_eco.odb
}
