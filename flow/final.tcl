source flow/open.tcl
open_stage 6_3_eco

# netlist without the physical-only cells, and the def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $out/6_final.v
write_def $out/6_final.def

# KLayout reads the LEF files of a .lyt relative to the DEF's folder and, streaming without them, drops every via
# with only a warning. The copy of the kit's .lyt written here names them by absolute path.
set lefs [concat [list $tech_lef] $cell_lefs [lmap master $sram_masters { string cat $platform/lef/$master.lef }]]
if {$level ni $partitions} {
  lappend lefs {*}[lmap partition $partitions { string cat build/$partition/$partition.lef }]
}
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
regsub {<lef-files>.*</lef-files>} $technology [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""] technology
set copy [open $out/6_final.lyt w]
puts -nonewline $copy $technology
close $copy

# cell layouts, and the srams' where the kit has them
set layouts [lmap lef $cell_lefs { string map {/lef/ /gds/ _1x_ _ .lef .gds} $lef }]
set empty {}
foreach master $sram_masters {
  if {[file exists $platform/gds/$master.gds]} {
    lappend layouts $platform/gds/$master.gds
  } else {
    lappend empty $master
  }
}

# the partitions' own gds at the top
if {$level ni $partitions} {
  foreach partition $partitions {
    lappend layouts build/$partition/6_final.gds
  }
}

# gds from the def
set ::env(GDS_ALLOW_EMPTY) [expr {[llength $empty] ? "^([join $empty |])\$" : ""}]
exec -ignorestderr klayout -zz -rd design_name=$level -rd in_def=$out/6_final.def -rd in_files=[join $layouts] \
  -rd seal_file= -rd layer_map= -rd tech_file=$out/6_final.lyt -rd out_file=$out/6_final.tmp.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $out/6_final.tmp.gds $out/6_final.gds

write_stage 6_final
