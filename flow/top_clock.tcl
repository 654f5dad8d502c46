# arrival midway between early and late at the slow corner, in ps, as the port budgets count it
proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  return [expr {[dict get $times core_clk slow] * 1e12}]
}

proc top_mean {} {
  lassign [::clock_arrival::measure core_clk] name latencies means
  return [expr {[dict get $means slow] * 1e12}]
}

proc partition_latency {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set file build/[$master getName]/[$master getName]_clock_slow.txt
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {port_register_latency_ps (\S+)} $text -> latency]} {
    error "$file gives no port register latency"
  }
  return $latency
}

proc partition_names {} {
  global partitions
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# lateness of each partition's port registers against the top's registers
proc lateness {} {
  set mean [top_mean]
  set found {}
  foreach name [partition_names] {
    dict set found $name [expr {[arrival $name/clk] + [partition_latency $name] - $mean}]
  }
  return $found
}

# the delay stage that drives a partition's clock pin, if any
proc pin_delay_stage {name} {
  set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkdelay_${name}_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each partition pin takes or gives up delay stages of about 24 ps at its own pin, one at a time while that brings
# its port registers nearer the top's mean, within 12 ps.
set clock_delay_buffer BUFx4_ASAP7_75t_L
proc balance_partition_pins {parasitics} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  dict for {name late} [lateness] {
    set added 0
    set removed 0
    while {$late < -12 && $added < 16} {
      set index 1
      while {[$block findInst clkdelay_${name}_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $name/clk] \
        -buffer_name clkdelay_${name}_$index -net_name clknet_delay_${name}_$index
      estimate_parasitics $parasitics
      set late [dict get [lateness] $name]
      incr added
    }
    while {$late > 12} {
      set stage [pin_delay_stage $name]
      if {$stage eq ""} break
      set input [[$stage findITerm A] getNet]
      set output [[$stage findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $stage} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
      estimate_parasitics $parasitics
      set late [dict get [lateness] $name]
      incr removed
    }
    puts "$name port registers [format %+.1f $late] ps from the top's mean, $added delay stages added, $removed removed"
  }
}

# mean arrival of the top's registers in each spine, in ps, at the slow corner
proc spine_means {} {
  set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
  lassign [::clock_arrival::measure core_clk] name latencies means
  set total {north 0.0 south 0.0}
  set count {north 0 south 0}
  dict for {pin times} $latencies {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set spine [expr {$y > $middle ? "north" : "south"}]
    dict set total $spine [expr {[dict get $total $spine] + [dict get $times slow] * 1e12}]
    dict incr count $spine
  }
  return [list [expr {[dict get $total north] / max(1, [dict get $count north])}] \
    [expr {[dict get $total south] / max(1, [dict get $count south])}]]
}

# The earlier spine takes delay stages in front of its buffer until the two spines' means lie within 12 ps.
proc balance_spines {parasitics} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set added 0
  while {$added < 16} {
    lassign [spine_means] north south
    set early [expr {$north < $south ? "north" : "south"}]
    if {abs($north - $south) <= 12} break
    set index 1
    while {[$block findInst clkdelay_spine_${early}_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list clkbuf_spine_$early/A] \
      -buffer_name clkdelay_spine_${early}_$index -net_name clknet_delay_spine_${early}_$index
    estimate_parasitics $parasitics
    incr added
  }
  lassign [spine_means] north south
  puts "spines: north [format %.1f $north] ps, south [format %.1f $south] ps, $added delay stages added"
}
