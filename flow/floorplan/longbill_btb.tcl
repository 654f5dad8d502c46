# partitions by master, in row order
set row {}
foreach name [dict keys $macros] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $macros $name master]} {
    error "partition $name not found as [dict get $macros $name master]"
  }
  lappend row $inst
}

# outline: the row of partitions between the spines
set width [expr {2 * $end_margin + ([llength $row] - 1) * $channel}]
set row_depth 0
foreach inst $row {
  set master [$inst getMaster]
  set width [expr {$width + [microns [$master getWidth]]}]
  set row_depth [expr {max($row_depth, [microns [$master getHeight]])}]
}
set depth [expr {$south_spine + $row_depth + $north_spine}]
initialize_outline $width $depth

# partitions west to east, north faces on one line
set x $end_margin
set row_top [expr {$south_spine + $row_depth}]
foreach inst $row {
  set master [$inst getMaster]
  set y [expr {$row_top - [microns [$master getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $macros [$inst getName] orient]
  set x [expr {$x + [microns [$master getWidth]] + $channel}]
}

# No fence holds the south spine's logic. The placer keeps every cell outside a group out of its fence, and synthesis
# names only the registers, so in the fourth pass the 1,955 fenced registers filled 17% of their fence while the
# gates between them were pushed into the rows below it, which they filled to 95%, and around its top edge. 9,311 of
# the top's 12,199 routing violations stood there.
set block [ord::get_db_block]
set hist [[$block findInst u_hist] getBBox]

# pins over the middle of both long edges, checkpoint writes and history right above the history partition
set middle [expr {$width / 2}]
set span [expr {$middle - $pin_span / 2}]-[expr {$middle + $pin_span / 2}]
set above_hist [expr {[microns [$hist xMin]] + 1}]-[expr {[microns [$hist xMax]] - 1}]
place_face_pins [dict create north $span south $span] [dict create ckpt_wr_* $above_hist hist_* $above_hist]
