1 GHz grade: build and release 1.1
==================================

The grade is A0's frozen RTL closed at a 1,000 ps core clock with A0's outlines, macro placement, pins and pin order, power grid, bump sites, scan chains, modes and clock names. ``make release-1ghz`` builds it with A0's own make rules in a work area of its own (``flow/1ghz/work.sh``), in which the grade's constraints (``constraints/LEVEL.1ghz.MODE.sdc``) and design files (``designs/*_1ghz.json``, 1.000 ns for the bench and the power run) stand under A0's names, the synthesis period comes from ``GRADE_PERIOD_PS`` in ``flow/grade.mk``, and the patches in ``flow/1ghz/patches`` are applied in name order. It builds into ``build/1ghz/LEVEL`` and signs off with ``signoff/LEVEL_1ghz.toml``. No file that A0 or B0 builds from changes (``make release-inputs``).

The grade's flow differs from A0's in these patches:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Change
   * - ``05-stage-times``
     - Each stage writes its start and end into ``build/1ghz/stage_times.txt`` (``make grade-1ghz-grade-times``).
   * - ``10-synthesis-period``
     - Synthesis at the grade's period; setup repair may use SLVT from placement on.
   * - ``20-outlines-margins``
     - The A0 outlines as fixed widths; setup margins of 80 ps at placement and 60 ps after the tree in the bank, 20 and 0 in the history partition and the top; useful skew on the bank's 24 write-queue entry gates (a ``BUFx2`` ahead of each, ``flow/1ghz/useful_skew.tcl``); the history partition's tree sized to a 60 ps transition estimate against A0's 70 ps, since A0's routed clock nets reached 84.9 ps in B0 against the 90 ps limit.
   * - ``30-placement-setup``
     - Setup repair after placement with ``scan_en`` held low, as functional mode holds it.
   * - ``40-tree-skew``
     - The tree's transition target and the useful skew taken from the level's settings; setup repair after the tree with the stage's margin.
   * - ``50-top-input-trees``
     - The top's input registers (316 and 408 on the two spines) on clock trees of their own from the clock port ahead of the top's delay stages (``flow/1ghz/input_trees.tcl``), landing about 22 ps before the top's mean arrival (probe cts-x4 of the eighth pass).
   * - ``55-route-transition``
     - The history partition's slews repaired 35% under the limit at global route, against 20% elsewhere.
   * - ``60-routed-transition``
     - The routed ECO swaps the driver of any data pin within 10 ps of the transition limit to its SLVT twin.

A partition whose detailed route ends with violations gets the wires of the nets named in the router's report removed and routed once more before extraction (``flow/1ghz/route_drc.tcl``, in ``flow/1ghz/rules.mk``); the step fails unless the route ends clean.

Development build (grade-1)
---------------------------

The first build of the grade ran in the project's checkout from commit 5e1d57f on, with the patches as they were landed one by one. It decided three things.

History partition. Its first route left 10 data pins over the 150 ps limit, the worst at 160.6 ps on a 20-load net driven by a ``BUFx6f`` whose transition global route had put at 113 ps. The routed ECO's SLVT swap of the drivers (patch 60) did not bring it under the limit. With the slews repaired 35% under the limit at global route (patch 55), the next route ended with no pin over the limit, +62.5 ps of setup at SS and +7.3 ps of hold at FF, and the recorded sign-off run of ``btb_hist_1ghz`` gave SIGNOFF PASS (28 passed), 31.161 mW on the workload and 2,027.1 um2 of cells. Global route had read +99.3 ps of setup before the change.

Bank. Its detailed route went from 14,318 violations in the first pass down to one, which the remaining passes never reached: an M5 spacing fault between the wire on ``clk`` and the pin ``lkp_set[1]`` at x = 48.55 um, y = 58.07 to 58.32 um, on the north edge next to the clock pin. That led to the reroute step above.

Top. The input trees of patch 50 were tried at global route on the grade's top against the same top without them: setup +74.5 ps against +42.7 ps, hold cells 4.33% of the cell area against 4.59%, and the input registers 27.5 and 25.6 ps before the top's mean arrival on the two spines. The same reading gave a port-register spread of 32.6 ps against 8.2 ps without the trees; the flat check of the port registers (within 30 ps of the top's mean) has not yet run on a final grade top, so this stays a risk to that check.

Release attempt rel-11
----------------------

``make -j4 release-1ghz`` at commit 6111f08, in a fresh clone beside the project's checkout with an empty build folder, on 15 cores, from 09:11 to 11:11 UTC (exit status 2). ``make release-inputs`` passed at its start (332 rules, 97 input files, 23 variables, equal to commit 864a50b). The history partition reached SIGNOFF PASS in its recorded run (09:31 to 09:40) and in its release run (09:40 to 09:50, 29 passed). The top's detailed route ended clean (09:17 to 09:49). The bank's detailed route took its 24 passes, 90 minutes, and ended on one violation, which the reroute step (``flow/1ghz/route_drc.tcl``) left in place after 16 passes:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clk net:lkp_set[1]
   	bbox = (48.5520, 58.1010) - (48.5760, 58.3200) on Layer M5
   drc_violations 1
   Error: route_drc.tcl, 47 the reroute left 1 violations, see build/btb_bank/reports/6_2_route_drc.rpt

Cause: the bank's clock pin (x 48.576 to 48.600 um on M5) stands 24 nm from the pin ``lkp_set[1]`` (x 48.528 to 48.552 um), and the clock port's net carries the tree's non-default rule (``CTS_NDR_0``: 48 nm spacing on M5 against the layer's 24 nm), so no wire can leave the clock pin along M5 within that rule. Fix: patch 65 gives that one net, which runs from the pin to the root buffer, the default rule before detailed routing; the tree's other 62 nets keep the rule.

Release attempt rel-12
----------------------

``make -j4 release-1ghz`` at commit 73ea793 (patch 65 added), in a fresh clone with an empty build folder, from 11:46 to 13:15 UTC (exit status 2). Stage times from ``build/1ghz/stage_times.txt`` (minutes):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``btb_hist``
     - ``btb_bank``
     - ``longbill_btb``
   * - Synthesis to placement, with early views
     - 1.1
     - 1.1
     - 1.8 (from 11:48, after the partitions' placed views)
   * - Clock tree and global route, with views
     - 1.1
     - 1.7
     - 2.0
   * - Detailed route
     - 15.6
     - 68.9
     - 22.8
   * - Extraction, routed ECO, final, sign-off views
     - 1.0
     - 1.2
     - stopped in the ECO route
   * - Sign-off, recorded run
     - 5.2: SIGNOFF PASS (28 passed)
     - 7.0: SIGNOFF FAIL
     - not reached
   * - Sign-off, release run
     - 4.6: SIGNOFF PASS (29 passed)
     - not started
     - not reached

The bank's route ended clean in 68.9 minutes with the clock net on the default rule. Its recorded run failed two checks:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
     slew/func/SS: 6 pins over; worst _19491_/A2 0.1635 ns (at most 0.15), _19380_/B 0.1631 ns (at most 0.15)
   FAIL  ir           1 of 2 items passed
     drop/VDD: 1.4159 % (at most 0.7), 9.91 mV at alloc_mask_q[0]$_SDFF_PN0_ (1.647, 6.48)
   SIGNOFF FAIL btb_bank_1ghz (not signed off): 26 passed; failed: ir, electrical

Slew. Every pin over the limit lies on two nets of placement repair buffers, ``net2399`` (a ``BUFx10`` in SLVT, 22 loads, up to 163.5 ps) and ``net2933`` (a ``BUFx6f`` in SLVT, 17 loads, up to 145.7 ps, within 10 ps of the limit). The routed ECO had already swapped both drivers to SLVT (8 drivers swapped, 6 pins left over), and a routed database allows no new buffer without another route. Fix: the bank's slews are repaired 35% under the limit at global route, as the history partition's are since grade-1 (patch 70).

IR drop. The VDD voltage falls steadily along the row rail at y = 6.48 um from x = 12 um (0.6941 V) to the west end (0.6901 V). The SRAM of way 0 stands from y = 8.64 um with a 2.16 um halo, so the rail at 6.48 um lies on the halo's edge, and the power grid puts no M2 to M5 via on it under the macro (the vias of the core's M5 strap at x = 1.368 um stop at y = 5.94 um and start again at 52.92 um). That rail is fed along M1 and M2 from beyond the macro, and the tree had put a clock leaf buffer, ``clkbuf_leaf_85_clk_regs`` (``BUFx12``), at x = 2.32 um in the row under it. A0's bank, rebuilt on the same grid and judged by the same command version, drops 0.399% on VDD and 0.474% on VSS at its worst points, both at ``clkbuf_3_2__f_clk_regs`` (19.71, 51.84), and nothing in the row at 6.48 um below 0.6988 V. Fix: patch 70 puts a placement blockage on that row beside each way (from the end cap to the halo's far edge), so that no cell sits there; the grid stays A0's.

Top. Its ECO (``flow/top_eco.tcl``) balanced the spines and partition pins, repaired slews (746 drivers upsized, 108 buffers) and hold (150 buffers, 151 delay cells on the flat timing's 952 endpoints), and its detailed route then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_intake.ring_data\[108\]$_DFF_P_/SI does not have access point
   Error: top_eco.tcl, 574 DRT-1231

Fix: patch 75. When the ECO route stops on DRT-1231, every signal net's wires are removed and the level is routed again from the ECO's global route guides, in the 12 passes of its first route.

Bank rebuild (rel-12-b)
-----------------------

The bank was built again from its floorplan on rel-12's build folder with patch 70 (commits 31ed9a1 to d08ba88), by ``make`` on the grade's work area with target ``build/signoff/btb_bank.recorded``. Its placement left no cell in the two blocked rows (checked on the placed and tree databases), and global route found 224 and then 20 slews to repair with the larger margin, with no overflow. Detailed routing ended clean after 84 minutes; the routed ECO swapped 19 cells to SLVT for setup and 2 drivers for transition, and left no slew over the limit. The recorded sign-off run (``build/signoff/btb_bank.log`` of the work area) then passed IR drop and electrical and failed on hold alone:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
     fail hold/func/TT: -0.002281 ns (at least 0), queue_tag[161]$_DFF_P_/QN to queue_tag[13]$_DFF_P_/SI; 1 of 6247 endpoints miss
     fail hold/func/FF: -0.004885 ns (at least 0), queue_tag[161]$_DFF_P_/QN to queue_tag[13]$_DFF_P_/SI; 2 of 6247 endpoints miss
   SIGNOFF FAIL btb_bank_1ghz (not signed off): 27 passed; failed: slack

IR drop fell from 1.416% to 0.444% on VDD (0.414% on VSS), now at ``clkbuf_3_0__f_clk_regs`` (20.142, 31.32) in the core, and the worst data transition is 146.3 ps. Setup at SS is +10.1 ps. The hold miss is a scan-chain hop between two write-queue tag registers, which global route's hold repair had left above its margin and which the routed wires brought to -4.9 ps at FF (the flow's own reading after the route: -4.9 ps). The routed ECO repairs setup and transition by threshold swaps only, which leave the wires in place, and has no hold step, so a hold miss that appears in routing stays. The next attempt needs either a larger hold margin at the bank's global route or a hold step in the routed ECO with an incremental route, as B0's rounds have; neither was run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``btb_bank`` grade, rel-12
     - ``btb_bank`` grade, rel-12-b
   * - Setup at SS (ps)
     - +19.8
     - +10.1
   * - Hold at SS / TT / FF (ps)
     - +14.9 / +7.2 / +2.2
     - +3.1 / -2.3 / -4.9 (FAIL)
   * - Static IR drop, VDD
     - 1.416% (FAIL)
     - 0.444%
   * - Data transition, worst
     - 163.5 ps, 6 pins over (FAIL)
     - 146.3 ps
   * - SLVT share / hold-cell share (own script)
     - 0.66% / 4.06%
     - 0.53% / 4.07%
   * - Clock transition (own script)
     - 46.8 ps
     - 56.5 ps
   * - Placed cells / cell area (um2)
     - 18,721 / 2,795.2
     - 19,175 / 2,836.6
   * - Power on the workload / leakage at TT (mW)
     - 15.021 / 0.287
     - 15.056 / 0.288

The top was started again from its floorplan on the same folder after the bank's run, since the bank's placed views had changed. That clone's work area had been synchronised before patch 75 landed, so the top ran without it. Its detailed route ended with one violation (M4 metal spacing between ``u_bank2`` and ``alloc_target[55]`` at x = 308.82 um, y = 21.31 um), and its ECO route stopped again on DRT-1231, this time on another untouched pin:

.. code-block:: text

   [ERROR DRT-1231] Pin head_fold\[36\]$_DFF_P_/SE does not have access point
   Error: top_eco.tcl, 574 DRT-1231

So the stop recurs on different pins, and patch 75 has not yet been run. The grade's top has no final database.

Against A0
----------

A0's figures are release 1.0's (run rel-2), except leakage, which comes from ``signoff run --only power`` on A0 rebuilt by ``make`` in the project's checkout at commit 73ea793 (its partitions' total power equals release 1.0's to the digit: 28.068 and 13.460 mW). The grade's history partition is run rel-12's, equal to rel-11's and grade-1's to the digit. The grade's bank is rel-12's, which failed its sign-off on IR drop and slew; the grade's top has no final database yet. Slack at SS and FF in ``func``, hold with 5 ps of uncertainty, power on the locked workload at the level's period (1.111 ns for A0, 1.000 ns for the grade); SLVT and hold-cell shares from the project's ``design_shares`` script, clock transition from ``clock_transition``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``btb_hist`` A0
     - ``btb_hist`` grade
     - ``btb_bank`` A0
     - ``btb_bank`` grade (rel-12, FAIL)
     - ``longbill_btb`` A0
     - ``longbill_btb`` grade
   * - Setup slack at SS (ps)
     - +174.2
     - +62.5
     - +11.0
     - +19.8
     - +149.5
     - not reached (+84.7 at the routed database, flow's timing)
   * - Hold slack at SS / FF (ps)
     - +24.5 / +5.9
     - +24.6 / +7.3
     - +16.8 / +2.1
     - +14.9 / +2.2
     - +18.9 / +1.9
     - not reached
   * - SLVT share of cells
     - 0%
     - 0%
     - 0.02%
     - 0.66% (124 of 18,721)
     - 0.03%
     - not reached
   * - Hold-cell share of cell area
     - 2.26%
     - 2.32%
     - 3.31%
     - 4.06%
     - 7.71%
     - not reached (4.33% at global route, grade-1)
   * - Clock transition (ps)
     - 84.2
     - 68.0
     - 45.2
     - 46.8
     - 63.5
     - not reached
   * - Cell area (um2)
     - 1,997.0
     - 2,027.1
     - 2,752.7
     - 2,795.2
     - 2,497.7
     - not reached
   * - Leakage at TT (mW)
     - 0.533
     - 0.534
     - 0.285
     - 0.287
     - 0.025 (the top's own cells)
     - not reached
   * - Total power on the workload (mW)
     - 28.068
     - 31.161
     - 13.460
     - 15.021
     - 92.991 (whole block)
     - not reached
   * - Static IR drop
     - 0.550%
     - 0.574%
     - 0.474%
     - 1.416% (VDD, FAIL)
     - 1.307% (top's grid)
     - not reached

The history partition's clock transition fell from 84.2 ps to 68.0 ps with its tree sized to a 60 ps estimate (patch 20), the margin that the plan asked to design in. Its power rises by 11%, the ratio of the clocks, and its leakage stays, since it has no SLVT cell.

Worst paths
-----------

From the sign-off command's reports of each level's recorded run in rel-12 (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Startpoint
     - Endpoint
     - Arrival (ns)
     - Slack (ns)
   * - ``btb_hist``
     - setup, SS
     - ``u_ckpt3.u_sram`` (checkpoint register file)
     - ``s4_coarse[80]``
     - 1.0456
     - +0.0625
   * - ``btb_hist``
     - hold, FF
     - ``held[166]``
     - ``hist_data[153]``
     - 0.1298
     - +0.0073
   * - ``btb_bank`` (failed run)
     - setup, SS
     - ``alloc_lane[0].tag_q[8]``
     - ``u_write_queue.tail_plus1[19]``
     - 1.1184
     - +0.0198
   * - ``btb_bank`` (failed run)
     - hold, FF
     - ``u_write_queue.entry_word[1069]``
     - ``u_write_queue.entry_word[719]``
     - 0.1606
     - +0.0022

The history partition's worst setup path is A0's: the outgoing-bit selection behind a checkpoint register file. The bank's is the enqueue match into the write queue's tail, which the feasibility step predicted; the entries' useful skew moved the worst path from the entry words to the tail pointer.

Pictures
--------

Rendered by ``flow/picture.tcl`` from the final databases, as ``make pictures PICTURE_STAGE=6_final`` does in the grade's work area, and scaled to 600 pixels: the history partition of run rel-12 (signed off) and the bank of run rel-12-b (failed on hold). The bank shows its two ways at the west and east edges. The grade's top has no final database yet.

.. image:: pictures/1ghz_btb_hist_6_final.png

.. image:: pictures/1ghz_btb_bank_6_final.png
