# The top's spines hold few cells, so its layers keep all of their tracks. With the partitions' adjustments of 0.25
# and 0.10, the nets between the spines found no room beside the history partition and 5,702 gcells overflowed. With
# 0.10 and 0.05, global route needed 16 extra iterations and routed a level-1 net of the intake's head gate through the
# north spine (82.5 fF); with none, it needed 7, used 9% less wire, and that net took 41.5 fF.
set layer_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}

# The tree was built for wires on M5. Routed on M2 and M3 (46 and 36 ohm/um against M5's 19), its branches along the
# strip took up to 380 ps more, and hold at FF missed by 796 ps. On M5 to M7 alone, a branch's horizontal wires had
# only M6 in the spines, and one net of the intake's head gate took 97 fF and 286 ps at FF to reach a leaf buffer, so
# M4, whose resistance is M5's, carries clock nets too.
set clock_min_layer M4

set route_threads 8

# The first detailed-routing pass took 18 minutes at 5 threads and left 10,341 violations once the south spine's
# logic was no longer fenced, against 24,568 in the fourth pass, and eight passes left none. The top is routed to the
# end before its ECO, which measures the clock and the slews on those wires and then routes only the nets that it
# changed. With one pass first and the rest in the ECO's route, every net was routed again after the ECO had measured
# it, and the north spine's registers landed 30 ps later than measured (sixth pass).
set route_passes 12
set eco_route_passes 8

# The partition pins' delay stages are set at the clock tree stage on placement estimates. In the fifth pass's
# layout, the routed net from the clock port to the root of the top's tree took a detour through the channel beside
# the history partition, its registers arrived about 70 ps later at FF than the estimate, and hold from the history
# partition's outputs into the north spine missed by 90.7 ps. With the partition pins balanced again, the north
# spine's registers still arrived 50 ps after the south spine's. The spines, and then the partition pins, are balanced
# again on the routed wires before hold is repaired.
source flow/top_clock.tcl
rename repair_timing repair_timing_all
proc repair_timing {args} {
  if {"-hold" in $args} {
    balance_spines -global_routing
    balance_partition_pins -global_routing
  }
  repair_timing_all {*}$args
}

# The slew repair adds 1,570 buffers on 596 detoured nets, and the detailed placement after it moves cells up to 57 um
# along the spines. The incremental reroute of the nets that this touches was still in its congestion iterations after
# 40 minutes, in this pass and in the first, where a full global route takes about ten. The top is therefore routed
# again in full after its repair, and given one slew repair.
# Repaired to the limit in the fifth pass, 541 pins were over 150 ps at SS after detailed routing (worst 254.2 ps),
# and with the partitions' 20% margin (probe pass-5-f) 120 pins on 77 nets were still up to 194 ps. Those are long
# nets on M6 and M4 along the spines from small buffers. On the fifth pass's routed top, extraction gives nets that run
# mostly on M6 29% more capacitance and 18% more resistance than the platform's layer values, with which global route
# estimates them, and nets mostly on M4 13% and 21% more. The top repairs slews to 30% below the limit.
set top_slew_margin 30
rename repair_design repair_design_every
set ::slew_repairs 0
proc repair_design {args} {
  if {[incr ::slew_repairs] > 1} {
    puts "second slew repair skipped at this level"
    return
  }
  set margin [lsearch -exact $args -slew_margin]
  if {$margin >= 0} {
    set args [lreplace $args $margin+1 $margin+1 $::top_slew_margin]
  }
  repair_design_every {*}$args
}

# The global router blocks the last routing layer over a macro whose obstructions reach the layer below it, as it
# takes that layer to be out of reach there. With M7 last and the partitions' views blocking M1 to M6, M7 over the
# partitions had no capacity, and with the channels closed 8,863 gcell tracks overflowed on M3 and M5 over the
# partitions. Global route therefore runs with M8 in its range at no capacity, so that M7 keeps its tracks over the
# partitions and no guide reaches M8, and detailed routing keeps to M7.
proc route_top_globally {args} {
  global min_layer max_layer clock_min_layer
  close_channels
  set_routing_layers -signal $min_layer-M8 -clock $clock_min_layer-M8
  set_global_routing_layer_adjustment M8 1.0
  global_route_every {*}$args
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  drop_guides_above $max_layer
}

# The ports on M7 get a guide on M8 for access from above, which the detailed router refuses beyond its range
# (DRT-0155). No guide runs along M8, so these go.
proc drop_guides_above {layer_name} {
  set last [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $last} {
        set box [$guide getBox]
        if {[$box dx] > 2 * [$box dy] || [$box dy] > 2 * [$box dx]} {
          error "global route ran [$net getName] along [[$guide getLayer] getName]"
        }
        odb::dbGuide_destroy $guide
        incr removed
      }
    }
  }
  puts "guides above $layer_name removed: $removed"
}

rename global_route global_route_every
set ::reroutes 0
proc global_route {args} {
  if {"-start_incremental" in $args} {
    incr ::reroutes
    return
  }
  if {"-end_incremental" in $args} {
    if {$::reroutes > 1} {
      return
    }
    route_top_globally {*}[lsearch -all -inline -not -exact $args -end_incremental]
    return
  }
  route_top_globally {*}$args
}

# The channels between the partitions and beside the end partitions carry power only. While they were open to
# signals, global route took every net between the spines through them and left M7 over the partitions unused: the
# fifth pass's clock port net ran 194 um through the channel beside the history partition to reach the south spine
# (148.6 ps of transition at its end), and a branch of the scan enable 254 ps. Routing obstructions on the signal
# layers close them, so such nets cross the partitions on M7, whose LEF views block M1 to M6 only. The obstructions
# are made once, at the first global route, and stay in the database for detailed routing.
proc close_channels {} {
  global min_layer max_layer
  set block [ord::get_db_block]
  if {[llength [$block getObstructions]]} {
    return
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  set die [$block getDieArea]
  set gaps {}
  set west [$die xMin]
  set previous ""
  foreach box [concat $boxes [list ""]] {
    set east [expr {$box eq "" ? [$die xMax] : [$box xMin]}]
    set low [tcl::mathfunc::max {*}[lmap b [list $previous $box] { expr {$b eq "" ? 0 : [$b yMin]} }]]
    set high [tcl::mathfunc::min {*}[lmap b [list $previous $box] { expr {$b eq "" ? 1 << 40 : [$b yMax]} }]]
    if {$east > $west} {
      lappend gaps [list $west $low $east $high]
    }
    if {$box ne ""} {
      set west [$box xMax]
      set previous $box
    }
  }
  set tech [ord::get_db_tech]
  set first [[$tech findLayer $min_layer] getRoutingLevel]
  set last [[$tech findLayer $max_layer] getRoutingLevel]
  foreach gap $gaps {
    foreach layer [$tech getLayers] {
      set level [$layer getRoutingLevel]
      if {$level < $first || $level > $last} continue
      odb::dbObstruction_create $block $layer {*}$gap
    }
    puts "channel closed to signals: [lmap v $gap { expr {$v / 1000.0} }] um"
  }
}
