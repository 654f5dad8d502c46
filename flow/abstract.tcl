source flow/open.tcl
set corner $::env(CORNER)
open_stage 4_place $corner

# write_timing_model adds the clock port's driving cell to every arc, so the views are written from a copy of the
# constraints without drivers
set constraints [open constraints/$level.func.sdc]
set text [read $constraints]
close $constraints
set copy [open $out/views.$corner.sdc w]
puts $copy [join [lsearch -all -inline -not -glob [split $text \n] set_driving_cell*] \n]
close $copy
read_sdc $out/views.$corner.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# one corner a session, since with several loaded every view takes the slow clock to output
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib.tmp
file rename -force $out/${level}_$corner.lib.tmp $out/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef.tmp
  file rename -force $out/$level.lef.tmp $out/$level.lef
}
