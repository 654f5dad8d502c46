# longbill-btb

longbill-btb is the decode-side target buffer allocator and history repair unit of a server core's front end. Decode reports up to four branches a cycle that the predictor missed. The unit allocates them into a 2,048-entry branch target buffer in four banks, rebuilds the predictor's folded histories for their fetch block, and answers one fetch lookup a cycle in exactly five cycles. It is built in ASAP7 for 900 MHz at the SS corner as three levels: four `btb_bank` partitions with two 256x64 SRAMs each, one `btb_hist` partition with four 64x64 register files, and the `longbill_btb` top.

![Top level after the routed ECO (pass-7)](doc/layout.png)

The picture is the top after its routed ECO in the seventh full pass (run pass-7, built by `make signoff` from an empty build folder, rendered by `flow/picture.tcl` from the final database, as `make picture PICTURE_STAGE=6_final` does): banks 0 and 1, the history partition and banks 2 and 3 west to east on a 511.92 um strip, with the north spine above them, the lookup, checkpoint and history registers above the history partition, and the intake and router logic in the south spine under it, where most of the top's wiring runs. The channels between the partitions and at both ends are closed to signals (drawn as blockages), and the clock port's net runs straight down over the history partition on M7.

## Targets and results

The RTL was frozen at commit e3aa936 and changed twice since, each time for a reason that the runs' reports gave (specification, RTL freeze). Figures come from the runs in [runs/index.rst](runs/index.rst) and from the bench run named. The seventh full pass ([runs/seventh_pass.rst](runs/seventh_pass.rst)) built every level with `make signoff` from an empty build folder, and its top's routed ECO now corrects hold repaired on the partitions' views by flat timing. The partitions came out exactly as in the fifth and sixth passes; the top came out worse than in the sixth pass ([runs/sixth_pass.rst](runs/sixth_pass.rst)), because the ECO also moved late leaves of the top's tree up a level and judged the moves on wires that did not show their load. Slack rests on the SRAMs' typical-only views derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 1,111 ps, WNS >= 0 | history +174.2 ps, bank +11.0 ps, top +143.6 ps (sign-off); flat across the levels +11.0 ps (own script) | seventh pass |
| Hold at SS and FF | WNS >= 0 | history +24.5 / +5.9 ps, bank +16.8 / +2.1 ps, top +6.7 / -10.3 ps (sign-off, -5.1 ps at TT); flat across the levels +2.8 / -22.9 ps in `func`, +6.7 / -10.3 ps in `shift` (own script) | seventh pass |
| Port registers against the top's mean | within 30 ps (flat), 55.6 ps (each level) | bank 22.3 ps, top 65.1 ps (sign-off); flat in `func`: 22.4 ps at SS, 15.1 ps at FF; in `shift` at SS: banks up to 51.1 ps, history 32.8 ps (own script) | seventh pass |
| Scan shift clock | 100 MHz | +6.5 ns setup in `shift` at every level (sign-off) | seventh pass |
| Max transition, data / clock | 150 ps / 90 ps | history and bank: no data pin over 150 ps (sign-off), 84.2 and 45.2 ps on clock nets (own script); top: 13 data pins over, worst 162.1 ps (sign-off), 96.8 ps on clock nets (own script) | seventh pass |
| SLVT share of cells | at most 32% | history 0%, bank 0.02%, top 0% (own script, final) | seventh pass |
| Hold buffers | under 8% of cell area | history 2.3%, bank 3.3%, top 7.45% with the ECO's delay cells (own script, final) | seventh pass |
| Starting utilization | bank 52%, history 46% | 51.9%, 45.5% (own script, final) | seventh pass |
| Channels between partitions | at most 12 um | 4.32 um, closed to signals | seventh pass |
| Static IR drop | 2.5% per rail (0.7% partition, 1.8% top) | history 0.550%, bank 0.474%, top 1.308% (sign-off); 1.858% in all (own script) | seventh pass |
| Lookup latency | at most 6 cycles | exactly 5 | bench `test=latency` |
| Lookups per kcycle | 1,000 | 1,000 | bench `test=workload` |
| Allocations per kcycle, sustained | 3,000 | 3,000 | bench `test=workload` |
| Rebuilt branches per kcycle | 4,000 | 4,000 | bench `test=workload` |
| Placed cells | about 112,000 | about 105,300 (4 x 18,487 bank, 14,957 history, 16,408 top) | seventh pass |
| Detailed routing | no violations | none in the partitions (bank after 10 router passes, history 8); top: 14 after the 8 passes of its ECO's route | seventh pass |
| Sign-off A0 and B0 | SIGNOFF PASS at every level | history: SIGNOFF PASS (26 checks); bank: SIGNOFF PASS (26 checks); top: SIGNOFF FAIL (23 passed; failed routing, lvs, slack, clocks; open electrical) | seventh pass |

The design is not signed off: the history partition and the bank are, and the top fails four checks and is open on a fifth. The RTL, the reference model and the self-checking bench are complete and pass at every level, with 100% line coverage and at least 97.5% branch coverage. Two bank mutants survive and are explained in [doc/verification.rst](doc/verification.rst), one of them the write queue's gate count, which no legal input can show. A second review of the plan found six cases; four were fixed in the RTL, one in the bank and one was already handled ([doc/design_review.rst](doc/design_review.rst), DR-16 to DR-21). Scan chains are stitched by placement at every level and checked in CI, and a gate-level simulation shifts all 36 chains through the final netlists of all three levels.

The sixth pass had left the top open on slews alone (5 pins, worst 155.9 ps), with flat timing failing on hold into the top's `u_history` registers (-19.0 ps at FF): a partition's Liberty view has one clock-to-output table an arc, the nominal delay of the late path (`write_timing_model` takes no derate), which the top derates by only 5% for hold. The seventh pass's ECO therefore repairs hold on the views and then adds delay cells wherever the views give more hold than flat timing, endpoint by endpoint. It also moved 30 late leaf buffers of the top's tree a level up, judged on the first route's wires, which do not reach the moved leaves; on the routed result the buffer above them drives 30 loads, the `u_history` registers arrive later rather than earlier, and the top fails hold at TT and FF (-10.3 ps), port skew (65.1 ps against 55.6) and the project's clock-transition script (96.8 ps). The ECO's route left 14 violations, 5 of them shorts, in one spot beside `u_bank1` in the south spine, and 13 data pins are over 150 ps (worst 162.1 ps). Flat timing passes in `func` at SS and fails at FF (-22.9 ps) and in `shift`. The leaf moves are the next thing to take out ([runs/seventh_pass.rst](runs/seventh_pass.rst)). [signoff/pending](signoff/pending) lists every open item with its figure.

## Using it

Required tools, all used where they are installed: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD with `sta`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and `sha256sum`. `make picture` also needs ImageMagick's `convert`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make test

It runs, at every level, `signoff run --only lock,design,bench,coverage,mutants`, then the bank through global placement with checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, then `signoff run --early` on every level, and the floorplan and scan-chain checker against its bad inputs. It took 14 minutes from a clean checkout of commit c410a29 with an empty HOME.

The flow, one Tcl script per stage with a database saved after each, is driven by make and reruns a stage only when the content of its inputs changes:

    make place LEVEL=btb_bank        # synthesis, floorplan, power grid, placement with scan chains, timing at SS and FF
    make grt LEVEL=btb_hist          # clock tree and global route, with timing reports
    make final LEVEL=btb_hist        # detailed route, setup ECO on extracted wires (at the top also the routed ECO), final database, netlist, DEF and GDS
    make signoff                     # every level to GDS, signoff at every level, then the project's own scripts
    make signoff SIGNOFF_FLAGS=--record   # the same, renewing runs/signoff.csv after a change that moves the figures
    make own-checks                  # flat timing, four-state simulation, shares, clock transition, IR shares
    make scan-shift                  # the gate-level scan shift simulation of the final netlists

`make signoff` takes hours and runs outside CI. In the fourth pass it ran in a fresh clone with an empty build folder from commit 6033f8e to commit 61d1e52, restarted on the same build folder at each of five commits in between, and took 3 hours 30 minutes with three levels side by side on 15 cores ([runs/fourth_pass.rst](runs/fourth_pass.rst)). The fifth pass built its levels with `make` in clones at the commits named in its record and brought their build folders together. The sixth pass rebuilt the top with `make` on that folder from its global route on, and `make -j3 signoff SIGNOFF_FLAGS=--record` at commit ca0ea51 then ran the top's eco and final stages, every level's sign-off and the project's scripts, in 1 hour 55 minutes, most of it the top's ECO route and its drc at three jobs ([runs/sixth_pass.rst](runs/sixth_pass.rst)). In the seventh pass `make -j3 signoff SIGNOFF_FLAGS=--record` ran in a fresh clone with an empty build folder from commit 2fa3d20, with `flow/top_eco.tcl` of commit 24862ff taken before the top's eco stage began, and took 4 hours 32 minutes with three levels side by side on 15 cores; the partitions' stages and the top's stages before its ECO gave exactly the earlier passes' results ([runs/seventh_pass.rst](runs/seventh_pass.rst)). Its first start, at 8e3c819, had stopped at once on a missing make rule for the partitions' routed extraction (fixed in 764351e). It ends with a non-zero status while a level is open or an own script fails. Each own script has a `-demo` target that feeds it a bad input ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)). `build/` holds every result and is never committed.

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
