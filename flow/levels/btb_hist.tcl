# outline
set depth 47.52
set utilization 0.46
# the A0 outline
set frozen_width 97.20
set max_utilization 0.70

# macros
set macro_halo {2.16 2.16}
set macro_inset 6.48
set macros {
  u_ckpt0 {master fakeregfile_64x64 edge north pair 0 orient R0}
  u_ckpt1 {master fakeregfile_64x64 edge north pair 0 orient MY}
  u_ckpt2 {master fakeregfile_64x64 edge north pair 1 orient R0}
  u_ckpt3 {master fakeregfile_64x64 edge north pair 1 orient MY}
}

# pins
set pin_layers {M5}
set pin_faces {
  north {clk ckpt_* hist_*}
  south {dec_* flush* rst_n scan_*}
}

# power grid
set pdn_style partition
set supply_pin_layer M6

# routing
set max_layer M6
