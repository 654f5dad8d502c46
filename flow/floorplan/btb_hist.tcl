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
  set macro_bottom $y
  set macro_top [expr {$y + [microns [$master getHeight]]}]
}

# The core's M5 straps stop at the srams' halos, so beside a pair each row's rails are fed only from the last strap
# before the halo, and the rail on the halo's lower edge only from the core below it. In rel-13 the clock buffer of
# u_ckpt0 (a BUFx12) sat at a row's end 3.6 um past the last strap and dropped 0.717% on VDD against the 0.7%
# allowed, so the rows beside a pair end at the last strap, and the row under a pair is cut at the halo's ends. Cut
# rows rather than blockages keep the taps and end caps on rows.
proc cut_rows_across {left right bottom top} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \
      row_left row_bottom row_right row_top
    if {$row_top <= $bottom + 0.001 || $row_bottom >= $top - 0.001 || $row_right <= $left || $row_left >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [microns [$site getWidth]]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    set cut_left [expr {$row_left + floor(($left - $row_left) / $site_width + 1e-6) * $site_width}]
    set cut_right [expr {$row_left + ceil(($right - $row_left) / $site_width - 1e-6) * $site_width}]
    foreach {from to side} [list $row_left $cut_left west $cut_right $row_right east] {
      set sites [expr {round(($to - $from) / $site_width)}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$side $site [dbu $from] [dbu $row_bottom] $orient HORIZONTAL $sites $spacing
      }
    }
  }
  puts [format "rows cut from %.3f to %.3f between %.3f and %.3f" $left $right $bottom $top]
}

lassign $macro_halo halo_x halo_y
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set strap_pitch 4.32
set first_strap [expr {$core_margin + 1.08}]
set strap_pair 0.192
set beside_bottom [expr {$macro_bottom - $halo_y}]
set beside_top [expr {$macro_top + $halo_y}]
dict for {pair edges} $pair_spans {
  set left [expr {[tcl::mathfunc::min {*}$edges] - $halo_x}]
  set right [expr {[tcl::mathfunc::max {*}$edges] + $halo_x}]
  set west_strap [expr {$first_strap + $strap_pair + floor(($left - $first_strap - $strap_pair) / $strap_pitch) * $strap_pitch}]
  set east_strap [expr {$first_strap + ceil(($right - $first_strap) / $strap_pitch) * $strap_pitch}]
  cut_rows_across $west_strap $east_strap $beside_bottom $beside_top
  cut_rows_across $left $right [expr {$beside_bottom - $row_height}] $beside_bottom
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
