set database $::env(DB)
set output $::env(PLACEMENT)
if {![file readable $database]} {
  error "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::unit}]]
}

set die [$block getDieArea]
set lines [list "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"]

# partitions
set placements {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [$inst getLocation] x y
  lappend placements "[$inst getName] [$master getName] [um $x] [um $y] [$inst getOrient]"
}
if {![llength $placements]} {
  puts "FAIL $database has no partition instances"
  exit 1
}

set file [open $output.tmp w]
puts $file [join [concat $lines [lsort $placements]] \n]
close $file
file rename -force $output.tmp $output
puts "partition_placement [$block getName]: [llength $placements] partitions in $output"
