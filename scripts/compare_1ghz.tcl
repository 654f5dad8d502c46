set grade $::env(GRADE)
set stage $::env(STAGE)
set out $::env(OUT)
set partitions $::env(PARTITIONS)
set top $::env(TOP)
set openroad $::env(OPENROAD)
set failures {}

proc fail {check message} {
  puts "$check: FAIL, $message"
  if {$check ni $::failures} {
    lappend ::failures $check
  }
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# elements of the first list that the second lacks
proc missing_from {list other} {
  return [lmap item $list { expr {$item in $other ? [continue] : $item} }]
}

# one openroad session, with its variables in the environment
proc session {script log variables} {
  foreach {name value} $variables {
    set ::env($name) $value
  }
  set status [catch {exec {*}$::openroad $script >& $log}]
  foreach {name value} $variables {
    unset ::env($name)
  }
  return [expr {!$status}]
}

proc reason {log} {
  set found [lsearch -all -inline -regexp [read_lines $log] {^FAIL|^\[ERROR|^Error|is missing}]
  return [join [lrange $found 0 2] "; "]
}

proc number {token} {
  if {![regexp {^-?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?$} $token]} {
    return $token
  }
  set value [string trimright [string trimright [format %.6f $token] 0] .]
  return [expr {$value eq "-0" ? 0 : $value}]
}

# A LEF is read as the statements of one macro. Pins keep their direction and shapes, and every other statement is
# kept as a line of text with its place in the file, so that differences outside the pins can be listed.
proc read_lef {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {#[^\n]*} $text "" text
  set tokens [regexp -all -inline {[^\s;]+|;} $text]

  set lef [dict create macros {} size "" pins {} directions {} shapes {} other {}]
  set context {}
  set statement {}
  set layer ""
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    set block [lindex $context end 0]

    # blocks
    if {![llength $statement] && $token eq "END"} {
      if {![llength $context]} {
        incr i
        continue
      }
      if {$block ni {PORT OBS}} {
        incr i
        if {[lindex $tokens $i] ne [lindex $context end end]} {
          error "$path: END [lindex $tokens $i] closes [lindex $context end]"
        }
      }
      set context [lrange $context 0 end-1]
      continue
    }
    if {![llength $statement] && $block ni {UNITS PROPERTYDEFINITIONS}} {
      set opened ""
      switch -- $block/$token {
        /MACRO {
          incr i
          set opened [list MACRO [lindex $tokens $i]]
          dict lappend lef macros [lindex $tokens $i]
        }
        /UNITS -
        /PROPERTYDEFINITIONS {
          set opened [list $token]
        }
        MACRO/PIN {
          incr i
          set opened [list PIN [lindex $tokens $i]]
          dict lappend lef pins [lindex $tokens $i]
          dict set lef shapes [lindex $tokens $i] {}
        }
        MACRO/OBS -
        PIN/PORT {
          set opened $token
          set layer ""
        }
      }
      if {$opened ne ""} {
        lappend context $opened
        continue
      }
    }
    if {$token ne ";"} {
      lappend statement $token
      continue
    }

    # statements
    set words [lmap word $statement { number $word }]
    set statement {}
    set keyword [lindex $words 0]
    set pin [lindex $context end-1 1]
    switch -- $block/$keyword {
      PORT/LAYER -
      OBS/LAYER {
        set layer [lrange $words 1 end]
      }
      PORT/RECT -
      PORT/POLYGON -
      PORT/PATH {
        dict set lef shapes $pin [concat [dict get $lef shapes $pin] [list "[join $layer] [join $words]"]]
      }
      PIN/DIRECTION {
        dict set lef directions [lindex $context end 1] [lrange $words 1 end]
      }
      MACRO/SIZE {
        dict set lef size $words
      }
      default {
        set place [lmap entry $context { expr {[lindex $entry 0] eq "MACRO" ? [continue] : [join $entry]} }]
        if {$block eq "PORT"} {
          dict set lef shapes $pin [concat [dict get $lef shapes $pin] [list [join $words]]]
        } elseif {$block eq "OBS"} {
          dict lappend lef other "OBS [join $layer] [join $words]"
        } else {
          dict lappend lef other [string trim "[join $place] [join $words]"]
        }
      }
    }
  }
  if {[llength $context] || [llength $statement]} {
    error "$path ends inside [lindex $context end]"
  }
  return $lef
}

file delete -force $out/a0 $out/grade
file mkdir $out/a0 $out/grade

# pin order
proc by_pin {rows} {
  set pins {}
  foreach row [lrange $rows 1 end] {
    dict lappend pins [lindex [split $row ,] 0] $row
  }
  return $pins
}

foreach level [concat $partitions $top] {
  set check "$level pin order"
  set database $grade/$level/$stage.odb
  set handoff $grade/handoff/a0/$level
  set a0_pins $out/a0/$level.pins.csv
  set grade_pins $out/grade/$level.pins.csv

  if {![session scripts/pin_order.tcl $out/a0/$level.pin_order.log [list DB build/$level/2_floorplan.odb PIN_ORDER $a0_pins]]} {
    fail $check "no pin order from build/$level/2_floorplan.odb ([reason $out/a0/$level.pin_order.log])"
    continue
  }
  if {![file readable $database]} {
    fail $check "$database is missing"
    continue
  }

  # The hand-off's file is taken only when its sources list this very database, because a hand-off from an earlier
  # final database would hold that database's pins.
  set handed_off 0
  if {$stage eq "6_final" && [file readable $handoff/$level.pins.csv] && [file readable $handoff/sources.sha256]} {
    set hash [lindex [exec sha256sum $database] 0]
    set handed_off [expr {[lsearch -glob [read_lines $handoff/sources.sha256] "$hash *"] >= 0}]
  }
  if {$handed_off} {
    file copy $handoff/$level.pins.csv $grade_pins
    puts "$level: the grade's pin order from $handoff/$level.pins.csv"
  } elseif {[session scripts/pin_order.tcl $out/grade/$level.pin_order.log [list DB $database PIN_ORDER $grade_pins]]} {
    puts "$level: the grade's pin order from $database"
  } else {
    fail $check "no pin order from $database ([reason $out/grade/$level.pin_order.log])"
    continue
  }

  set a0_rows [read_lines $a0_pins]
  set grade_rows [read_lines $grade_pins]
  if {$a0_rows eq $grade_rows} {
    puts "$check: PASS, [expr {[llength $a0_rows] - 1}] pins"
    continue
  }
  set a0_by_pin [by_pin $a0_rows]
  set grade_by_pin [by_pin $grade_rows]
  set differing {}
  if {[lindex $a0_rows 0] ne [lindex $grade_rows 0]} {
    lappend differing "  header: A0 [lindex $a0_rows 0], grade [lindex $grade_rows 0]"
  }
  foreach pin [lsort -unique [concat [dict keys $a0_by_pin] [dict keys $grade_by_pin]]] {
    set a0_row [expr {[dict exists $a0_by_pin $pin] ? [join [dict get $a0_by_pin $pin]] : "none"}]
    set grade_row [expr {[dict exists $grade_by_pin $pin] ? [join [dict get $grade_by_pin $pin]] : "none"}]
    if {$a0_row ne $grade_row} {
      lappend differing "  $pin: A0 $a0_row, grade $grade_row"
    }
  }
  if {![llength $differing]} {
    fail $check "the same pins in another line order"
    continue
  }
  fail $check "pins moved or changed: [llength $differing] of [dict size $a0_by_pin]"
  puts [join [lrange $differing 0 9] \n]
  if {[llength $differing] > 10} {
    puts "  and [expr {[llength $differing] - 10}] more"
  }
}

# placed abstracts
foreach partition $partitions {
  set check "$partition abstract"
  set a0_lef build/$partition/$partition.lef
  set grade_lef $grade/$partition/$partition.lef
  set missing [lmap path [list $a0_lef $grade_lef] { expr {[file readable $path] ? [continue] : $path} }]
  if {[llength $missing]} {
    fail $check "[join $missing { and }] [expr {[llength $missing] > 1 ? "are" : "is"}] missing"
    continue
  }
  if {[catch {
    set a0 [read_lef $a0_lef]
    set graded [read_lef $grade_lef]
  } message]} {
    fail $check $message
    continue
  }

  set problems {}
  foreach lef [list $a0 $graded] path [list $a0_lef $grade_lef] {
    if {[llength [dict get $lef macros]] != 1} {
      lappend problems "$path holds [llength [dict get $lef macros]] macros"
    }
    if {![llength [dict get $lef pins]]} {
      lappend problems "$path has no pins"
    }
  }
  if {[dict get $a0 size] ne [dict get $graded size]} {
    lappend problems "[dict get $a0 size] in A0, [dict get $graded size] in the grade"
  }
  foreach pin [missing_from [dict get $a0 pins] [dict get $graded pins]] {
    lappend problems "pin $pin is missing from the grade"
  }
  foreach pin [missing_from [dict get $graded pins] [dict get $a0 pins]] {
    lappend problems "pin $pin is not in A0"
  }
  foreach pin [dict get $a0 pins] {
    if {$pin ni [dict get $graded pins]} continue
    set a0_direction [expr {[dict exists $a0 directions $pin] ? [dict get $a0 directions $pin] : "none"}]
    set grade_direction [expr {[dict exists $graded directions $pin] ? [dict get $graded directions $pin] : "none"}]
    if {$a0_direction ne $grade_direction} {
      lappend problems "pin $pin is $a0_direction in A0, $grade_direction in the grade"
    }
    set a0_shapes [lsort [dict get $a0 shapes $pin]]
    set grade_shapes [lsort [dict get $graded shapes $pin]]
    if {$a0_shapes ne $grade_shapes} {
      lappend problems "pin $pin has [join [missing_from $a0_shapes $grade_shapes] {, }] in A0,\
        [join [missing_from $grade_shapes $a0_shapes] {, }] in the grade"
    }
  }

  if {[llength $problems]} {
    fail $check "the outline or pins differ"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  and [expr {[llength $problems] - 20}] more"
    }
  } else {
    puts "$check: PASS, [dict get $a0 size], [llength [dict get $a0 pins]] pins with the same direction and shapes"
  }

  # Covers on the threshold-implant layers differ where the grade's repair adds SLVT cells, which no router reads,
  # so differences outside the outline and pins are listed and never fail.
  set a0_other [lsort -unique [dict get $a0 other]]
  set grade_other [lsort -unique [dict get $graded other]]
  foreach line [missing_from $a0_other $grade_other] {
    puts "$partition abstract: only in A0: $line"
  }
  foreach line [missing_from $grade_other $a0_other] {
    puts "$partition abstract: only in the grade: $line"
  }
}

# top outline and partitions
set check "$top placement"
set database $grade/$top/$stage.odb
set a0_placement $out/a0/$top.placement.txt
set grade_placement $out/grade/$top.placement.txt
if {![session scripts/partition_placement.tcl $out/a0/$top.placement.log \
  [list DB build/$top/2_floorplan.odb PLACEMENT $a0_placement]]} {
  fail $check "no placement from build/$top/2_floorplan.odb ([reason $out/a0/$top.placement.log])"
} elseif {![file readable $database]} {
  fail $check "$database is missing"
} elseif {![session scripts/partition_placement.tcl $out/grade/$top.placement.log \
  [list DB $database PLACEMENT $grade_placement]]} {
  fail $check "no placement from $database ([reason $out/grade/$top.placement.log])"
} else {
  set a0_lines [read_lines $a0_placement]
  set grade_lines [read_lines $grade_placement]
  if {$a0_lines eq $grade_lines} {
    puts "$check: PASS, [lindex $a0_lines 0] um, [expr {[llength $a0_lines] - 1}] partitions at the same place and orientation"
  } else {
    fail $check "the outline or partitions differ"
    foreach line [missing_from $a0_lines $grade_lines] {
      puts "  A0: $line"
    }
    foreach line [missing_from $grade_lines $a0_lines] {
      puts "  grade: $line"
    }
  }
}

if {[llength $failures]} {
  puts "compare_1ghz: FAIL ([join $failures {, }])"
  exit 1
}
puts "compare_1ghz: PASS"
