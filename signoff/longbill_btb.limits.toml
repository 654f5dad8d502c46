# longbill_btb: top level with four btb_bank and one btb_hist
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.8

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

# checkpoint writes, rebuilt history and every other port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# fetch lookup request and response
[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# decode reports, configuration and decode ready
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# back-end flush
[[timing.port]]
name = "be_flush_*"
modes = ["func"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# synchronous reset from the back end's reset tree
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rebuilt_branches_per_kcycle"
min = 4000

[[goal]]
figure = "bench_allocs_per_kcycle"
min = 3000

# strip outline fixed at RTL freeze (511.92 x 90.72 um)
[[goal]]
figure = "die_area_um2"
max = 46442
