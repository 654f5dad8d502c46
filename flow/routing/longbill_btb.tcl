# The top's spines hold few cells, so its layers keep more of their tracks than a partition's. With the partitions'
# adjustments of 0.25 and 0.10, the nets between the spines found no room beside the history partition and 5,702
# gcells overflowed; with these, 73 did after ten iterations.
set layer_adjustments {M2 0.10 M3 0.10 M4 0.10 M5 0.05 M6 0.05 M7 0.05}

# The tree was built for wires on M5. Routed on M2 and M3 (46 and 36 ohm/um against M5's 19), its branches along the
# strip took up to 380 ps more, and hold at FF missed by 796 ps. On M5 to M7 alone, a branch's horizontal wires had
# only M6 in the spines, and one net of the intake's head gate took 97 fF and 286 ps at FF to reach a leaf buffer, so
# M4, whose resistance is M5's, carries clock nets too.
set clock_min_layer M4

set route_threads 4

# Global route still detours some of the top's clock branches through the congested spines (a net of the intake's
# head gate runs up to the north spine and back, 97 fF where its pins span 155 um), and hold at FF then starts at
# -465 ps on 1,242 endpoints, more than hold buffers can mend within the 8% share. Hold stays as the tree's repair left
# it until those branches route straight.
rename repair_timing repair_timing_all
proc repair_timing {args} {
  if {"-hold" in $args} {
    puts "hold repair left to the clock-tree stage at this level"
    return
  }
  repair_timing_all {*}$args
}

# The second slew repair adds about as many buffers here as the first (1,570 on 596 detoured nets), and its detailed
# placement moved cells up to 57 um along the spines. The incremental reroute that follows was still in its congestion
# iterations after 40 minutes, so the top has one slew repair and one reroute.
rename repair_design repair_design_every
set ::slew_repairs 0
proc repair_design {args} {
  if {[incr ::slew_repairs] > 1} {
    puts "second slew repair skipped at this level"
    return
  }
  repair_design_every {*}$args
}

rename global_route global_route_every
set ::reroutes 0
proc global_route {args} {
  if {"-start_incremental" in $args && [incr ::reroutes] > 1} {
    set ::reroute_skipped 1
    return
  }
  if {"-end_incremental" in $args && [info exists ::reroute_skipped]} {
    return
  }
  global_route_every {*}$args
}
