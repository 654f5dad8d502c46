source flow/settings.tcl
set level $::env(LEVEL)
source scripts/revision.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : [rev_database $level]}]
set floorplan [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/$level/2_floorplan.odb"}]
set slvt_limit 0.32
set hold_limit 0.08
set starting_utilization {btb_bank 0.52 btb_hist 0.46}
set utilization_tolerance 0.01
set channel_limit 12.0
set failures {}

proc open_database {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if {$block eq "NULL" || $block eq ""} {
    error "$path holds no block"
  }
  return $block
}

proc area {block master} {
  set unit [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

proc verdict {name value limit failed} {
  global failures
  puts [format "%s %.4f limit %s %s" $name $value $limit [expr {$failed ? "FAIL" : "ok"}]]
  if {$failed} {
    lappend failures $name
  }
}

# standard cells of the final database, taps, fillers and decaps left out
set block [open_database $database]
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
  incr cells
  set cell_area [expr {$cell_area + [area $block $master]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  # repair_timing -hold names every buffer that it inserts hold<N>, the top's ECO its delay cells for the flat hold
  # eco_flat_hold_<N>, and B0's ECO its own b0_hold_<N>, to which insert_buffer may append a number
  if {[regexp {^(hold[0-9]+|eco_flat_hold_[0-9]+|b0_hold_[0-9_]+)$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + [area $block $master]}]
  }
}
if {!$cells} {
  error "$database holds no standard cell"
}
puts "database $database"
puts "standard_cells $cells"
puts "slvt_cells $slvt"
puts [format "cell_area_um2 %.1f" $cell_area]
puts "hold_buffers $hold_cells"
puts [format "hold_buffer_area_um2 %.1f" $hold_area]
verdict slvt_share [expr {double($slvt) / $cells}] "<= $slvt_limit" [expr {double($slvt) / $cells > $slvt_limit}]
verdict hold_buffer_share [expr {$hold_area / $cell_area}] "< $hold_limit" [expr {$hold_area / $cell_area >= $hold_limit}]

# starting utilization and channels, from the floorplan
set block [open_database $floorplan]
set unit [$block getDbUnitsPerMicron]
puts "floorplan $floorplan"
if {[dict exists $starting_utilization $level]} {
  set property [odb::dbDoubleProperty_find $block start_cell_area]
  if {$property eq "NULL" || $property eq ""} {
    error "$floorplan has no start_cell_area property"
  }
  set start_area [$property getValue]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [area $block [$inst getMaster]]}]
    }
  }
  set target [dict get $starting_utilization $level]
  set utilization [expr {$start_area / ($core_area - $macro_area)}]
  puts [format "start_cell_area_um2 %.1f" $start_area]
  puts [format "core_area_um2 %.1f" $core_area]
  puts [format "macro_area_um2 %.1f" $macro_area]
  verdict starting_utilization $utilization "$target +- $utilization_tolerance" [expr {abs($utilization - $target) > $utilization_tolerance + 1e-9}]
}

set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    set box [$inst getBBox]
    lappend outlines [list [expr {double([$box xMin]) / $unit}] [expr {double([$box xMax]) / $unit}] [$inst getName]]
  }
}
if {$level ni $partitions && [llength $outlines] < 2} {
  error "$floorplan holds [llength $outlines] partitions, so no channel can be measured"
}
set outlines [lsort -real -index 0 $outlines]
foreach left [lrange $outlines 0 end-1] right [lrange $outlines 1 end] {
  set width [expr {[lindex $right 0] - [lindex $left 1]}]
  verdict "channel [lindex $left 2] [lindex $right 2]" $width "0 to $channel_limit um" [expr {$width <= 0 || $width > $channel_limit + 1e-6}]
}

if {[llength $failures]} {
  puts "design_shares $level: FAIL ([join $failures {, }])"
  exit 1
}
puts "design_shares $level: PASS"
