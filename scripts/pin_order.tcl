set database $::env(DB)
set output $::env(PIN_ORDER)
if {![file readable $database]} {
  error "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::unit}]
}

# edge shapes
# North and south pins count from the west corner, east and west pins from the south corner.
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set edges {}
      if {[$box yMax] == [$die yMax]} { lappend edges N }
      if {[$box xMax] == [$die xMax]} { lappend edges E }
      if {[$box yMin] == [$die yMin]} { lappend edges S }
      if {[$box xMin] == [$die xMin]} { lappend edges W }
      if {[llength $edges] == 0} {
        fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off every edge"
        continue
      }
      if {[llength $edges] > 1} {
        fail "$name at ([um [$box xMin]], [um [$box yMin]]) touches edges [join $edges {, }]"
        continue
      }
      set edge [lindex $edges 0]
      if {$edge in {N S}} {
        set low [expr {[$box xMin] - [$die xMin]}]
        set high [expr {[$box xMax] - [$die xMin]}]
        set depth [expr {[$box yMax] - [$box yMin]}]
      } else {
        set low [expr {[$box yMin] - [$die yMin]}]
        set high [expr {[$box yMax] - [$die yMin]}]
        set depth [expr {[$box xMax] - [$box xMin]}]
      }
      set bus $name
      set bit ""
      regexp {^(.+)\[(\d+)\]$} $name -> bus bit
      lappend rows [dict create pin $name bus $bus bit $bit direction [string tolower [$bterm getIoType]] edge $edge \
        layer [[$box getTechLayer] getName] low $low high $high depth $depth]
    }
  }
  if {$shapes == 0} {
    fail "$name has no pin shape"
  }
}
if {![llength $rows]} {
  fail "$database has no signal pins"
}

# order along each edge
set ordered {}
foreach edge {N E S W} {
  set keyed {}
  foreach row $rows {
    if {[dict get $row edge] eq $edge} {
      lappend keyed [list [dict get $row low] [dict get $row layer] $row]
    }
  }
  set reach {}
  set order 0
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    set row [lindex $entry 2]
    incr order
    dict set row order $order
    lappend ordered $row
    set layer [dict get $row layer]
    if {[dict exists $reach $layer] && [dict get $reach $layer high] > [dict get $row low]} {
      fail "[dict get $row pin] overlaps [dict get $reach $layer pin] on $layer at the $edge edge"
    }
    if {![dict exists $reach $layer] || [dict get $row high] > [dict get $reach $layer high]} {
      dict set reach $layer $row
    }
  }
}

# counts by edge and layer
set counts {}
foreach row $ordered {
  dict incr counts "[dict get $row edge] [dict get $row layer]"
}
foreach key [lsort [dict keys $counts]] {
  puts "pins $key [dict get $counts $key]"
}
puts "supply pins [lsort $supplies], area pins, not listed"

if {$failures} {
  puts "pin_order [$block getName]: FAIL"
  exit 1
}

set file [open $output.tmp w]
puts $file "pin,bus,bit,direction,edge,layer,order,offset_um,width_um,depth_um"
foreach row $ordered {
  set low [dict get $row low]
  set high [dict get $row high]
  puts $file [join [list [dict get $row pin] [dict get $row bus] [dict get $row bit] [dict get $row direction] \
    [dict get $row edge] [dict get $row layer] [dict get $row order] [format %.3f [um [expr {($low + $high) / 2.0}]]] \
    [format %.3f [um [expr {$high - $low}]]] [format %.3f [um [dict get $row depth]]]] ,]
}
close $file
file rename -force $output.tmp $output
puts "pin_order [$block getName]: PASS, [llength $ordered] pins in $output"
