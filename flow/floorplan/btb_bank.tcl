# outline
set width [partition_width $synth_cell_area]
initialize_outline $width $depth

# ways at the west and east edges, pins facing the compare in the middle
set inner_left 0
set inner_right $width
dict for {name spec} $macros {
  set inst [find_macro $name]
  set master [$inst getMaster]
  set macro_width [microns [$master getWidth]]
  set y [snap [expr {($depth - [microns [$master getHeight]]) / 2}] $outline_grid]
  if {[dict get $spec edge] eq "west"} {
    set x $core_margin
    set inner_left [expr {$x + $macro_width + [lindex $macro_halo 0]}]
  } else {
    set x [expr {$width - $core_margin - $macro_width}]
    set inner_right [expr {$x - [lindex $macro_halo 0]}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $spec orient]
}

# pins between the ways
set span $inner_left-$inner_right
place_face_pins [dict create north $span south $span]
