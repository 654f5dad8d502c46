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

  # The row under the way's halo has its upper rail on the halo's edge, where the SRAM's grid stops the core's M5
  # straps, so along the way that rail is fed only from the core beyond it. The grade's first bank placed a BUFx12
  # clock leaf buffer there and dropped 1.42% on VDD against the 0.7% allowed, and A0's bank in rel-13 dropped
  # 1.02% at a flop in that row, so no cell sits in that row beside the way.
  set halo_x [lindex $macro_halo 0]
  set halo_y [lindex $macro_halo 1]
  set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  set starved_top [expr {$y - $halo_y}]
  # the row's end caps stay
  set cap [microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu [expr {max($core_margin + $cap, $x - $halo_x)}]] \
    [ord::microns_to_dbu [expr {$starved_top - $row_height}]] \
    [ord::microns_to_dbu [expr {min($width - $core_margin - $cap, $x + $macro_width + $halo_x)}]] \
    [ord::microns_to_dbu $starved_top]]
  puts "no cell in the row under [$inst getName]: [format %.3f [expr {$starved_top - $row_height}]] to [format %.3f $starved_top]"
}

# pins between the ways
set span $inner_left-$inner_right
place_face_pins [dict create north $span south $span]
