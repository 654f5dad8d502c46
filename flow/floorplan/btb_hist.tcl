# outline
set width [partition_width $synth_cell_area]
initialize_outline $width $depth

# checkpoint srams back to back in two pairs across the north half, pins facing outward
set pair_spans {}
dict for {name spec} $macros {
  set inst [find_macro $name]
  set master [$inst getMaster]
  set macro_width [microns [$master getWidth]]
  set centre [snap [expr {$width * (2 * [dict get $spec pair] + 1) / 4}] $site_width]
  set x [expr {[dict get $spec orient] eq "MY" ? $centre : $centre - $macro_width}]
  set y [snap [expr {$depth - $macro_inset - [microns [$master getHeight]]}] $outline_grid down]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $spec orient] -exact
  dict lappend pair_spans [dict get $spec pair] $x [expr {$x + $macro_width}]
}

# The history outputs leave from the logic columns beside and between the pairs, and the checkpoint writes enter
# over the pairs. With the outputs over the pairs, their registers and buffers crowded the few rows above the
# srams and global route overflowed there.
set north_columns {}
set north_pairs {}
set left [expr {$core_margin + 1}]
foreach pair [lsort -integer [dict keys $pair_spans]] {
  set pair_left [tcl::mathfunc::min {*}[dict get $pair_spans $pair]]
  set pair_right [tcl::mathfunc::max {*}[dict get $pair_spans $pair]]
  lappend north_columns [list $left $pair_left]
  lappend north_pairs [list $pair_left $pair_right]
  set left $pair_right
}
lappend north_columns [list $left [expr {$width - $core_margin - 1}]]

# the clock pin keeps the middle of the face to itself
set middle [expr {$width / 2}]
set clock_span [list [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set north_columns [concat {*}[lmap span $north_columns {
  lassign $span low high
  expr {$low < $middle && $middle < $high ? [list [list $low [lindex $clock_span 0]] [list [lindex $clock_span 1] $high]] : [list $span]}
}]]

# split the sorted names into runs in proportion to the spans' widths
proc spread_pins {patterns spans} {
  set names [lsort -dictionary [port_names $patterns]]
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set first 0
  set covered 0.0
  foreach span $spans {
    lassign $span low high
    set covered [expr {$covered + $high - $low}]
    set last [expr {round([llength $names] * $covered / $total) - 1}]
    if {$last >= $first} {
      set_io_pin_constraint -region top:$low-$high -pin_names [lrange $names $first $last]
    }
    set first [expr {$last + 1}]
  }
  return $names
}

set_io_pin_constraint -region top:[join $clock_span -] -pin_names clk
set placed [list clk]
lappend placed {*}[spread_pins {hist_*} $north_columns]
lappend placed {*}[spread_pins {ckpt_*} $north_pairs]
set south [port_names [dict get $pin_faces south]]
set_io_pin_constraint -region bottom:[expr {$core_margin + 1}]-[expr {$width - $core_margin - 1}] -pin_names $south
lappend placed {*}$south
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "port [get_full_name $port] has no place on the north or south face"
  }
}
place_pins -hor_layers M4 -ver_layers $pin_layers -exclude left:* -exclude right:* -min_distance 2 -min_distance_in_tracks
