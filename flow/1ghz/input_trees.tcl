# registers that a data input reaches without another register between
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk rst_n scan_en}} {
    lappend data_inputs $port
  }
}
# by the database's names, which escape the brackets that the timer's leave bare
set input_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[string first / [get_full_name $pin]] < 0} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set input_registers [$inst getName] 1
  }
}

# one input tree for each spine
# Only registers on a spine's own net move. Those behind a clock gate stay on the gate's branch.
set input_spines {}
set moved 0
dict for {spine sinks} $spine_sinks {
  set registers {}
  foreach iterm $sinks {
    if {[dict exists $input_registers [[$iterm getInst] getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} continue
  set ys [lmap iterm $registers { lindex [$iterm getAvgXY] 2 }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_input_$spine]
  set net [odb::dbNet_create $block clknet_input_$spine]
  $net setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $buffer setLocation $port_x $y
  $buffer setPlacementStatus PLACED
  lappend input_spines $spine
  incr moved [llength $registers]
  puts "spine $spine: [llength $registers] input registers under clkbuf_input_$spine"
}
if {!$moved} {
  error "no input register hangs on a spine's net"
}
puts "input registers behind clock gates, left on their branches: [expr {[dict size $input_registers] - $moved}]"
