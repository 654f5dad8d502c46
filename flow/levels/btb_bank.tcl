# outline
set depth 58.32
set utilization 0.52
# the A0 outline
set frozen_width 97.20
set max_utilization 0.70

# macros
set macro_halo {2.16 2.16}
set macros {
  u_way0 {master fakeram_256x64 edge west orient MY}
  u_way1 {master fakeram_256x64 edge east orient R0}
}

# pins
# The allocation side has 302 pins. Placed two tracks apart they took 32 um of the 76 um between the ways, and the
# input registers and buffers under them filled the bottom rows to 88 to 96%, where most of the bank's routing
# violations stood. They are spread over the whole span.
set pin_layers {M5}
set pin_spread 1
set pin_faces {
  north {clk lkp_* rsp_*}
  south {alloc_* flush credit_count* rst_n scan_*}
}

# power grid
set pdn_style partition
set supply_pin_layer M6

# routing
set max_layer M6

# hold
# The scan chains pass between the write-queue entries' clock gates at almost every flop, and such a link has about
# 80 ps of clock path on each side that the 5% derate counts against it. With the shared 10 ps margin, 902 of those
# links took 1,106 of the bank's 1,462 hold buffers. The margin here covers the 4 to 6 ps by which flat timing at the
# top reads hold inside a partition worse than the partition alone.
set hold_margin 6
