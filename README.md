# longbill-btb

longbill-btb is the decode-side target buffer allocator and history repair unit of a server core's front end. Decode reports up to four branches a cycle that the predictor missed. The unit allocates them into a 2,048-entry branch target buffer in four banks, rebuilds the predictor's folded histories for their fetch block, and answers one fetch lookup a cycle in exactly five cycles. It is built in ASAP7 for 900 MHz at the SS corner as three levels: four `btb_bank` partitions with two 256x64 SRAMs each, one `btb_hist` partition with four 64x64 register files, and the `longbill_btb` top.

![Top level after the routed ECO (pass-6)](doc/layout.png)

The picture is the top after its routed ECO in the sixth full pass (run pass-6, rendered by `flow/picture.tcl` from the final database, as `make picture PICTURE_STAGE=6_final` does): banks 0 and 1, the history partition and banks 2 and 3 west to east on a 511.92 um strip, with the north spine above them, the lookup, checkpoint and history registers above the history partition, and the intake and router logic in the south spine under it, where most of the top's wiring runs. The channels between the partitions and at both ends are closed to signals (drawn as blockages), and the clock port's net runs straight down over the history partition on M7.

## Targets and results

The RTL was frozen at commit e3aa936 and changed twice since, each time for a reason that the runs' reports gave (specification, RTL freeze). Figures come from the runs in [runs/index.rst](runs/index.rst) and from the bench run named. In the sixth full pass ([runs/sixth_pass.rst](runs/sixth_pass.rst)) the top's channels were closed to signals, its global route was given M7's tracks over the partitions, its slews were repaired with more margin, and a routed ECO now sets the partition pins' delay stages on extracted wires by flat timing and repairs slews and hold before the top is routed to the end. The partitions' builds are the fifth pass's ([runs/fifth_pass.rst](runs/fifth_pass.rst)), whose inputs did not change, signed off again in this pass with the same figures. Slack rests on the SRAMs' typical-only views derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 1,111 ps, WNS >= 0 | history +174.2 ps, bank +11.0 ps, top +150.7 ps (sign-off); flat across the levels +11.0 ps (own script) | sixth pass |
| Hold at SS and FF | WNS >= 0 | history +24.5 / +5.9 ps, bank +16.8 / +2.1 ps, top +21.1 / +7.6 ps (sign-off); flat across the levels -1.7 / -19.0 ps (own script) | sixth pass |
| Port registers against the top's mean | within 30 ps (flat), 55.6 ps (each level) | bank 22.3 ps, top 31.7 ps (sign-off); flat in `func`: 23.7 ps at SS, 13.9 ps at FF; in `shift` at SS: banks up to 45.0 ps (own script) | sixth pass |
| Scan shift clock | 100 MHz | +6.5 ns setup in `shift` at every level (sign-off) | sixth pass |
| Max transition, data / clock | 150 ps / 90 ps | history and bank: no data pin over 150 ps (sign-off), 84.2 and 45.2 ps on clock nets (own script); top: 5 data pins over, worst 155.9 ps (sign-off), 70.2 ps on clock nets (own script) | sixth pass |
| SLVT share of cells | at most 32% | history 0%, bank 0.02%, top 0% (own script, final) | sixth pass |
| Hold buffers | under 8% of cell area | history 2.3%, bank 3.3%, top 7.36% (own script, final) | sixth pass |
| Starting utilization | bank 52%, history 46% | 51.9%, 45.5% (own script, final) | sixth pass |
| Channels between partitions | at most 12 um | 4.32 um, closed to signals | sixth pass |
| Static IR drop | 2.5% per rail (0.7% partition, 1.8% top) | history 0.550%, bank 0.474%, top 1.307% (sign-off); 1.857% in all (own script) | sixth pass |
| Lookup latency | at most 6 cycles | exactly 5 | bench `test=latency` |
| Lookups per kcycle | 1,000 | 1,000 | bench `test=workload` |
| Allocations per kcycle, sustained | 3,000 | 3,000 | bench `test=workload` |
| Rebuilt branches per kcycle | 4,000 | 4,000 | bench `test=workload` |
| Placed cells | about 112,000 | about 105,200 (4 x 18,487 bank, 14,957 history, 16,250 top) | sixth pass |
| Detailed routing | no violations | none at any level (bank after 10 router passes, history 8, top 6 in its ECO's route) | sixth pass |
| Sign-off A0 and B0 | SIGNOFF PASS at every level | history: SIGNOFF PASS (27 checks); bank: SIGNOFF PASS (27 checks); top: SIGNOFF OPEN on slews only (28 checks passed) | sixth pass |

The design is not signed off: the history partition and the bank are, and the top is open on one check. The RTL, the reference model and the self-checking bench are complete and pass at every level, with 100% line coverage and at least 97.5% branch coverage. Two bank mutants survive and are explained in [doc/verification.rst](doc/verification.rst), one of them the write queue's gate count, which no legal input can show. A second review of the plan found six cases; four were fixed in the RTL, one in the bank and one was already handled ([doc/design_review.rst](doc/design_review.rst), DR-16 to DR-21). Scan chains are stitched by placement at every level and checked in CI, and a gate-level simulation shifts all 36 chains through the final netlists of all three levels.

The top's global route had left M7 over the partitions unused, because the global router blocks the last layer of its range over a macro that obstructs the layer below; every net between the spines ran through a channel, the clock port's net among them. With the channels closed to signals and M8 in the global router's range at no capacity, those nets cross the partitions on M7, and the clock port's net runs straight over the history partition (70.2 ps of transition at worst on the top's clock nets, against 148.6 ps). Slews repaired at global route to 30% below the limit and then on extracted wires by the ECO leave 5 pins over 150 ps at SS (worst 155.9 ps, against 541 pins and 254.2 ps in the fifth pass), all on buffered allocation nets in the south spine. The ECO's flat timing placed every partition's port registers within 23.7 ps of the top's mean in `func`. Flat timing still fails on hold from the history partition's output registers into the top's `u_history` registers (-1.7 ps at SS, -19.0 ps at FF), which the top's own sign-off reads as met because the partition's views give hold the late clock-to-output (about 177 ps at FF, 150 ps early in flat timing), and on the banks' port registers in `shift` (45.0 ps at SS). [signoff/pending](signoff/pending) lists every open item with its figure.

## Using it

Required tools, all used where they are installed: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD with `sta`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and `sha256sum`. `make picture` also needs ImageMagick's `convert`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make test

It runs, at every level, `signoff run --only lock,design,bench,coverage,mutants`, then the bank through global placement with checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, then `signoff run --early` on every level, and the floorplan and scan-chain checker against its bad inputs. It took 14 minutes from a clean checkout of commit 677e46c with an empty HOME.

The flow, one Tcl script per stage with a database saved after each, is driven by make and reruns a stage only when the content of its inputs changes:

    make place LEVEL=btb_bank        # synthesis, floorplan, power grid, placement with scan chains, timing at SS and FF
    make grt LEVEL=btb_hist          # clock tree and global route, with timing reports
    make final LEVEL=btb_hist        # detailed route, setup ECO on extracted wires (at the top also the routed ECO), final database, netlist, DEF and GDS
    make signoff                     # every level to GDS, signoff at every level, then the project's own scripts
    make signoff SIGNOFF_FLAGS=--record   # the same, renewing runs/signoff.csv after a change that moves the figures
    make own-checks                  # flat timing, four-state simulation, shares, clock transition, IR shares
    make scan-shift                  # the gate-level scan shift simulation of the final netlists

`make signoff` takes hours and runs outside CI. In the fourth pass it ran in a fresh clone with an empty build folder from commit 6033f8e to commit 61d1e52, restarted on the same build folder at each of five commits in between, and took 3 hours 30 minutes with three levels side by side on 15 cores ([runs/fourth_pass.rst](runs/fourth_pass.rst)). The fifth pass built its levels with `make` in clones at the commits named in its record and brought their build folders together. The sixth pass rebuilt the top with `make` on that folder from its global route on, and `make -j3 signoff SIGNOFF_FLAGS=--record` at commit ca0ea51 then ran the top's eco and final stages, every level's sign-off and the project's scripts, in 1 hour 55 minutes, most of it the top's ECO route and its drc at three jobs ([runs/sixth_pass.rst](runs/sixth_pass.rst)). No pass since the fourth was run from an empty build folder. It ends with a non-zero status while a level is open or an own script fails. Each own script has a `-demo` target that feeds it a bad input ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)). `build/` holds every result and is never committed.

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
