source flow/open.tcl
read_libraries
read_physical
read_verilog $out/1_synth.v
link_design $level

# outline, macros and pins
set synth_cell_area [standard_cell_area]
source flow/floorplan/$level.tcl
odb::dbDoubleProperty_create [ord::get_db_block] synth_cell_area $synth_cell_area

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# A level's placement blockage keeps the taps that fall under it: detailed placement counts a fixed cell under a
# blockage as off its row (DPL-0004), so each such blockage is cut across its height at each tap in it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set cuts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      lappend cuts [list [$cell xMin] [$cell xMax]]
    }
  }
  if {$cuts eq {}} {
    continue
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  odb::dbBlockage_destroy $blockage
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    if {$low > $left} {
      odb::dbBlockage_create $block $left $bottom $low $top
    }
    set left [expr {max($left, $high)}]
  }
  if {$right > $left} {
    odb::dbBlockage_create $block $left $bottom $right $top
  }
  puts "blockage [ord::dbu_to_microns $bottom] to [ord::dbu_to_microns $top] cut at [llength $cuts] taps"
}

# scan flops
source flow/scan_swap.tcl

# starting utilization counts the netlist that placement starts from, scan flops included
odb::dbDoubleProperty_create [ord::get_db_block] start_cell_area [standard_cell_area]

report_design_area
write_stage 2_floorplan
