# outline
set north_spine 12.96
set south_spine 19.44
set channel 4.32
set end_margin 4.32
set max_utilization 0.70

# partitions, west to east, tops aligned under the north spine
set macro_halo [list [expr {$channel / 2}] 1.08]
set macros {
  u_bank0 {master btb_bank orient R0}
  u_bank1 {master btb_bank orient R0}
  u_hist {master btb_hist orient R0}
  u_bank2 {master btb_bank orient R0}
  u_bank3 {master btb_bank orient R0}
}

# pins
# Placed two tracks apart, the 494 south pins took 40 um of their 200 um and the checkpoint and history pins 51 um of
# their 95, and the third pass's routing violations gathered in the spines under them. They are spread over their spans.
set pin_layers {M5 M7}
set pin_spread 1
set pin_span 200
set pin_faces {
  north {clk lkp_* ckpt_wr_* hist_*}
  south {dec_* be_flush_* rst_n scan_*}
}

# hold
# The default margin covers hold inside a partition, which flat timing reads a few ps worse than the partition alone.
# The top's own scan paths run from one flop's output straight to the next one's scan input, and with 10 ps the
# clock tree stage gave 729 of its 2,625 hold buffers to the scan inputs of the intake's ring alone.
set hold_margin 4

# power grid
set pdn_style top
set supply_pin_layer M9

# routing
set max_layer M7
set place_density 0.60
