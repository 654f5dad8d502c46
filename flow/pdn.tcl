source flow/open.tcl
open_stage 2_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# grid
source flow/pdn/$pdn_style.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_stage 3_pdn
