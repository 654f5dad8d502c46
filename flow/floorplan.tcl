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

# scan flops
source flow/scan_swap.tcl

# starting utilization counts the netlist that placement starts from, scan flops included
odb::dbDoubleProperty_create [ord::get_db_block] start_cell_area [standard_cell_area]

report_design_area
write_stage 2_floorplan
