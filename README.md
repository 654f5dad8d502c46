# longbill-btb

longbill-btb is the decode-side target buffer allocator and history repair unit of a server core's front end. Decode reports up to four branches a cycle that the predictor missed. The unit allocates them into a 2,048-entry branch target buffer in four banks, rebuilds the predictor's folded histories for their fetch block, and answers one fetch lookup a cycle in exactly five cycles. It is built in ASAP7 for 900 MHz at the SS corner as three levels: four `btb_bank` partitions with two 256x64 SRAMs each, one `btb_hist` partition with four 64x64 register files, and the `longbill_btb` top.

![Top level after detailed routing (pass-5)](doc/layout.png)

The picture is the top after detailed routing in the fifth full pass (run pass-5, rendered by `flow/picture.tcl` with `make picture PICTURE_STAGE=6_route`): banks 0 and 1, the history partition and banks 2 and 3 west to east on a 511.92 um strip, with the north spine above them, the lookup, checkpoint and history registers above the history partition, and the intake and router logic in the south spine under it, where most of the top's wiring runs.

## Targets and results

The RTL was frozen at commit e3aa936 and changed twice since, each time for a reason that the runs' reports gave (specification, RTL freeze). Figures come from the runs in [runs/index.rst](runs/index.rst) and from the bench run named. In the fifth full pass ([runs/fifth_pass.rst](runs/fifth_pass.rst)) the top's south spine logic was unfenced, each spine got its own clock tree, the spines and partition pins were balanced again on global-route wires, the top's scan links were ordered by clock branch, the bank's setup margin was raised, and an ECO stage for setup was added on the routed database. Slack rests on the SRAMs' typical-only views derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 1,111 ps, WNS >= 0 | history +174.2 ps, bank +11.0 ps, top +93.4 ps (sign-off); flat across the levels +11.0 ps (own script) | fifth pass |
| Hold at SS and FF | WNS >= 0 | history +24.5 / +5.9 ps, bank +16.8 / +2.1 ps, top +16.6 / +0.8 ps (sign-off); flat across the levels +16.6 / -1.9 ps (own script) | fifth pass |
| Port registers against the top's mean | within 30 ps (flat), 55.6 ps (each level) | bank 22.3 ps, top 22.1 ps (sign-off); flat: history partition 44.1 ps at SS, banks up to 30.3 ps (own script) | fifth pass |
| Scan shift clock | 100 MHz | +6.4 ns setup in `shift` at every level (sign-off) | fifth pass |
| Max transition, data / clock | 150 ps / 90 ps | history and bank: no data pin over 150 ps (sign-off), 84.2 and 45.2 ps on clock nets (own script); top: 541 data pins over, worst 254.2 ps (sign-off), 148.6 ps on a clock net (own script) | fifth pass |
| SLVT share of cells | at most 32% | history 0%, bank 0.02%, top 0% (own script, final) | fifth pass |
| Hold buffers | under 8% of cell area | history 2.3%, bank 3.3%, top 7.94% (own script, final) | fifth pass |
| Starting utilization | bank 52%, history 46% | 51.9%, 45.5% (own script, final) | fifth pass |
| Channels between partitions | at most 12 um | 4.32 um | fifth pass |
| Static IR drop | 2.5% per rail (0.7% partition, 1.8% top) | history 0.550%, bank 0.474%, top 1.307% (sign-off); 1.857% in all (own script) | fifth pass |
| Lookup latency | at most 6 cycles | exactly 5 | bench `test=latency` |
| Lookups per kcycle | 1,000 | 1,000 | bench `test=workload` |
| Allocations per kcycle, sustained | 3,000 | 3,000 | bench `test=workload` |
| Rebuilt branches per kcycle | 4,000 | 4,000 | bench `test=workload` |
| Placed cells | about 112,000 | about 104,500 at global route (4 x 18,487 bank, 14,957 history, 15,550 top) | fifth pass |
| Detailed routing | no violations | none at any level (bank after 10 router passes, history 8, top 8) | fifth pass |
| Sign-off A0 and B0 | SIGNOFF PASS at every level | history: SIGNOFF PASS (27 checks); bank: SIGNOFF PASS (27 checks); top: SIGNOFF OPEN on slews only (28 checks passed) | fifth pass |

The design is not signed off: the history partition and the bank are, and the top is open on one check. The RTL, the reference model and the self-checking bench are complete and pass at every level, with 100% line coverage and at least 97.5% branch coverage. Two bank mutants survive and are explained in [doc/verification.rst](doc/verification.rst), one of them the write queue's gate count, which no legal input can show. A second review of the plan found six cases; four were fixed in the RTL, one in the bank and one was already handled ([doc/design_review.rst](doc/design_review.rst), DR-16 to DR-21). Scan chains are stitched by placement at every level and checked in CI, and a gate-level simulation shifts all 36 chains through the final netlists of all three levels.

The bank now routes to no violation and meets setup by 11.0 ps after its setup repair at global route was given a 50 ps margin. The top's south spine logic is no longer fenced: the fence held only the registers, which synthesis names, and pushed the gates between them into the rows around it, where most of the fourth pass's routing violations stood. With one clock tree per spine, balanced against each other and against the partition pins on global-route wires, and scan links ordered by clock branch, the top routes to no violation in eight passes, meets setup and hold at every corner, and keeps its hold buffers at 7.94% of its cell area. It is open on its slews (541 pins over 150 ps at SS): its one slew repair at global route goes only to the limit, and a branch of the scan enable between the spines is routed on M2 and M3 through the channel beside the history partition instead of over it on M7 (254.2 ps). The clock port's net takes the same way, which the clock-transition script finds at 148.6 ps. Flat timing fails on the history partition's port registers, which its final layout puts 44.1 ps after the top's mean (30 ps allowed), and on one hold path at FF (-1.9 ps). [signoff/pending](signoff/pending) lists every open item with its figure.

## Using it

Required tools, all used where they are installed: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD with `sta`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and `sha256sum`. `make picture` also needs ImageMagick's `convert`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make test

It runs, at every level, `signoff run --only lock,design,bench,coverage,mutants`, then the bank through global placement with checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, then `signoff run --early` on every level, and the floorplan and scan-chain checker against its bad inputs. It took 11 minutes from a clean checkout of commit 917238f with an empty HOME.

The flow, one Tcl script per stage with a database saved after each, is driven by make and reruns a stage only when the content of its inputs changes:

    make place LEVEL=btb_bank        # synthesis, floorplan, power grid, placement with scan chains, timing at SS and FF
    make grt LEVEL=btb_hist          # clock tree and global route, with timing reports
    make final LEVEL=btb_hist        # detailed route, setup ECO on extracted wires, final database, netlist, DEF and GDS
    make signoff                     # every level to GDS, signoff at every level, then the project's own scripts
    make signoff SIGNOFF_FLAGS=--record   # the same, renewing runs/signoff.csv after a change that moves the figures
    make own-checks                  # flat timing, four-state simulation, shares, clock transition, IR shares
    make scan-shift                  # the gate-level scan shift simulation of the final netlists

`make signoff` takes hours and runs outside CI. In the fourth pass it ran in a fresh clone with an empty build folder from commit 6033f8e to commit 61d1e52, restarted on the same build folder at each of five commits in between, and took 3 hours 30 minutes with three levels side by side on 15 cores ([runs/fourth_pass.rst](runs/fourth_pass.rst)). The fifth pass built its levels with `make` in clones at the commits named in its record, brought their build folders together and ran `make signoff SIGNOFF_FLAGS=--record` on them, which took about an hour for the sign-off runs and the scripts ([runs/fifth_pass.rst](runs/fifth_pass.rst)); it was not repeated from an empty build folder. It ends with a non-zero status while a level is open or an own script fails. Each own script has a `-demo` target that feeds it a bad input ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)). `build/` holds every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file (`btb_bank`, `btb_hist`, `longbill_btb` and their units, SRAM and clock-gate wrappers) |
| `models/` | simulation models of the two SRAM macros |
| `model/`, `tb/` | the cycle-exact reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, placement, scan stitching, clock trees, routing, GDS, views, sign-off and CI checks |
| `scripts/` | the floorplan and scan-chain check, the scan shift simulation, the project's own sign-off scripts and the bump-site generator |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | the specification, the interface specification, the design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
