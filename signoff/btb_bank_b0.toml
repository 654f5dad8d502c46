include = "signoff/btb_bank.limits.toml"
design = "designs/btb_bank.json"
patience = 2

[files]
synth = "build/btb_bank/1_synth.v"
odb = "build/btb_bank/b0/6_final.odb"
gds = "build/btb_bank/b0/6_final.gds"

# port budgets: registers next to the pins, 650 ps of the cycle outside the partition
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan shift, 30% of the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/btb_bank.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_bank.b0.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# the top-level bench simulates the history partition's register files too
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }

# Revision B0 is an ECO on the routed A0 database
[frozen]
start = "build/btb_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# 3% of the A0 layout's 18,731 placed cells (rel-14) (its sign-off figure placed_cells, without fill, decap, taps or SRAMs)
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 561
