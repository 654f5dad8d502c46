# clock tree
set clock_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_sram_buffer BUFx12_ASAP7_75t_L

# flat timing at the top read hold inside a block 4 to 6 ps worse than the block alone
set hold_margin 10

# once the tree is built, the port delays count from the registers' mean arrival, so the constraints are read again
proc read_clocked_constraints {mode} {
  global clock_layer
  set ::clock_tree_built 1
  read_constraints $mode
  set_wire_rc -clock -layer $clock_layer
}
