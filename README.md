# longbill-btb

longbill-btb is the decode-side target buffer allocator and history repair unit of a server core's front end. Decode reports up to four branches a cycle that the predictor missed. The unit allocates them into a 2,048-entry branch target buffer in four banks, rebuilds the predictor's folded histories for their fetch block, and answers one fetch lookup a cycle in exactly five cycles. It is built in ASAP7 for 900 MHz at the SS corner as three levels: four `btb_bank` partitions with two 256x64 SRAMs each, one `btb_hist` partition with four 64x64 register files, and the `longbill_btb` top.

![Top level after the routed ECO (pass-8)](doc/layout.png)

The picture is the top after its routed ECO in the eighth full pass (run pass-8, rendered by `flow/picture.tcl` from the final database, as `make picture PICTURE_STAGE=6_final` does; the partitions' are in [runs/pictures](runs/pictures)): banks 0 and 1, the history partition and banks 2 and 3 west to east on a 511.92 um strip, with the north spine above them, the lookup, checkpoint and history registers above the history partition, and the intake and router logic in the south spine under it, where most of the top's wiring runs. The channels between the partitions and at both ends are closed to signals (drawn as blockages), and the clock port's net runs straight down over the history partition on M7.

## Targets and results

The RTL was frozen at commit e3aa936 and changed twice since, each time for a reason that the runs' reports gave (specification, RTL freeze). Both columns come from release 1.0, run rel-2: one `make -j4 release` at commit 864a50b in a clean clone beside the project's checkout, with an empty build folder and the lock check applied, which built A0 and B0 at every level, signed off each with `--record`, ran every project script on each revision and then `signoff run --release` at every level of both; it took 6 hours 39 minutes on 15 cores ([runs/release.rst](runs/release.rst)). Its A0 figures equal the ninth pass's to the digit. Bench figures come from the bench run named. Slack rests on the SRAMs' typical-only views derated by 10%, so it is an estimate.

| Target | Specification | A0 (release 1.0) | B0 (release 1.0) | 1 GHz grade (release 1.1, open) |
|---|---|---|---| ---|
| Core clock, setup at SS (func) | 1,111 ps, WNS >= 0, TNS 0 | history +174.2 ps, bank +11.0 ps, top +149.5 ps, TNS 0 (sign-off); flat +11.0 ps (own script) | history +173.6 ps, bank +9.9 ps, top +149.1 ps, TNS 0 (sign-off); flat +9.9 ps (own script) | 1,000 ps: history +62.5 ps (sign-off, rel-12); bank +10.1 ps (rel-12-b, failed on hold); top not reached |
| Hold at SS and FF | WNS >= 0 with 5 ps (A0) or 10 ps (B0) of uncertainty | history +24.5 / +5.9 ps, bank +16.8 / +2.1 ps, top +18.9 / +1.9 ps (sign-off); flat +17.4 / +1.9 ps in `func` and `shift` (own script) | history +21.3 / +2.3 ps, bank +16.1 / +2.0 ps, top +14.5 / +1.7 ps (sign-off); flat +14.5 / +1.7 ps in `func` and `shift` (own script) | history +24.6 / +7.3 ps; bank +3.1 / -4.9 ps (rel-12-b: one scan hop misses hold, open); top not reached |
| Port registers against the top's mean | within 30 ps (flat) | 23.5 ps at SS, 16.0 ps at FF, `func` and `shift` (own script) | 24.3 ps at SS, 16.4 ps at FF (own script) | not reached (no final top) |
| Scan shift clock | 100 MHz | +4.7 ns setup in `shift` flat at SS (own script), every level passes (sign-off) | the same | history +6.7 ns setup in `shift` at SS (sign-off) |
| Max transition, data | 150 ps (A0), 110 ps (B0) | no data pin over 150 ps at any level (sign-off) | no data pin over 110 ps at any level (sign-off) | history: none over 150 ps; bank: none over 150 ps with patch 70 (146.3 ps, rel-12-b) |
| Max transition, clock | 90 ps | 84.2, 45.2 and 63.5 ps in the history partition, bank and top (own script) | 84.9, 45.4 and 63.6 ps (own script) | 68.0 and 56.5 ps in the history partition and bank (own script); top not reached |
| SLVT share of cells | at most 32% | history 0%, bank 0.02%, top 0.03% (own script) | history 2.29%, bank 1.78%, top 1.48% (own script) | history 0%, bank 0.53% (own script) |
| Hold buffers | under 8% of cell area | history 2.26%, bank 3.31%, top 7.71% (own script) | history 2.28%, bank 4.13%, top 7.77% (own script) | history 2.32%, bank 4.07% (own script); top 4.33% at global route (grade-1) |
| Cells added or moved by B0 | at most 3% of the level's instances without physical-only cells | budget on A0: bank 219, history 156, top 62 ([runs/b0_budget.rst](runs/b0_budget.rst)) | bank 372 of 554 (2.01%), history 108 of 448 (0.72%), top 97 of 495 (0.59%) (sign-off's figures) | not applicable |
| Starting utilization | bank 52%, history 46% | 51.9%, 45.5% (own script) | unchanged (outline frozen) | 45.5% history (own script), A0's outlines |
| Channels between partitions | at most 12 um | 4.32 um, closed to signals | unchanged | A0's floorplan |
| Static IR drop | 2.5% in all (0.7% partition, 1.8% top) | history 0.550%, bank 0.474%, top 1.307%, 1.857% in all (sign-off, own script) | history 0.551%, bank 0.474%, top 1.310%, 1.861% in all (sign-off, own script) | history 0.574%; bank 0.444% with patch 70 (1.416% before it, rel-12) |
| Lookup latency | at most 6 cycles | exactly 5 (bench `test=latency`) | same logic (equivalence, sign-off) | A0's RTL unchanged; the locked bench passes at 1.000 ns (CI) |
| Lookups, allocations, rebuilt branches per kcycle | 1,000, 3,000, 4,000 | 1,000, 3,000, 4,000 (bench `test=workload`) | same logic | 1,000, 3,000, 4,000 (history partition's sign-off bench at 1.000 ns) |
| Placed cells | about 105,000 (corrected from 112,000, specification, Sizing) | about 105,400 (4 x 18,487 bank, 14,957 history, 16,525 top) | about 106,800 (4 x 18,814, 15,006, 16,581) | history 15,247, bank 19,175 (rel-12-b) |
| Detailed routing | no violations | none at any level | none at any level after the last repair round | history none; bank none with patch 65; top stopped in its ECO route (rel-12) |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS with the release bars: history 29 checks, bank 29, top 30 | SIGNOFF PASS with the release bars: history 30 checks, bank 30, top 31 | `btb_hist_1ghz` SIGNOFF PASS with the release bars (29 checks, rel-11 and rel-12); `btb_bank_1ghz` SIGNOFF FAIL in rel-12 (ir, electrical) and in rel-12-b (hold alone, -4.9 ps at FF); `longbill_btb_1ghz` not reached |

Release 1.0 is commit 864a50b, run against the lock as it stood at that commit, before the 1 GHz grade's limits were locked (at that commit the lock check now fails, since the commit has no copy of those limits). At that commit, `make release` in a clean clone gave SIGNOFF PASS with the release bars at all six levels, A0 and B0 of `btb_bank`, `btb_hist` and `longbill_btb`, with every project script passing on each revision and [signoff/pending](signoff/pending) empty. B0 adds or moves 108, 372 and 97 cells in the history partition, bank and top, within their 3%. `make handoff` built the views of both revisions from that build in 43 seconds each; B0's pin order equals A0's at every level. Later commits change only documents, records and the CI script's defaults for the tool folders; none changes the design, the flow or the sign-off configuration. Nothing in the specification is open. The RTL, the reference model and the self-checking bench are complete and pass at every level, with 100% line coverage and at least 97.5% branch coverage. Two bank mutants survive and are explained in [doc/verification.rst](doc/verification.rst), one of them the write queue's gate count, which no legal input can show. A second review of the plan found six cases; four were fixed in the RTL, one in the bank and one was already handled ([doc/design_review.rst](doc/design_review.rst), DR-16 to DR-21). Scan chains are stitched by placement at every level and checked in CI, and a gate-level simulation shifts all 36 chains through the final netlists of all three levels of each revision. Earlier steps: A0 first passed from one `make signoff` in the ninth pass ([runs/ninth_pass.rst](runs/ninth_pass.rst)), B0 first at the partitions in run b0-2 ([runs/b0.rst](runs/b0.rst)), and a first release attempt stopped on the command's refusal of `--record` with `--release` ([runs/release_attempt.rst](runs/release_attempt.rst)).

The 1 GHz grade is A0's frozen RTL closed at a 1,000 ps core clock with A0's outlines, pins, pin order, grid, bump sites and scan, built by `make release-1ghz` into `build/1ghz` and signed off with `signoff/LEVEL_1ghz.toml` ([runs/grade_build.rst](runs/grade_build.rst)). Release 1.1 is not made: no run of `make release-1ghz` has yet ended with SIGNOFF PASS at all three levels. Its two attempts ran in fresh clones with empty build folders and the lock applied. Both gave SIGNOFF PASS with the release bars at `btb_hist_1ghz` (+62.5 ps at SS, +7.3 ps of hold at FF, clock transition 68.0 ps against A0's 84.2). rel-11 stopped on one M5 spacing fault at the bank's clock pin (fixed by patch 65); rel-12 routed the bank clean but failed its sign-off on IR drop (1.416% against 0.7%, at a row rail that the SRAM's grid leaves without vias) and six slews up to 163.5 ps, and stopped in the top's ECO route on DRT-1231 (patches 70 and 75, not yet through a release run). The bank rebuilt with patch 70 on rel-12's folder (rel-12-b) passed IR drop and transition and failed on one scan hop's hold at -4.9 ps at FF, which the routed ECO has no step to repair; that is the next fix. A0's and B0's inputs are unchanged since release 1.0 (`make release-inputs`, PASS in both attempts). The grade's feasibility step found A0's routed bank 100 ps short at 1,000 ps and the grade's flow +41.9 ps at global route with 0.4% SLVT, so the RTL needed no restructure ([runs/grade_feasibility.rst](runs/grade_feasibility.rst)).

The top's hold cells are 7.71% of its cell area in A0 and 7.77% in B0, under the 8% limit with little room, 6.0% of it on the input ports, where each input's reference register and capture register are derated on their whole clock paths of about 360 ps. Trees of their own for the input registers, fed from the clock port ahead of the top's delay stages, took the top's hold cells on its final database from 1,957 to 1,208 (7.71% to 4.84% of its cell area, probe cts-x4, not signed off, [runs/eighth_pass.rst](runs/eighth_pass.rst)); that change is not adopted, since it would move A0's signed-off tree. The history partition's clock transition in B0 (84.9 ps) is the closest figure to its limit (90 ps) after the top's hold share.

## Using it

Required tools, all used where they are installed: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD with `sta`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and `sha256sum`. `make picture` also needs ImageMagick's `convert`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make test

It runs, at every level, `signoff run --only lock,design,bench,coverage,mutants`, then the bank through global placement with checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, then `signoff run --early` on every level, and the floorplan and scan-chain checker against its bad inputs. It took 6 minutes (337 s) from a clean clone of commit b748e5f with an empty HOME and no other environment than `PATH` (`.ci/run` then takes the flow and the kit from their installed folders, `/opt/orfs/flow` and `/opt/pdk`).

The flow, one Tcl script per stage with a database saved after each, is driven by make and reruns a stage only when the content of its inputs changes:

    make place LEVEL=btb_bank        # synthesis, floorplan, power grid, placement with scan chains, timing at SS and FF
    make grt LEVEL=btb_hist          # clock tree and global route, with timing reports
    make final LEVEL=btb_hist        # detailed route, setup ECO on extracted wires (at the top also the routed ECO), final database, netlist, DEF and GDS
    make b0                          # revision B0: the ECO on each level's routed A0 database, partitions first, with its repair rounds
    make signoff                     # both revisions to GDS, signoff at every level of each, then the project's own scripts on each
    make signoff SIGNOFF_FLAGS=--record   # the same, renewing runs/signoff.csv after a change that moves the figures
    make release                     # make signoff SIGNOFF_FLAGS=--record, then signoff run --release on every level of both revisions
    make own-checks                  # flat timing, four-state simulation, shares, clock transition, IR shares (REVISION=b0 for B0)
    make scan-shift                  # the gate-level scan shift simulation of the final netlists (REVISION=b0 for B0)
    make handoff                     # hand-off views of each level and revision under build/handoff

`make signoff` takes hours and runs outside CI. In the fourth pass it ran in a fresh clone with an empty build folder from commit 6033f8e to commit 61d1e52, restarted on the same build folder at each of five commits in between, and took 3 hours 30 minutes with three levels side by side on 15 cores ([runs/fourth_pass.rst](runs/fourth_pass.rst)). The fifth pass built its levels with `make` in clones at the commits named in its record and brought their build folders together. The sixth pass rebuilt the top with `make` on that folder from its global route on, and `make -j3 signoff SIGNOFF_FLAGS=--record` at commit ca0ea51 then ran the top's eco and final stages, every level's sign-off and the project's scripts, in 1 hour 55 minutes, most of it the top's ECO route and its drc at three jobs ([runs/sixth_pass.rst](runs/sixth_pass.rst)). In the seventh pass `make -j3 signoff SIGNOFF_FLAGS=--record` ran in a fresh clone with an empty build folder from commit 2fa3d20, with `flow/top_eco.tcl` of commit 24862ff taken before the top's eco stage began, and took 4 hours 32 minutes with three levels side by side on 15 cores; the partitions' stages and the top's stages before its ECO gave exactly the earlier passes' results ([runs/seventh_pass.rst](runs/seventh_pass.rst)). Its first start, at 8e3c819, had stopped at once on a missing make rule for the partitions' routed extraction (fixed in 764351e). In the eighth pass the top's stages from its detailed route on were run by hand in `make`'s order on the seventh pass's build folder, and its sign-off run took 29 minutes ([runs/eighth_pass.rst](runs/eighth_pass.rst)). In the ninth pass `make -j3 signoff SIGNOFF_FLAGS=--record` ran at commit d792111 in a fresh clone beside the project's checkout, with an empty build folder and the lock check applied, and took 2 hours 41 minutes on 15 cores shared with B0's runs; at that commit it built and signed off A0 alone ([runs/ninth_pass.rst](runs/ninth_pass.rst)). Since commit a591ca2 it builds B0 as well. Release 1.0, `make -j4 release` at commit 864a50b in a fresh clone with an empty build folder, built and signed off both revisions and ran every release run in 6 hours 39 minutes on 15 cores, with the release runs started beside it as their prerequisites were met ([runs/release.rst](runs/release.rst)). It ends with a non-zero status while a level is open or an own script fails. Each own script has a `-demo` target that feeds it a bad input ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)). `build/` holds every result and is never committed.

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
