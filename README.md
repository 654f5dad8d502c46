# longbill-btb

longbill-btb is the decode-side target buffer allocator and history repair unit of a server core's front end. Decode reports up to four branches a cycle that the predictor missed. The unit allocates them into a 2,048-entry branch target buffer in four banks, rebuilds the predictor's folded histories for their fetch block, and answers one fetch lookup a cycle in exactly five cycles. It is built in ASAP7 for 900 MHz at the SS corner as three levels: four `btb_bank` partitions with two 256x64 SRAMs each, one `btb_hist` partition with four 64x64 register files, and the `longbill_btb` top.

![Top level after its clock tree (top-cts-2)](doc/layout.png)

The picture is the top after its clock tree in the first full pass (run top-cts-2, rendered by `flow/picture.tcl`): banks 0 and 1, the history partition and banks 2 and 3 west to east on a 581 um strip, with the north spine above them, the checkpoint and history registers above the history partition, and the fenced intake and router logic in the south spine under it.

## Targets and results

The RTL was frozen at commit e3aa936 and changed once since, for a reason that the first pass's reports gave (specification, RTL freeze). Figures come from the runs in [runs/index.rst](runs/index.rst) and from the bench run named. The second full pass ([runs/second_pass.rst](runs/second_pass.rst)) rebuilt every level with `make` from an empty build folder: the history partition went to GDS and passed a whole sign-off run, the bank was still in detailed routing and the top in its own when the figures below were taken. Slack rests on the SRAMs' typical-only views derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 1,111 ps, WNS >= 0 | history +174.2 ps (sign-off); bank -19.1 ps (TNS -29.1 ps), top +31.9 ps (global route) | second pass |
| Hold at SS and FF | WNS >= 0 | history +24.5 / +5.9 ps (sign-off); bank +2.7 / -6.7 ps, top -21.4 / -47.8 ps, not repaired there (global route) | second pass |
| Scan shift clock | 100 MHz | history +6.7 ns setup in `shift` (sign-off) | second pass |
| Max transition, data / clock | 150 ps / 90 ps | history: no data pin over 150 ps (sign-off), 84.2 ps on clock nets (own script) | second pass |
| SLVT share of cells | at most 32% | history 0%; bank 64 SLVT cells of 23,269 at global route | second pass |
| Hold buffers | under 8% of cell area | history 2.3% (own script, final); top 7.2% at global route | second pass |
| Starting utilization | bank 52%, history 46% | 52.0%, 45.5% | second pass |
| Channels between partitions | at most 12 um | 4.32 um | first pass |
| Static IR drop | 2.5% per rail (0.7% partition, 1.8% top) | history 0.550% (sign-off) | second pass |
| Lookup latency | at most 6 cycles | exactly 5 | bench `test=latency` |
| Lookups per kcycle | 1,000 | 1,000 | bench `test=workload` |
| Allocations per kcycle, sustained | 3,000 | 3,000 | bench `test=workload` |
| Rebuilt branches per kcycle | 4,000 | 4,000 | bench `test=workload` |
| Placed cells | about 112,000 | about 124,000 at global route (4 x 23,269 bank, 14,957 history, 16,335 top) | second pass |
| Sign-off A0 and B0 | SIGNOFF PASS at every level | history: SIGNOFF PASS (27 checks); bank and top: no run yet | second pass |

The design is not signed off. The RTL, the reference model and the self-checking bench are complete and pass at every level, with 100% line coverage and at least 97.5% branch coverage. Two bank mutants survive and are explained in [doc/verification.rst](doc/verification.rst), one of them the write queue's gate count, which no legal input can show. A second review of the plan found six cases; four were fixed in the RTL, one in the bank and one was already handled ([doc/design_review.rst](doc/design_review.rst), DR-16 to DR-21). Scan chains are stitched by placement at every level and checked in CI, and a gate-level simulation shifts all 36 chains (so far on the placed netlists).

The history partition is signed off at A0's targets. The bank's detailed routing converges slowly at 65.8% utilization (27,605 violations after its first pass, 3,564 after its eighth), and the top's global route detours some clock branches and long nets through its congested spines, so that its hold is not repaired there, and its detailed routing had only started, so neither has a GDS or a sign-off run yet, and the project's scripts that read every level's sign-off run (flat timing, IR shares, scan shift on final netlists) have not run. `make signoff` has not completed for every level.

## Using it

Required tools, all used where they are installed: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD with `sta`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 and `sha256sum`. `make picture` also needs ImageMagick's `convert`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make test

It runs, at every level, `signoff run --only lock,design,bench,coverage,mutants`, then the bank through global placement with checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, then `signoff run --early` on every level, and the floorplan and scan-chain checker against its bad inputs. It took 15 minutes from a clean checkout of commit 4203a4d with an empty HOME, on a machine shared with layout runs.

The flow, one Tcl script per stage with a database saved after each, is driven by make and reruns a stage only when the content of its inputs changes:

    make place LEVEL=btb_bank        # synthesis, floorplan, power grid, placement with scan chains, timing at SS and FF
    make grt LEVEL=btb_hist          # clock tree and global route, with timing reports
    make final LEVEL=btb_hist        # detailed route, final database, netlist, DEF and GDS
    make signoff                     # every level to GDS, signoff at every level, then the project's own scripts
    make own-checks                  # flat timing, four-state simulation, shares, clock transition, IR shares
    make scan-shift                  # the gate-level scan shift simulation of the final netlists

`make signoff` takes hours and runs outside CI. In the second pass the history partition's detailed routing took about 40 minutes at 5 threads and the bank's more than 2.5 hours at 6. Each own script has a `-demo` target that feeds it a bad input ([doc/signoff_scripts.rst](doc/signoff_scripts.rst)). `build/` holds every result and is never committed.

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
