# M5 and M6 carry no cell pins, so they keep more of their tracks than the lower layers
set lower_layer_adjustment 0.25
set upper_layer_adjustment 0.10

# The tree is built for wires on M5, and the history partition's clock nets, routed on M2 and M3 in the first pass,
# reached 95.6 ps of transition at a leaf buffer where the estimate read under 70.
set clock_min_layer M4
