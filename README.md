# longbill-btb

longbill-btb is the decode-side target buffer allocator and history repair unit of a server core's front end. Decode reports up to four branches a cycle that the predictor missed. The unit allocates them into a 2,048-entry branch target buffer in four banks, rebuilds the predictor's folded histories for their fetch block, and answers one fetch lookup a cycle in exactly five cycles. It is built in ASAP7 for 900 MHz at the SS corner as three levels: four `btb_bank` partitions with two 256x64 SRAMs each, one `btb_hist` partition with four 64x64 register files, and the `longbill_btb` top.

![Top level after placement (trial-2)](doc/layout.png)

The picture is the placed top of run trial-2 (`make picture`): banks 0 and 1, the history partition and banks 2 and 3 west to east, with the north spine above them and the fenced intake and router logic in the south spine under the history partition.

## Targets and results

Figures come from the runs in [runs/index.rst](runs/index.rst), all at placement with ideal clocks, and from the bench run named. Slack rests on the SRAMs' typical-only views derated by 10%, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 1,111 ps, WNS >= 0 | bank +69.1 ps, history +210.8 ps, top +133.4 ps, TNS 0 | depth-24, trial-2 (placement, ideal clocks) |
| Hold at SS and FF | WNS >= 0 | SS +11.5 ps or better; FF bank -2.2 ps, history -9.9 ps, top +3.9 ps (no hold repair yet) | depth-24, trial-2 |
| Scan shift clock | 100 MHz | not timed yet | |
| Max transition, data / clock | 150 ps / 90 ps | 0 data violations; no clock tree yet | trial-2 |
| SLVT share of cells | at most 32% | 0% | trial-2 |
| Hold buffers | under 8% of cell area | bank 1.4%, history 2.6% (partitions after their clock trees) | cts-1, grt-1 |
| Starting utilization | bank 52%, history 46% | 51.3%, 45.8% (outlines snapped to the row and strap grid) | trial-2 |
| Channels between partitions | at most 12 um | 4.32 um | trial-2 |
| Static IR drop | 2.5% per rail (0.7% partition, 1.8% top) | not run | |
| Lookup latency | at most 6 cycles | exactly 5 | bench `test=latency` |
| Lookups per kcycle | 1,000 | 1,000 | bench `test=workload` |
| Allocations per kcycle, sustained | 3,000 | 3,000 | bench `test=workload` |
| Rebuilt branches per kcycle | 4,000 | 4,000 | bench `test=workload` |
| Placed cells | about 112,000 | 103,925 (without 5,770 taps), `WQ_DEPTH` 24 | trial-2, depth-24 |
| Sign-off A0 and B0 | SIGNOFF PASS at every level | not run: the flow ends at placement | |

The design is not signed off. The RTL, the reference model and the self-checking bench are complete and pass at every level, with 100% line coverage and at least 97.5% branch coverage, and the mutant draws are caught at every level except two mutants that no port can show ([doc/verification.rst](doc/verification.rst)). All three levels are placed on the designed floorplan at the real clock. Both partitions have their own clock trees with hold repaired (1.4% and 2.6% of cell area in hold buffers), and the bank routes globally with no overflow and +3.0 ps of setup slack, while the history partition still overflows at global route ([runs/clock_tree_and_global_route.rst](runs/clock_tree_and_global_route.rst)). The top's clock tree, scan stitching, detailed routing, GDS, sign-off and the B0 ECO are still open, and the open sign-off items stand in [signoff/pending](signoff/pending). The figures above come from commit bf13076 (flow) with the RTL of 5f69880.

## Using it

Required tools, all used where they are installed: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, GNU make, Python 3 and `sha256sum`. `make picture` also needs ImageMagick's `convert`. The kit is ASAP7 from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make test

It runs, at every level, `signoff run --only lock,design,bench,coverage,mutants`, then the bank through global placement with checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, then `signoff run --early` on every level, and the floorplan checker against two bad inputs. It took 16 minutes on 15 cores from a clean checkout with an empty HOME.

The flow, one Tcl script per stage with a database saved after each, is driven by make and reruns a stage only when the content of its inputs changes:

    make place LEVEL=btb_bank        # synthesis, floorplan, power grid, placement, timing at SS and FF
    make place-all                   # all three levels and the partitions' views for the top
    make check-floorplan LEVEL=btb_hist

`build/` holds every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file (`btb_bank`, `btb_hist`, `longbill_btb` and their units, SRAM and clock-gate wrappers) |
| `models/` | simulation models of the two SRAM macros |
| `model/`, `tb/` | the cycle-exact reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, placement, timing, views and CI checks |
| `scripts/` | the floorplan and scan target check |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | the specification, the interface specification, the design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
