source flow/open.tcl
source flow/clocked.tcl

# open.tcl sets the flow's four threads, and the hand-off keeps to two because it runs beside routing jobs
set_thread_count 2

set revision $::env(REVISION)
set step $::env(STEP)
if {$revision ni {a0 b0}} {
  error "REVISION is $revision, and must be a0 or b0"
}
if {$step ni {lef extract view}} {
  error "STEP is $step, and must be lef, extract or view"
}
set final $::env(FINAL)
set database $final/6_final.odb
if {![file readable $database]} {
  error "$database is missing"
}
set handoff build/handoff/$revision
set files $handoff/$level
set scratch build/handoff/scratch/$revision/$level
file mkdir $files $scratch

proc read_cell_libraries {corner} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners $corner
  foreach lib [concat [cell_libs $corner LVT] [cell_libs $corner SLVT] [sram_libs]] {
    read_liberty -corner $corner $lib
  }
}

# abstract
# Every routing layer up to the level's top layer is blocked over the whole outline, as for the placed abstract
# that the top was built with, so the two can be compared.
if {$step eq "lef"} {
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {[$layer getName] eq $max_layer} break
  }
  write_abstract_lef -bloat_occupied_layers $files/$level.lef.tmp
  file rename -force $files/$level.lef.tmp $files/$level.lef
  exit
}

# extraction
# The extractor rewrites the routed wires as it orders them, so this session never writes the database.
if {$step eq "extract"} {
  read_cell_libraries slow
  read_db $database
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $scratch/6_final.spef.tmp
  file rename -force $scratch/6_final.spef.tmp $scratch/6_final.spef
  exit
}

# timing view, one corner a session
# With several corners loaded, every view takes the slow clock to output. The top reads the partitions' views of the
# same hand-off, so that it is timed against exactly what is handed over.
set corner $::env(CORNER)
read_cell_libraries $corner
if {$level ni $partitions} {
  foreach partition $partitions {
    read_liberty -corner $corner $handoff/$partition/${partition}_$corner.lib
  }
}
read_db $database

# write_timing_model adds the clock port's driving cell to every arc, so the view is written from a copy of the
# constraints without drivers
set suffix [expr {$revision eq "b0" ? ".b0" : ""}]
set constraints [open constraints/$level$suffix.func.sdc]
set text [read $constraints]
close $constraints
set copy [open $scratch/views.$corner.sdc w]
puts $copy [join [lsearch -all -inline -not -glob [split $text \n] set_driving_cell*] \n]
close $copy

source $platform/setRC.tcl
read_spef -corner $corner $files/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc $scratch/views.$corner.sdc
puts "view $corner: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
write_timing_model -library_name ${level}_$corner -cell_name $level $files/${level}_$corner.lib.tmp

# clock insertion at the top
# Measured with the driver that sign-off assumes on clk, which the view itself leaves out.
if {$level ni $partitions} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
  lassign [::clock_arrival::measure core_clk] name latencies means
  set report [open $files/${level}_clock_$corner.txt.tmp w]
  puts $report "corner $corner"
  puts $report "clk_driver BUFx4_ASAP7_75t_L"
  puts $report "top_register_mean_ps [format %.1f [expr {[dict get $means $corner] * 1e12}]]"
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort $names] {
    set vertex [lindex [[sta::find_pin $name/clk] vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    puts $report [format "%s/clk early_ps %.1f late_ps %.1f" $name [expr {$early * 1e12}] [expr {$late * 1e12}]]
  }
  close $report
  file rename -force $files/${level}_clock_$corner.txt.tmp $files/${level}_clock_$corner.txt
}
file rename -force $files/${level}_$corner.lib.tmp $files/${level}_$corner.lib
