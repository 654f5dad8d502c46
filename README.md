# longbill-btb

longbill-btb is the decode-side target buffer allocator and history repair unit of a server core's front end. Decode reports up to four branches a cycle that the predictor missed. The unit allocates them into a 2,048-entry branch target buffer in four banks, rebuilds the predictor's folded histories for their fetch block, and answers one fetch lookup a cycle in exactly five cycles. It is built in ASAP7 for 900 MHz at the SS corner as three levels: four `btb_bank` partitions with two 256x64 SRAMs each, one `btb_hist` partition with four 64x64 register files, and the `longbill_btb` top.

![Top level after the routed ECO (pass-8)](doc/layout.png)

The picture is the top after its routed ECO in the eighth full pass (run pass-8, rendered by `flow/picture.tcl` from the final database, as `make picture PICTURE_STAGE=6_final` does; the partitions' are in [runs/pictures](runs/pictures)): banks 0 and 1, the history partition and banks 2 and 3 west to east on a 511.92 um strip, with the north spine above them, the lookup, checkpoint and history registers above the history partition, and the intake and router logic in the south spine under it, where most of the top's wiring runs. The channels between the partitions and at both ends are closed to signals (drawn as blockages), and the clock port's net runs straight down over the history partition on M7.

## Targets and results

The RTL was frozen at commit e3aa936 and changed twice since, each time for a reason that the runs' reports gave (specification, RTL freeze). Figures come from the runs in [runs/index.rst](runs/index.rst) and from the bench run named. The partitions are the seventh full pass's, built by `make signoff` from an empty build folder ([runs/seventh_pass.rst](runs/seventh_pass.rst)). The top is the eighth pass's, rebuilt on that folder from its detailed route on with the reworked routed ECO, at commit 99b2d7e ([runs/eighth_pass.rst](runs/eighth_pass.rst)). Slack rests on the SRAMs' typical-only views derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 1,111 ps, WNS >= 0 | history +174.2 ps, bank +11.0 ps, top +149.5 ps (sign-off); flat across the levels +11.0 ps (own script) | seventh pass, top eighth |
| Hold at SS and FF | WNS >= 0 | history +24.5 / +5.9 ps, bank +16.8 / +2.1 ps, top +18.9 / +1.9 ps (sign-off, +11.5 ps at TT); flat across the levels +17.4 / +1.9 ps in `func` and in `shift` (own script) | seventh pass, top eighth |
| Port registers against the top's mean | within 30 ps (flat), 55.6 ps (each level) | bank 22.3 ps, top 36.4 ps (sign-off); flat in `func` and in `shift`: 23.5 ps at SS, 16.0 ps at FF (own script) | seventh pass, top eighth |
| Scan shift clock | 100 MHz | +6.5 ns setup in `shift` at every level (sign-off) | seventh pass |
| Max transition, data / clock | 150 ps / 90 ps | no data pin over 150 ps at any level (sign-off); 84.2, 45.2 and 63.5 ps on clock nets in the history partition, bank and top (own script) | seventh pass, top eighth |
| SLVT share of cells | at most 32% | history 0%, bank 0.02%, top 0.03% (own script, final) | seventh pass, top eighth |
| Hold buffers | under 8% of cell area | history 2.3%, bank 3.3%, top 7.71% with the ECO's delay cells (own script, final) | seventh pass, top eighth |
| Starting utilization | bank 52%, history 46% | 51.9%, 45.5% (own script, final) | seventh pass |
| Channels between partitions | at most 12 um | 4.32 um, closed to signals | seventh pass |
| Static IR drop | 2.5% per rail (0.7% partition, 1.8% top) | history 0.550%, bank 0.474%, top 1.307% (sign-off); 1.857% in all (own script) | seventh pass, top eighth |
| B0 budget on the A0 databases | at most 3% of instances added or moved | bank 219 (1.18%), history 156 (1.04%), top 62 (0.38%), estimated ([runs/b0_budget.rst](runs/b0_budget.rst)) | seventh pass, top eighth |
| Lookup latency | at most 6 cycles | exactly 5 | bench `test=latency` |
| Lookups per kcycle | 1,000 | 1,000 | bench `test=workload` |
| Allocations per kcycle, sustained | 3,000 | 3,000 | bench `test=workload` |
| Rebuilt branches per kcycle | 4,000 | 4,000 | bench `test=workload` |
| Placed cells | about 105,000 (corrected from 112,000, specification, Sizing) | about 105,400 (4 x 18,487 bank, 14,957 history, 16,525 top) | seventh pass, top eighth |
| Detailed routing | no violations | none at any level (bank after 10 router passes, history 8, the top's ECO route after 7) | seventh pass, top eighth |
| Sign-off A0 and B0 | SIGNOFF PASS at every level | A0: history SIGNOFF PASS (26 checks), bank SIGNOFF PASS (26 checks), top SIGNOFF PASS (28 checks); B0: not built | seventh pass, top eighth |

Revision A0 is signed off at every level, the partitions from the seventh pass's clean build and the top from the eighth pass, but not yet by one `make signoff` from an empty build folder. Revision B0 is not built: its constraints, its budget and a first trial of its ECO on the partitions are in place, and the trial's route did not converge ([runs/b0_partitions.rst](runs/b0_partitions.rst)). The RTL, the reference model and the self-checking bench are complete and pass at every level, with 100% line coverage and at least 97.5% branch coverage. Two bank mutants survive and are explained in [doc/verification.rst](doc/verification.rst), one of them the write queue's gate count, which no legal input can show. A second review of the plan found six cases; four were fixed in the RTL, one in the bank and one was already handled ([doc/design_review.rst](doc/design_review.rst), DR-16 to DR-21). Scan chains are stitched by placement at every level and checked in CI, and a gate-level simulation shifts all 36 chains through the final netlists of all three levels.

The seventh pass's top had failed on hold, port skew and routing after its ECO moved late leaves of the tree, judged on a first route of one pass that the ECO's own route then replaced. In the eighth pass the top is routed to the end before its ECO, the leaf moves are gone, the ECO balances the spines and partition pins on those wires, routes globally in full after its edits (the incremental mode sent 57 open nets round the die) and leaves untouched nets' wires in place, and its last step gives the drivers of near-limit pins their SLVT twins. The top's hold cells are still 7.71% of its cell area, 6.0% of it on the input ports, where each input's reference register and capture register are derated on their whole clock paths of about 360 ps. Three trials of earlier leaves for the input registers at the tree stage did not lower that count. Trees of their own for the input registers, fed from the clock port ahead of the top's delay stages and landing about 25 ps before the top's mean, took the top's hold cells on its final database from 1,957 to 1,208 (7.71% to 4.84% of its cell area, probe cts-x4, not signed off), which is the next pass's change ([runs/eighth_pass.rst](runs/eighth_pass.rst)). [signoff/pending](signoff/pending) lists every open item with its figure, and is empty for A0.

## Using it

Required tools, all used where they are installed: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD with `sta`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and `sha256sum`. `make picture` also needs ImageMagick's `convert`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make test

It runs, at every level, `signoff run --only lock,design,bench,coverage,mutants`, then the bank through global placement with checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, then `signoff run --early` on every level, and the floorplan and scan-chain checker against its bad inputs. It took 8 minutes from a clean checkout of commit a56365e with an empty HOME.

The flow, one Tcl script per stage with a database saved after each, is driven by make and reruns a stage only when the content of its inputs changes:

    make place LEVEL=btb_bank        # synthesis, floorplan, power grid, placement with scan chains, timing at SS and FF
    make grt LEVEL=btb_hist          # clock tree and global route, with timing reports
    make final LEVEL=btb_hist        # detailed route, setup ECO on extracted wires (at the top also the routed ECO), final database, netlist, DEF and GDS
    make b0                          # revision B0: the ECO on each level's routed A0 database, partitions first, with its repair rounds
    make signoff                     # both revisions to GDS, signoff at every level of each, then the project's own scripts on each
    make signoff SIGNOFF_FLAGS=--record   # the same, renewing runs/signoff.csv after a change that moves the figures
    make own-checks                  # flat timing, four-state simulation, shares, clock transition, IR shares (REVISION=b0 for B0)
    make scan-shift                  # the gate-level scan shift simulation of the final netlists (REVISION=b0 for B0)
    make handoff                     # hand-off views of each level and revision under build/handoff

`make signoff` takes hours and runs outside CI. In the fourth pass it ran in a fresh clone with an empty build folder from commit 6033f8e to commit 61d1e52, restarted on the same build folder at each of five commits in between, and took 3 hours 30 minutes with three levels side by side on 15 cores ([runs/fourth_pass.rst](runs/fourth_pass.rst)). The fifth pass built its levels with `make` in clones at the commits named in its record and brought their build folders together. The sixth pass rebuilt the top with `make` on that folder from its global route on, and `make -j3 signoff SIGNOFF_FLAGS=--record` at commit ca0ea51 then ran the top's eco and final stages, every level's sign-off and the project's scripts, in 1 hour 55 minutes, most of it the top's ECO route and its drc at three jobs ([runs/sixth_pass.rst](runs/sixth_pass.rst)). In the seventh pass `make -j3 signoff SIGNOFF_FLAGS=--record` ran in a fresh clone with an empty build folder from commit 2fa3d20, with `flow/top_eco.tcl` of commit 24862ff taken before the top's eco stage began, and took 4 hours 32 minutes with three levels side by side on 15 cores; the partitions' stages and the top's stages before its ECO gave exactly the earlier passes' results ([runs/seventh_pass.rst](runs/seventh_pass.rst)). Its first start, at 8e3c819, had stopped at once on a missing make rule for the partitions' routed extraction (fixed in 764351e). In the eighth pass the top's stages from its detailed route on were run by hand in `make`'s order on the seventh pass's build folder, and its sign-off run took 29 minutes ([runs/eighth_pass.rst](runs/eighth_pass.rst)). In the ninth pass `make -j3 signoff SIGNOFF_FLAGS=--record` ran at commit d792111 in a fresh clone beside the project's checkout, with an empty build folder and the lock check applied, and took 2 hours 41 minutes on 15 cores shared with B0's runs; at that commit it built and signed off A0 alone ([runs/ninth_pass.rst](runs/ninth_pass.rst)). Since commit a591ca2 it builds B0 as well, which no single run has done yet. It ends with a non-zero status while a level is open or an own script fails. Each own script has a `-demo` target that feeds it a bad input ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)). `build/` holds every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file (`btb_bank`, `btb_hist`, `longbill_btb` and their units, SRAM and clock-gate wrappers) |
| `models/` | simulation models of the two SRAM macros |
| `model/`, `tb/` | the cycle-exact reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level, revision and mode (`LEVEL.MODE.sdc` for A0, `LEVEL.b0.MODE.sdc` for B0) |
| `flow/` | synthesis, floorplan, power grid, placement, scan stitching, clock trees, routing, GDS, views, hand-off (`make handoff`), B0's budget (`make b0-budget`), sign-off and CI checks |
| `scripts/` | the floorplan and scan-chain check, the scan shift simulation, the project's own sign-off scripts, B0's budget, the pin-order writer and the bump-site generator |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | the specification, the interface specification, the design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
