# OpenSTA stops every rising edge at a clock gate whose SE pin is held at 1, which leaves the registers behind the
# gates untimed in shift. read_mode_constraints therefore moves the case on scan_en, as the constraints are read,
# onto the SE pins of the scan flops and the given partition pins, so that the gates pass the clock and the port
# budgets pick their reference register among every register.
proc read_mode_constraints {constraints mode {extra_pins {}}} {
  set ::clock_tree_built 1
  if {$mode ne "shift"} {
    read_sdc $constraints
    return
  }
  set ::scan_enables [concat [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
    -filter "lib_pin_name == SE"] $extra_pins]
  if {![llength $::scan_enables]} {
    error "no scan flop found"
  }
  set ::scan_enable_moved 0
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    if {$value eq "1" && [llength $objects] == 1 && [get_full_name $objects] eq "scan_en"
        && [llength [get_ports -quiet scan_en]]} {
      incr ::scan_enable_moved
      sdc_set_case_analysis 1 $::scan_enables
    } else {
      sdc_set_case_analysis $value $objects
    }
  }
  set failed [catch {read_sdc $constraints} message]
  rename set_case_analysis {}
  rename sdc_set_case_analysis set_case_analysis
  if {$failed} {
    error $message
  }
  if {$::scan_enable_moved != 1} {
    error "$constraints does not hold scan_en at 1 exactly once"
  }
  puts "scan_enable_case on [llength $::scan_enables] pins instead of the scan_en port"
}
