# M5 and M6 carry no cell pins, so they keep more of their tracks than the lower layers. Adjustments of 0.45, 0.35
# and 0.30 on M2 to M4 left the bank overflowing after 39 extra iterations, and gave the history partition 250 ps slews
# on detoured nets.
# With the write queue's grouped entry words (RTL freeze), global route needed a third less wire and left two gcells
# beside the east way one track over on the vertical layers, so M3 keeps 5% more of its tracks.
set layer_adjustments {M2 0.25 M3 0.20 M4 0.25 M5 0.10 M6 0.10}

# The tree is built for wires on M5, and the history partition's clock nets, routed on M2 and M3 in the first pass,
# reached 95.6 ps of transition at a leaf buffer where the estimate read under 70.
set clock_min_layer M4

# The fourth pass reached +24.9 ps at global route with a 25 ps margin and -9.5 ps after detailed routing, on the
# enqueue paths into the write queue, so the bank's margin covers the 34 ps that the routed wires took.
set setup_margin 50

# The bank's detailed route is the flow's longest step: 3 h 40 min at 6 threads on 15 cores at 2.0 GHz (rel-13),
# about 4.7 cores busy, with the other levels' routes beside it for its first hour only.
set route_threads 10

# A0's route in rel-13 left the same fault after ten passes.
# The clock pin stands 24 nm from the pin lkp_set[1] on M5, and the tree's rule on the clock port's net asks for
# twice the spacing. The grade's route left one M5 spacing fault between the two nets there through its last 12
# passes, so that short net from the pin to the root buffer routes with the default rule.
set default_rule_nets {clk}

# The grade's first routed bank had two repair buffers' nets (22 and 17 loads) at up to 163.5 ps against the 150 ps
# limit, and A0's bank in rel-13 five pins at 151.2 ps, so its slews are repaired 35% under the limit at global
# route, as the history partition's are.
set slew_margin 35
