# useful skew: a buffer ahead of each listed clock gate delays its registers' capture
# useful_skew holds the gates' instance pattern and the buffer cell
lassign $useful_skew gate_pattern skew_cell
set delayed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $gate_pattern [$inst getName]]} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $skew_cell -load_pins [list $name/CLK] -location [list [microns $x] [microns $y]] \
    -buffer_name clkskew_$delayed -net_name clknet_skew_$delayed
  incr delayed
}
if {!$delayed} {
  error "useful skew: no clock gate matches $gate_pattern"
}
puts "useful skew: $delayed clock gates behind $skew_cell"
