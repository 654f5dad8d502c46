# outline
set width [partition_width $synth_cell_area]
initialize_outline $width $depth

# checkpoint srams back to back in two pairs across the north half, pins facing outward
dict for {name spec} $macros {
  set inst [find_macro $name]
  set master [$inst getMaster]
  set macro_width [microns [$master getWidth]]
  set centre [snap [expr {$width * (2 * [dict get $spec pair] + 1) / 4}] $site_width]
  set x [expr {[dict get $spec orient] eq "MY" ? $centre : $centre - $macro_width}]
  set y [snap [expr {$depth - $macro_inset - [microns [$master getHeight]]}] $outline_grid down]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $spec orient] -exact
}

# pins over the whole of both faces
set span [expr {$core_margin + 1}]-[expr {$width - $core_margin - 1}]
place_face_pins [dict create north $span south $span]
