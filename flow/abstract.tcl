source flow/open.tcl
set corner $::env(CORNER)
open_stage 4_place $corner
read_constraints func
estimate_parasitics -placement

# one corner a session, since with several loaded every view takes the slow clock to output
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib.tmp
file rename -force $out/${level}_$corner.lib.tmp $out/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef.tmp
  file rename -force $out/$level.lef.tmp $out/$level.lef
}
