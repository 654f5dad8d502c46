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

# sram clock buffers
# The core's M5 straps stop at the srams' halos, so beside a pair each row's rails are fed from one strap only. In
# rel-13 the clock buffer of u_ckpt0, a BUFx12 placed at its nearest register, sat 3.2 um past the last strap and
# dropped 0.717% on VDD against the 0.7% allowed, so each sram's clock buffer goes within 1 um of a strap.
set sram_buffer_strap_reach 1.0
