# longbill-btb

longbill-btb is the decode-side target buffer allocator and history repair unit of a server core's front end. Decode reports up to four branches a cycle that the predictor missed. The unit allocates them into a 2,048-entry branch target buffer in four banks, rebuilds the predictor's folded histories for their fetch block, and answers one fetch lookup a cycle in exactly five cycles. It is built in ASAP7 for 900 MHz at the SS corner as three levels: four `btb_bank` partitions with two 256x64 SRAMs each, one `btb_hist` partition with four 64x64 register files, and the `longbill_btb` top.

![Top level after the routed ECO (rel-17)](doc/layout.png)

The picture is the top's A0 after its routed ECO, on the RTL of commit d8ac349 (run rel-17, rendered by `flow/picture.tcl` from the final database, as `make picture PICTURE_STAGE=6_final` does; the partitions' are in [runs/pictures](runs/pictures)): banks 0 and 1, the history partition and banks 2 and 3 west to east on a 511.92 um strip, with the north spine above them, the lookup, checkpoint and history registers above the history partition, and the intake and router logic in the south spine under it, where most of the top's wiring runs. The channels between the partitions and at both ends are closed to signals (drawn as blockages), and the clock port's net runs straight down over the history partition on M7.

## Targets and results

The RTL was frozen at commit e3aa936 and changed three times since, each time for a reason that a report or a failing test gave (specification, RTL freeze). The third change, commit d8ac349, mends two faults of the function in the history partition and the bank: a marked checkpoint write that answers a superseded history is now dropped whole, and the bank's record of writes keeps each entry for 32 cycles (interface specification, History rebuild, and Decode groups and allocation). The top's RTL is unchanged. The bench, coverage and mutant runs pass on it at every level (doc/verification.rst).

Every level has been laid out again on that RTL, and A0 and B0 signed off again: both revisions give SIGNOFF PASS at every level ([runs/restart_rule.rst](runs/restart_rule.rst)). Run rel-18 gives the A0 and B0 columns: `make -j3 signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 93b2586 with an empty build folder, which built both revisions to GDS in 5 hours 40 minutes on 15 cores; it was stopped as it started the top's B0 sign-off, which ran by hand in the same clone as `make build/signoff/longbill_btb_b0.done SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` (15 minutes), and the project's own scripts ran by hand there as `make -k own-checks` and `make scan-shift`, with and without `REVISION=b0`. Its A0 runs and its partitions' B0 runs repeated, to the last digit written, every sign-off figure of the runs rel-14 to rel-17, whose databases gave the table before it. A0 and B0 give SIGNOFF PASS at every level (28 checks at each partition's A0, 29 at the top's A0 and at each partition's B0, 30 at the top's B0). The project's own scripts pass on A0 but for starting utilization, and on B0 but for starting utilization and flat hold at FF, -0.8 ps inside bank 1 (both in the pending list). The release 1.0 column is the earlier RTL's, from run rel-2 at commit 864a50b ([runs/release.rst](runs/release.rst)), and no longer describes the design. Slack rests on the SRAMs' typical-only views derated by 10%, so it is an estimate.

| Target | Specification | A0 / B0 on the RTL of d8ac349 (rel-18) | Release 1.0, A0 / B0 (earlier RTL, rel-2) |
|---|---|---|---|
| Core clock, setup at SS (func) | 1,111 ps, WNS >= 0, TNS 0 | history +189.0 / +156.3 ps; bank +38.3 / +35.4 ps; top +127.5 / +128.3 ps | history +174.2 / +173.6 ps, bank +11.0 / +9.9 ps, top +149.5 / +149.1 ps, TNS 0 |
| Hold at SS and FF | WNS >= 0 with 5 ps (A0) or 10 ps (B0) of uncertainty | history A0 +24.9 / +7.6 ps, B0 +20.0 / +2.7 ps; bank A0 +14.1 / +2.2 ps, B0 +14.6 / +0.9 ps; top A0 +13.4 / +1.3 ps, B0 +12.3 / +2.1 ps; flat B0 at FF -0.8 ps (own script, a miss) | A0 history +24.5 / +5.9 ps, bank +16.8 / +2.1 ps, top +18.9 / +1.9 ps |
| Port registers against the top's mean | within 30 ps (flat) | A0: 14.3 to 24.1 ps at SS, 10.9 to 20.1 ps at FF; B0: 14.5 to 24.2 ps at SS (own script) | 23.5 / 24.3 ps at SS (own script) |
| Max transition, data | 150 ps (A0), 110 ps (B0) | none over the limit at any level of A0 or B0 | none over the limit at any level |
| Max transition, clock | 90 ps | A0: 49.1, 74.4 and 89.2 ps in the bank, history partition and top; B0: 49.6, 74.3 and 87.3 ps (own script) | 84.2, 45.2 and 63.5 ps (A0, own script) |
| SLVT share, hold buffers | at most 32%, under 8% of cell area | A0: SLVT 0 to 0.18%; hold buffers 3.62%, 2.26%, 7.61% of cell area in the bank, history partition and top; B0: top SLVT 1.66%, hold buffers 7.92% (own script) | A0: SLVT 0 to 0.03%, hold 2.26%, 3.31%, 7.71% |
| Starting utilization | bank 52%, history 46% | 57.8%, 49.4% of the scanned netlist: misses, in the pending list | 51.9%, 45.5%, of the synthesized area without scan flops |
| Static IR drop | 2.5% in all (0.7% partition, 1.8% top) | A0: top 1.337%, bank 0.413%, history 0.682%, 2.019% in all (own script); B0: top 1.339%, bank 0.413%, history 0.682%, 2.021% in all | history 0.550%, bank 0.474%, top 1.307% (A0) |
| Lookup latency | at most 6 cycles | exactly 5 (bench `test=latency`) | exactly 5 |
| Lookups, allocations, rebuilt branches per kcycle | 1,000, 3,000, 4,000 | 1,000, 3,000, 4,000 (bench `test=workload`) | 1,000, 3,000, 4,000 |
| Placed cells | about 105,000 | A0: 106,350 (top 16,564, four banks of 18,731, history 14,862); B0: top 16,688, bank 19,009, history 14,906 | about 105,400 (A0) |
| Detailed routing | no violations | none at any level of A0 or B0 | none at any level |
| Sign-off | SIGNOFF PASS at every level | A0: SIGNOFF PASS at `btb_hist`, `btb_bank` (28 checks each) and `longbill_btb` (29); B0: SIGNOFF PASS at `btb_hist`, `btb_bank` (29 each) and `longbill_btb` (30) | SIGNOFF PASS with the release bars at all six levels |

Release 1.0 is commit 864a50b, run against the lock as it stood at that commit. A0's and B0's build inputs have changed since then, so `make release-inputs`, which compares them with that commit, now fails by design. The 1 GHz grade (release 1.1) is deferred; its runs were of the RTL before d8ac349 ([runs/grade_build.rst](runs/grade_build.rst)), and `make test` still runs its bench and early runs.

## Using it

Required tools, all used where they are installed: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD with `sta`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and `sha256sum`. `make picture` also needs ImageMagick's `convert`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make test

It runs, at every level, `signoff run --only lock,design,bench,coverage,mutants`, then the bank through global placement with checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, then `signoff run --early` on every level, and the floorplan and scan-chain checker against its bad inputs. It took 18 minutes from a clean clone of commit 5913a38, on 15 cores shared with a layout run, with an empty HOME and no other environment than `PATH` (`.ci/run` then takes the flow and the kit from their installed folders, `/opt/orfs/flow` and `/opt/pdk`).

The flow, one Tcl script per stage with a database saved after each, is driven by make and reruns a stage only when the content of its inputs changes:

    make place LEVEL=btb_bank        # synthesis, floorplan, power grid, placement with scan chains, timing at SS and FF
    make grt LEVEL=btb_hist          # clock tree and global route, with timing reports
    make final LEVEL=btb_hist        # detailed route, ECO on extracted wires by threshold swaps (setup; in a partition also hold, at clock buffers) (at the top also the routed ECO), final database, netlist, DEF and GDS
    make b0                          # revision B0: the ECO on each level's routed A0 database, partitions first, with its repair rounds (and in the history partition, its added cells moved off the rows along the SRAMs' halos)
    make signoff                     # both revisions to GDS, signoff at every level of each, then the project's own scripts on each
    make signoff SIGNOFF_FLAGS=--record   # the same, renewing runs/signoff.csv after a change that moves the figures
    make release                     # make signoff SIGNOFF_FLAGS=--record, then signoff run --release on every level of both revisions
    make own-checks                  # flat timing, four-state simulation, shares, clock transition, IR shares (REVISION=b0 for B0)
    make scan-shift                  # the gate-level scan shift simulation of the final netlists (REVISION=b0 for B0)
    make handoff                     # hand-off views of each level and revision under build/handoff

`make signoff` takes hours and runs outside CI. In the fourth pass it ran in a fresh clone with an empty build folder from commit 6033f8e to commit 61d1e52, restarted on the same build folder at each of five commits in between, and took 3 hours 30 minutes with three levels side by side on 15 cores ([runs/fourth_pass.rst](runs/fourth_pass.rst)). The fifth pass built its levels with `make` in clones at the commits named in its record and brought their build folders together. The sixth pass rebuilt the top with `make` on that folder from its global route on, and `make -j3 signoff SIGNOFF_FLAGS=--record` at commit ca0ea51 then ran the top's eco and final stages, every level's sign-off and the project's scripts, in 1 hour 55 minutes, most of it the top's ECO route and its drc at three jobs ([runs/sixth_pass.rst](runs/sixth_pass.rst)). In the seventh pass `make -j3 signoff SIGNOFF_FLAGS=--record` ran in a fresh clone with an empty build folder from commit 2fa3d20, with `flow/top_eco.tcl` of commit 24862ff taken before the top's eco stage began, and took 4 hours 32 minutes with three levels side by side on 15 cores; the partitions' stages and the top's stages before its ECO gave exactly the earlier passes' results ([runs/seventh_pass.rst](runs/seventh_pass.rst)). Its first start, at 8e3c819, had stopped at once on a missing make rule for the partitions' routed extraction (fixed in 764351e). In the eighth pass the top's stages from its detailed route on were run by hand in `make`'s order on the seventh pass's build folder, and its sign-off run took 29 minutes ([runs/eighth_pass.rst](runs/eighth_pass.rst)). In the ninth pass `make -j3 signoff SIGNOFF_FLAGS=--record` ran at commit d792111 in a fresh clone beside the project's checkout, with an empty build folder and the lock check applied, and took 2 hours 41 minutes on 15 cores shared with B0's runs; at that commit it built and signed off A0 alone ([runs/ninth_pass.rst](runs/ninth_pass.rst)). Since commit a591ca2 it builds B0 as well. In run rel-18, at commit 93b2586 in a fresh clone with an empty build folder, `make -j3 signoff SIGNOFF_FLAGS=--record` built both revisions to GDS and signed off A0 at every level and both partitions' B0 in 5 hours 40 minutes on 15 cores ([runs/restart_rule.rst](runs/restart_rule.rst)). Release 1.0, `make -j4 release` at commit 864a50b in a fresh clone with an empty build folder, built and signed off both revisions and ran every release run in 6 hours 39 minutes on 15 cores, with the release runs started beside it as their prerequisites were met ([runs/release.rst](runs/release.rst)). It ends with a non-zero status while a level is open or an own script fails. Each own script has a `-demo` target that feeds it a bad input ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)). `build/` holds every result and is never committed.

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
