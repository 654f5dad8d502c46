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
