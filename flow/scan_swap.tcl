set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # SDFH has pins that DFFHQN lacks, so dbInst::swapMaster refuses it and the flop is rebuilt under its own name
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # scan input follows the data input until the chains are stitched
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan flops swapped: $swapped"
