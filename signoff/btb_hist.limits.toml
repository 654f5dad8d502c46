# btb_hist: history rebuild partition
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.7

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.033]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 0.8

# outline fixed at RTL freeze (97.20 x 47.52 um)
[[goal]]
figure = "die_area_um2"
max = 4619
