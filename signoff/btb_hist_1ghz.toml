include = "signoff/btb_hist_1ghz.limits.toml"
design = "designs/btb_hist_1ghz.json"
patience = 2

[files]
synth = "build/1ghz/btb_hist/1_synth.v"
odb = "build/1ghz/btb_hist/6_final.odb"
gds = "build/1ghz/btb_hist/6_final.gds"

# port budgets: registers next to the pins, 585 ps of the cycle outside the partition
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.585]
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
sdc = ["constraints/btb_hist.1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_hist.1ghz.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# the top-level bench simulates the banks' SRAMs too
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
