include = "signoff/longbill_btb_1ghz.limits.toml"
design = "designs/longbill_btb_1ghz.json"
patience = 4

[files]
synth = "build/1ghz/longbill_btb/1_synth.v"
odb = "build/1ghz/longbill_btb/6_final.odb"
gds = "build/1ghz/longbill_btb/6_final.gds"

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
sdc = ["constraints/longbill_btb.1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/longbill_btb.1ghz.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }

[[macro]]
name = "btb_bank"
lef = "build/1ghz/btb_bank/btb_bank.lef"
gds = "build/1ghz/btb_bank/6_final.gds"
lib = { slow = "build/1ghz/btb_bank/signoff/btb_bank_slow.lib", typical = "build/1ghz/btb_bank/signoff/btb_bank_typical.lib", fast = "build/1ghz/btb_bank/signoff/btb_bank_fast.lib" }
report = "build/1ghz/signoff/btb_bank/report.json"

[[macro]]
name = "btb_hist"
lef = "build/1ghz/btb_hist/btb_hist.lef"
gds = "build/1ghz/btb_hist/6_final.gds"
lib = { slow = "build/1ghz/btb_hist/signoff/btb_hist_slow.lib", typical = "build/1ghz/btb_hist/signoff/btb_hist_typical.lib", fast = "build/1ghz/btb_hist/signoff/btb_hist_fast.lib" }
report = "build/1ghz/signoff/btb_hist/report.json"

# The hash, the tags and the history take PC bits 44 to 1 only (interface specification, lookup), so bits 47 to 45
# of each decode lane and of the lookup request have no load.
[[allow]]
what = "unread_input"
names = ["dec_pc[44]", "dec_pc[45]", "dec_pc[46]", "dec_pc[91]", "dec_pc[92]", "dec_pc[93]", "dec_pc[138]", "dec_pc[139]", "dec_pc[140]", "dec_pc[185]", "dec_pc[186]", "dec_pc[187]", "lkp_req_pc[45]", "lkp_req_pc[46]", "lkp_req_pc[47]"]
reason = "PC bits 47 to 45 take no part in the hash, tags or history, as the interface specification states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# bumps on the M9 straps, VDD and VSS alternating every 54 um in two rows over the partitions (written by
# scripts/bump_sources.tcl from the top's power grid)
[power]
sources.VDD = [
  ["M9", 34.270, 26.82],
  ["M9", 34.270, 29.22],
  ["M9", 34.270, 31.62],
  ["M9", 34.270, 34.02],
  ["M9", 34.270, 36.42],
  ["M9", 34.270, 38.82],
  ["M9", 34.270, 41.22],
  ["M9", 40.270, 26.82],
  ["M9", 40.270, 29.22],
  ["M9", 40.270, 31.62],
  ["M9", 40.270, 34.02],
  ["M9", 40.270, 36.42],
  ["M9", 40.270, 38.82],
  ["M9", 40.270, 41.22],
  ["M9", 46.270, 26.82],
  ["M9", 46.270, 29.22],
  ["M9", 46.270, 31.62],
  ["M9", 46.270, 34.02],
  ["M9", 46.270, 36.42],
  ["M9", 46.270, 38.82],
  ["M9", 46.270, 41.22],
  ["M9", 88.270, 55.98],
  ["M9", 88.270, 58.38],
  ["M9", 88.270, 60.78],
  ["M9", 88.270, 63.18],
  ["M9", 88.270, 65.58],
  ["M9", 88.270, 67.98],
  ["M9", 88.270, 70.38],
  ["M9", 94.270, 55.98],
  ["M9", 94.270, 58.38],
  ["M9", 94.270, 60.78],
  ["M9", 94.270, 63.18],
  ["M9", 94.270, 65.58],
  ["M9", 94.270, 67.98],
  ["M9", 94.270, 70.38],
  ["M9", 100.270, 55.98],
  ["M9", 100.270, 58.38],
  ["M9", 100.270, 60.78],
  ["M9", 100.270, 63.18],
  ["M9", 100.270, 65.58],
  ["M9", 100.270, 67.98],
  ["M9", 100.270, 70.38],
  ["M9", 142.270, 26.82],
  ["M9", 142.270, 29.22],
  ["M9", 142.270, 31.62],
  ["M9", 142.270, 34.02],
  ["M9", 142.270, 36.42],
  ["M9", 142.270, 38.82],
  ["M9", 142.270, 41.22],
  ["M9", 148.270, 26.82],
  ["M9", 148.270, 29.22],
  ["M9", 148.270, 31.62],
  ["M9", 148.270, 34.02],
  ["M9", 148.270, 36.42],
  ["M9", 148.270, 38.82],
  ["M9", 148.270, 41.22],
  ["M9", 154.270, 26.82],
  ["M9", 154.270, 29.22],
  ["M9", 154.270, 31.62],
  ["M9", 154.270, 34.02],
  ["M9", 154.270, 36.42],
  ["M9", 154.270, 38.82],
  ["M9", 154.270, 41.22],
  ["M9", 196.270, 55.98],
  ["M9", 196.270, 58.38],
  ["M9", 196.270, 60.78],
  ["M9", 196.270, 63.18],
  ["M9", 196.270, 65.58],
  ["M9", 196.270, 67.98],
  ["M9", 196.270, 70.38],
  ["M9", 202.270, 55.98],
  ["M9", 202.270, 58.38],
  ["M9", 202.270, 60.78],
  ["M9", 202.270, 63.18],
  ["M9", 202.270, 65.58],
  ["M9", 202.270, 67.98],
  ["M9", 202.270, 70.38],
  ["M9", 208.270, 55.98],
  ["M9", 208.270, 58.38],
  ["M9", 208.270, 60.78],
  ["M9", 208.270, 63.18],
  ["M9", 208.270, 65.58],
  ["M9", 208.270, 67.98],
  ["M9", 208.270, 70.38],
  ["M9", 250.270, 26.82],
  ["M9", 250.270, 29.22],
  ["M9", 250.270, 31.62],
  ["M9", 250.270, 34.02],
  ["M9", 250.270, 36.42],
  ["M9", 250.270, 38.82],
  ["M9", 250.270, 41.22],
  ["M9", 256.270, 26.82],
  ["M9", 256.270, 29.22],
  ["M9", 256.270, 31.62],
  ["M9", 256.270, 34.02],
  ["M9", 256.270, 36.42],
  ["M9", 256.270, 38.82],
  ["M9", 256.270, 41.22],
  ["M9", 262.270, 26.82],
  ["M9", 262.270, 29.22],
  ["M9", 262.270, 31.62],
  ["M9", 262.270, 34.02],
  ["M9", 262.270, 36.42],
  ["M9", 262.270, 38.82],
  ["M9", 262.270, 41.22],
  ["M9", 304.270, 55.98],
  ["M9", 304.270, 58.38],
  ["M9", 304.270, 60.78],
  ["M9", 304.270, 63.18],
  ["M9", 304.270, 65.58],
  ["M9", 304.270, 67.98],
  ["M9", 304.270, 70.38],
  ["M9", 310.270, 55.98],
  ["M9", 310.270, 58.38],
  ["M9", 310.270, 60.78],
  ["M9", 310.270, 63.18],
  ["M9", 310.270, 65.58],
  ["M9", 310.270, 67.98],
  ["M9", 310.270, 70.38],
  ["M9", 316.270, 55.98],
  ["M9", 316.270, 58.38],
  ["M9", 316.270, 60.78],
  ["M9", 316.270, 63.18],
  ["M9", 316.270, 65.58],
  ["M9", 316.270, 67.98],
  ["M9", 316.270, 70.38],
  ["M9", 358.270, 26.82],
  ["M9", 358.270, 29.22],
  ["M9", 358.270, 31.62],
  ["M9", 358.270, 34.02],
  ["M9", 358.270, 36.42],
  ["M9", 358.270, 38.82],
  ["M9", 358.270, 41.22],
  ["M9", 364.270, 26.82],
  ["M9", 364.270, 29.22],
  ["M9", 364.270, 31.62],
  ["M9", 364.270, 34.02],
  ["M9", 364.270, 36.42],
  ["M9", 364.270, 38.82],
  ["M9", 364.270, 41.22],
  ["M9", 370.270, 26.82],
  ["M9", 370.270, 29.22],
  ["M9", 370.270, 31.62],
  ["M9", 370.270, 34.02],
  ["M9", 370.270, 36.42],
  ["M9", 370.270, 38.82],
  ["M9", 370.270, 41.22],
  ["M9", 412.270, 55.98],
  ["M9", 412.270, 58.38],
  ["M9", 412.270, 60.78],
  ["M9", 412.270, 63.18],
  ["M9", 412.270, 65.58],
  ["M9", 412.270, 67.98],
  ["M9", 412.270, 70.38],
  ["M9", 418.270, 55.98],
  ["M9", 418.270, 58.38],
  ["M9", 418.270, 60.78],
  ["M9", 418.270, 63.18],
  ["M9", 418.270, 65.58],
  ["M9", 418.270, 67.98],
  ["M9", 418.270, 70.38],
  ["M9", 424.270, 55.98],
  ["M9", 424.270, 58.38],
  ["M9", 424.270, 60.78],
  ["M9", 424.270, 63.18],
  ["M9", 424.270, 65.58],
  ["M9", 424.270, 67.98],
  ["M9", 424.270, 70.38],
  ["M9", 466.270, 26.82],
  ["M9", 466.270, 29.22],
  ["M9", 466.270, 31.62],
  ["M9", 466.270, 34.02],
  ["M9", 466.270, 36.42],
  ["M9", 466.270, 38.82],
  ["M9", 466.270, 41.22],
  ["M9", 472.270, 26.82],
  ["M9", 472.270, 29.22],
  ["M9", 472.270, 31.62],
  ["M9", 472.270, 34.02],
  ["M9", 472.270, 36.42],
  ["M9", 472.270, 38.82],
  ["M9", 472.270, 41.22],
  ["M9", 478.270, 26.82],
  ["M9", 478.270, 29.22],
  ["M9", 478.270, 31.62],
  ["M9", 478.270, 34.02],
  ["M9", 478.270, 36.42],
  ["M9", 478.270, 38.82],
  ["M9", 478.270, 41.22],
]
sources.VSS = [
  ["M9", 37.270, 55.98],
  ["M9", 37.270, 58.38],
  ["M9", 37.270, 60.78],
  ["M9", 37.270, 63.18],
  ["M9", 37.270, 65.58],
  ["M9", 37.270, 67.98],
  ["M9", 37.270, 70.38],
  ["M9", 43.270, 55.98],
  ["M9", 43.270, 58.38],
  ["M9", 43.270, 60.78],
  ["M9", 43.270, 63.18],
  ["M9", 43.270, 65.58],
  ["M9", 43.270, 67.98],
  ["M9", 43.270, 70.38],
  ["M9", 91.270, 26.82],
  ["M9", 91.270, 29.22],
  ["M9", 91.270, 31.62],
  ["M9", 91.270, 34.02],
  ["M9", 91.270, 36.42],
  ["M9", 91.270, 38.82],
  ["M9", 91.270, 41.22],
  ["M9", 97.270, 26.82],
  ["M9", 97.270, 29.22],
  ["M9", 97.270, 31.62],
  ["M9", 97.270, 34.02],
  ["M9", 97.270, 36.42],
  ["M9", 97.270, 38.82],
  ["M9", 97.270, 41.22],
  ["M9", 145.270, 55.98],
  ["M9", 145.270, 58.38],
  ["M9", 145.270, 60.78],
  ["M9", 145.270, 63.18],
  ["M9", 145.270, 65.58],
  ["M9", 145.270, 67.98],
  ["M9", 145.270, 70.38],
  ["M9", 151.270, 55.98],
  ["M9", 151.270, 58.38],
  ["M9", 151.270, 60.78],
  ["M9", 151.270, 63.18],
  ["M9", 151.270, 65.58],
  ["M9", 151.270, 67.98],
  ["M9", 151.270, 70.38],
  ["M9", 199.270, 26.82],
  ["M9", 199.270, 29.22],
  ["M9", 199.270, 31.62],
  ["M9", 199.270, 34.02],
  ["M9", 199.270, 36.42],
  ["M9", 199.270, 38.82],
  ["M9", 199.270, 41.22],
  ["M9", 205.270, 26.82],
  ["M9", 205.270, 29.22],
  ["M9", 205.270, 31.62],
  ["M9", 205.270, 34.02],
  ["M9", 205.270, 36.42],
  ["M9", 205.270, 38.82],
  ["M9", 205.270, 41.22],
  ["M9", 253.270, 55.98],
  ["M9", 253.270, 58.38],
  ["M9", 253.270, 60.78],
  ["M9", 253.270, 63.18],
  ["M9", 253.270, 65.58],
  ["M9", 253.270, 67.98],
  ["M9", 253.270, 70.38],
  ["M9", 259.270, 55.98],
  ["M9", 259.270, 58.38],
  ["M9", 259.270, 60.78],
  ["M9", 259.270, 63.18],
  ["M9", 259.270, 65.58],
  ["M9", 259.270, 67.98],
  ["M9", 259.270, 70.38],
  ["M9", 307.270, 26.82],
  ["M9", 307.270, 29.22],
  ["M9", 307.270, 31.62],
  ["M9", 307.270, 34.02],
  ["M9", 307.270, 36.42],
  ["M9", 307.270, 38.82],
  ["M9", 307.270, 41.22],
  ["M9", 313.270, 26.82],
  ["M9", 313.270, 29.22],
  ["M9", 313.270, 31.62],
  ["M9", 313.270, 34.02],
  ["M9", 313.270, 36.42],
  ["M9", 313.270, 38.82],
  ["M9", 313.270, 41.22],
  ["M9", 361.270, 55.98],
  ["M9", 361.270, 58.38],
  ["M9", 361.270, 60.78],
  ["M9", 361.270, 63.18],
  ["M9", 361.270, 65.58],
  ["M9", 361.270, 67.98],
  ["M9", 361.270, 70.38],
  ["M9", 367.270, 55.98],
  ["M9", 367.270, 58.38],
  ["M9", 367.270, 60.78],
  ["M9", 367.270, 63.18],
  ["M9", 367.270, 65.58],
  ["M9", 367.270, 67.98],
  ["M9", 367.270, 70.38],
  ["M9", 415.270, 26.82],
  ["M9", 415.270, 29.22],
  ["M9", 415.270, 31.62],
  ["M9", 415.270, 34.02],
  ["M9", 415.270, 36.42],
  ["M9", 415.270, 38.82],
  ["M9", 415.270, 41.22],
  ["M9", 421.270, 26.82],
  ["M9", 421.270, 29.22],
  ["M9", 421.270, 31.62],
  ["M9", 421.270, 34.02],
  ["M9", 421.270, 36.42],
  ["M9", 421.270, 38.82],
  ["M9", 421.270, 41.22],
  ["M9", 469.270, 55.98],
  ["M9", 469.270, 58.38],
  ["M9", 469.270, 60.78],
  ["M9", 469.270, 63.18],
  ["M9", 469.270, 65.58],
  ["M9", 469.270, 67.98],
  ["M9", 469.270, 70.38],
  ["M9", 475.270, 55.98],
  ["M9", 475.270, 58.38],
  ["M9", 475.270, 60.78],
  ["M9", 475.270, 63.18],
  ["M9", 475.270, 65.58],
  ["M9", 475.270, 67.98],
  ["M9", 475.270, 70.38],
]
