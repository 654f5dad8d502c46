# A0's routed bank timed at the grade's clock, from its sign-off run's netlist and SS parasitics
# usage: A0_RUN=build/signoff/btb_bank OUT=folder sta -no_splash -exit flow/1ghz/a0_at_1ghz.tcl
source flow/settings.tcl
set run $::env(A0_RUN)
set out $::env(OUT)
foreach file [list $run/layout/final.v $run/parasitics/SS.spef] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
file mkdir $out

suppress_msg 1212
foreach lib [concat [cell_libs slow LVT] [cell_libs slow SLVT] [sram_libs]] {
  read_liberty $lib
}
read_verilog $run/layout/final.v
link_design btb_bank
read_spef $run/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc constraints/btb_bank.1ghz.func.sdc

puts "setup_wns_ps [format %.1f [worst_slack -max]]"
puts "setup_tns_ps [format %.1f [total_negative_slack -max]]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout input_pin} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay max -group_path_count 5000 -format end -digits 1 > $out/setup_ends.rpt

# the entries' own loop: the next cycle's match against their words
set entries [get_cells -of_objects [get_pins {u_write_queue.entry_word*/CLK queue_tag*/CLK queue_set*/CLK}]]
puts "entry_registers [llength $entries]"
report_checks -path_delay max -from $entries -to $entries -format end -group_path_count 3 -digits 1
