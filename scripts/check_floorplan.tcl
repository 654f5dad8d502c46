source flow/settings.tcl
set level $::env(LEVEL)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/levels/$level.tcl"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/4_place.odb"}]
source $settings
foreach file [list $database signoff/$level.limits.toml] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
read_db $database
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::unit}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.002}]
}

proc overlaps {a b} {
  lassign $a left bottom right top
  lassign $b other_left other_bottom other_right other_top
  return [expr {$right > $other_left && $left < $other_right && $top > $other_bottom && $bottom < $other_top}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

# macros
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed_macros $inst
  }
}
if {[llength $placed_macros] != [dict size $macros]} {
  fail "[llength $placed_macros] macros placed, [dict size $macros] in the settings"
}
set found {}
dict for {name spec} $macros {
  set matches [lmap inst $placed_macros {
    expr {[$inst getName] eq $name || [string match $name.* [$inst getName]] || [string match $name/* [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $matches] != 1} {
    fail "macro $name: [llength $matches] instances match"
    continue
  }
  set inst [lindex $matches 0]
  dict set found $name $inst
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne [dict get $spec master]} {
    fail "$name is [[$inst getMaster] getName], not [dict get $spec master]"
  }
  if {[$inst getOrient] ne [dict get $spec orient]} {
    fail "$name is oriented [$inst getOrient], not [dict get $spec orient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[dict exists $spec edge]} {
    switch [dict get $spec edge] {
      west { if {[$box xMin] != [$core xMin]} { fail "$name is not on the west edge of the core" } }
      east { if {[$core xMax] - [$box xMax] >= [[lindex [$block getRows] 0] getSpacing]} { fail "$name is not on the east edge of the core" } }
      north { if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} { fail "$name is not in the north half" } }
    }
  }
}
puts "macros: [dict size $found] checked"

# mirrored pairs stand back to back
set pairs {}
dict for {name spec} $macros {
  if {[dict exists $spec pair] && [dict exists $found $name]} {
    dict lappend pairs [dict get $spec pair] [dict get $found $name]
  }
}
dict for {pair members} $pairs {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] west east
  if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY" || [[$west getBBox] xMax] != [[$east getBBox] xMin]} {
    fail "pair $pair is not back to back with its pins facing out"
  }
}

# outline
if {[info exists depth] && ![near [um [$die dy]] $depth]} {
  fail "die is [um [$die dy]] um deep, not $depth"
}
set macro_area 0.0
foreach inst $placed_macros {
  set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
if {[info exists utilization]} {
  set property [odb::dbDoubleProperty_find $block start_cell_area]
  if {$property eq "NULL"} {
    fail "the database has no starting cell area"
  } else {
    set start [expr {[$property getValue] / $free_area}]
    puts [format "starting utilization: %.3f (setting %.2f)" $start $utilization]
    if {$frozen_width eq "" && ($start > $utilization || $start < $utilization - 0.02)} {
      fail [format "starting utilization %.3f does not follow the setting %.2f" $start $utilization]
    }
  }
}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placed_utilization [expr {$cell_area / $free_area}]
puts [format "utilization: %.3f (at most %.2f)" $placed_utilization $max_utilization]
if {$placed_utilization > $max_utilization} {
  fail [format "utilization %.3f is over %.2f" $placed_utilization $max_utilization]
}
if {$unplaced} {
  fail "$unplaced cells are not placed"
}

# channels between partitions, which the specification limits to 12 um
if {[info exists channel]} {
  set row [lmap name [dict keys $macros] { expr {[dict exists $found $name] ? [dict get $found $name] : [continue]} }]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap <= 0 || $gap > 12.0 || ![near $gap $channel]} {
      fail "channel between [$west getName] and [$east getName] is $gap um"
    }
    if {[[$west getBBox] yMax] != [[$east getBBox] yMax]} {
      fail "[$west getName] and [$east getName] do not share a north edge"
    }
  }
}

# keep-outs around macros and in channels: no row inside one, and once placement is legal, no cell
lassign [lmap value $macro_halo { expr {round($value * $unit)} }] halo_x halo_y
set keepouts [lmap macro $placed_macros {
  set box [$macro getBBox]
  list [$macro getName] [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}]
set crossed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name keepout} [concat {*}$keepouts] {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
      incr crossed
    }
  }
}
if {$crossed} {
  fail "$crossed rows run into macro keep-outs"
}
set first_row [lindex [$block getRows] 0]
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ([lindex [$inst getLocation] 0] - [[$first_row getBBox] xMin]) % [$first_row getSpacing]} {
    set legal 0
    break
  }
}
set intruders 0
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach {name keepout} [concat {*}$keepouts] {
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
        incr intruders
        if {$intruders <= 5} {
          puts "  [$inst getName] is inside the keep-out of $name"
        }
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro keep-outs"
}
puts "keep-outs: rows checked, [expr {$legal ? {cells checked} : {cells not checked before detailed placement}}]"

# pins
set misplaced 0
dict for {face patterns} $pin_faces {
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr matched
      dict set faces [$bterm getName] $face
    }
    if {!$matched} {
      fail "pin pattern $pattern matches no port"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $faces $name]} {
    fail "port $name has no face in the settings"
    continue
  }
  set face [dict get $faces $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_face [expr {$face eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      set inside 1
      if {[info exists pin_span]} {
        set inside [expr {abs(([$box xMin] + [$box xMax]) / 2 - $die_middle) <= $pin_span * $unit / 2}]
      }
      if {!$on_face || !$inside || $layer ni $pin_layers} {
        incr misplaced
        if {$misplaced <= 5} {
          puts "  $name on $layer at ([um [$box xMin]], [um [$box yMin]]) is off its $face face"
        }
      }
    }
  }
  if {$name eq "clk"} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $die_middle) > $unit} {
      fail "clk is not at the middle of the north edge"
    }
  }
}
if {$misplaced} {
  fail "$misplaced pin shapes off their faces"
}

# routing and supply layers against the limits
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer] || ![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  error "signoff/$level.limits.toml has no routing layers"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {$max_layer ne $top_layer} {
  fail "the flow routes to $max_layer, the limit is $top_layer"
}
foreach layer $pin_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    fail "pin layer $layer is above $top_layer"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $layers] ne [list $supply_pin_layer]} {
    fail "supply net [$net getName] has pins on [expr {[dict size $layers] ? [dict keys $layers] : {no layer}}], not $supply_pin_layer"
  }
}
if {$supply_pin_layer ne $top_supply_layer} {
  fail "supply pins on $supply_pin_layer, the limit is $top_supply_layer"
}
puts "layers: signals to $max_layer, supply pins on $supply_pin_layer"

# scan flops, each with its enable from scan_en
set plain 0
set visits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]]} {
    incr plain
  } elseif {[$master findMTerm SI] ne "NULL"} {
    dict set visits $inst 0
  }
}
if {$plain} {
  fail "$plain flops have no scan twin"
}
set repeater {^(BUF|HB|INV|CKINV)}
proc source_of {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set enable_nets {}
dict for {flop count} $visits {
  set enable [[$flop findITerm SE] getNet]
  if {![dict exists $enable_nets $enable]} {
    dict set enable_nets $enable [expr {$enable eq "NULL" ? "" : [source_of $enable]}]
  }
  if {[dict get $enable_nets $enable] ne "scan_en"} {
    fail "[$flop getName] SE is not driven from scan_en"
    break
  }
}

# scan inputs that a net reaches through buffers and inverters, with the inversions on the way
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] {} $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend found [list block $inst $bit $inversions]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst {} $inversions]
      } elseif {[regexp $::repeater $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
      }
    }
  }
  return $found
}

# every chain from scan_in to the scan_out of the same index, through flops and partition chains
if {![regexp {\nset scan_chain_limit (\d+)} [read [open flow/scan_stitch.tcl]] -> chain_limit]} {
  error "flow/scan_stitch.tcl sets no scan_chain_limit"
}
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[regexp {^scan_in\[\d+\]$} [$bterm getName]] ? [$bterm getName] : [continue]} }]]
set outputs [lmap bterm [$block getBTerms] { expr {[regexp {^scan_out\[\d+\]$} [$bterm getName]] ? [$bterm getName] : [continue]} }]
if {![llength $inputs] || [llength $inputs] != [llength $outputs]} {
  fail "[llength $inputs] scan inputs and [llength $outputs] scan outputs"
}
set block_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]]} {
      dict set block_pins "[$inst getName]/[[$iterm getMTerm] getName]" 0
    }
  }
}
set complete 0
set own 0
foreach input $inputs {
  regexp {\[(\d+)\]} $input -> index
  set net [[$block findBTerm $input] getNet]
  set length 0
  set inversions 0
  set passes {}
  set end nothing
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan inputs on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind target bit extra
    incr inversions $extra
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind eq "block"} {
      set pin "[$target getName]/scan_in\[$bit\]"
      if {[dict get $block_pins $pin]} {
        set end "$pin, which another chain takes"
        break
      }
      dict set block_pins $pin 1
      lappend passes $pin
      set net [[$target findITerm "scan_out\[$bit\]"] getNet]
      continue
    }
    if {[dict get $visits $target]} {
      set end "[$target getName], which is already on a chain"
      break
    }
    dict set visits $target 1
    incr length
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends on $end after $length flops"
    continue
  }
  if {$length > $chain_limit} {
    fail "chain $index has $length flops, over $chain_limit"
  }
  puts "scan chain $index: $length flops, $inversions inversions[expr {[llength $passes] ? ", through [join $passes {, }]" : ""}]"
  incr complete
  incr own [expr {$length > 0}]
}
set missed [lmap {flop count} $visits { expr {$count ? [continue] : [$flop getName]} }]
if {[llength $missed]} {
  fail "[llength $missed] scan flops on no chain, such as [lindex $missed 0]"
}
set skipped [lmap {pin count} $block_pins { expr {$count ? [continue] : $pin} }]
if {[llength $skipped]} {
  fail "[llength $skipped] partition scan inputs on no chain, such as [lindex $skipped 0]"
}
puts "scan: $complete of [llength $inputs] chains complete, $own with flops of this level, [dict size $visits] scan flops"

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"
