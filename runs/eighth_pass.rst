Eighth full pass
================

The eighth pass reworked the top's routed ECO and reran the top from its detailed route on the seventh pass's build folder (run pass-8). The RTL, the partitions and the top's placement, tree and global route are the seventh pass's, whose stages were not rerun. The top's stages from its detailed route on were run by hand, in the order that ``make`` runs them, in a worktree of the commits named below, at 4 threads and 8 for detailed routing.

Cause
-----

In the seventh pass the top's first detailed route ran one pass, for extraction, and the ECO's route ran the rest. The ECO measured the clock on the first pass's wires, and its own route then routed every net again. In the sixth pass this left the ``u_history`` registers about 30 ps later than measured (419.5 ps at SS against the first route's 390 ps), and in the seventh pass the leaf moves, judged on wires that did not reach the moved leaves, made them later still.

Fix
---

- The leaf moves are gone (commit f52ee05).
- The top is routed to the end before its ECO: 12 passes, 71.6 minutes at 8 threads and 17.4 GB, from 11,111 violations after the first pass to 3 after the last.
- The ECO measures the clock on those wires. It first brings the two spines' register means within half a delay stage of each other, and then centres each partition's port registers on the top's mean as before.
- The new and changed cells are legalized with every other cell locked, and only their nets lose their wires. Global route runs in full after the edits (commit 3922363), and nets whose guides stay as they were keep their wires in the detailed route.
- After the ECO's route, the route is extracted, and the driver of each pin within 3% of its transition limit takes its SLVT twin, which leaves every wire in place (commit 3c5b389).

On the full route, flat timing found the spines 13.5 ps apart (north 388.3 ps, south 374.8 ps at SS), so no spine stage moved. The history partition's port registers stood at 367.4 to 396.8 ps against the top's mean of 365.9 ps, and one delay stage came off its pin. The ECO then upsized 814 drivers, added 109 slew buffers, 54 hold buffers and 323 delay cells for flat hold at 269 endpoints, and opened 1,758 nets. Global route gave 1,700 nets new or changed guides, and the ECO's route went from 9,496 violations after its first pass to none after its seventh, in 27.3 minutes at 8 threads and 18.9 GB. Five drivers then took their SLVT twins (worst pin 150.8 ps before, 143.1 ps after).

Incremental global route
------------------------

The first run of this ECO (pass-8-a, commit f52ee05) used the global router's incremental mode. A global route of the session reproduced the guides of every routed net (0 of 17,526 differed), and the incremental route then gave the 1,758 open nets their guides with a congestion warning. It sent 57 of them round the die: ``rebuild_data[163]``, whose two pins lie 16 um apart, got guides from x 107.7 to 392.7 um and 144 fF. The top's sign-off read:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 144 pins over; worst eco_flat_hold_8213920/A 3.322 ns (at most 0.15)
   FAIL  slack        setup/func/SS: -0.9922 ns, u_hist/hist_data[163] to u_history.out_data[163]$_DFF_P_/D

Its route had left one short on M6, where ``rebuild_data[176]`` meets ``u_bank2``'s edge. A phase that removed that net's wires and routed it again in a session of its own was tried and taken out: the router went over the whole die again and turned the one violation into 99, then 76 and 75.

Result
------

The top's sign-off, ``signoff run signoff/longbill_btb.toml --record`` at commit 99b2d7e, against the seventh pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass
     - Eighth pass
   * - verdict
     - SIGNOFF FAIL (routing, lvs, slack, clocks; open electrical)
     - SIGNOFF PASS (28 checks passed)
   * - setup at SS
     - +143.6 ps
     - +149.5 ps
   * - hold at SS / TT / FF
     - +6.7 / -5.1 / -10.3 ps
     - +18.9 / +11.5 / +1.9 ps
   * - port skew at SS
     - 65.1 ps against 55.6
     - 36.4 ps against 55.6 (clock skew 66.8 ps)
   * - data pins over 150 ps
     - 13, worst 162.1 ps
     - none
   * - router violations
     - 14
     - none
   * - cells, cell area, wire
     - 16,408, 2,489.0 um2, 290,204 um
     - 16,525, 2,497.7 um2, 292,899 um
   * - power, IR drop
     - 93.0 mW, 1.308%
     - 93.0 mW, 1.307%

The sign-off run took 29 minutes at four jobs and ended:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 121 s
   PASS  electrical   13 of 13 items passed, 121 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  clocks       10 of 10 items passed, 341 s
   PASS  lvs          7 of 7 items passed, 388 s
   SIGNOFF PASS longbill_btb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's scripts on the same run, against the seventh pass:

.. list-table::
   :header-rows: 1

   * - Script
     - Seventh pass
     - Eighth pass
   * - flat timing, ``func`` SS / FF
     - PASS, hold +2.8 ps / FAIL, hold -22.9 ps
     - PASS, hold +17.4 ps, setup +11.0 ps, port registers within 23.5 ps / PASS, hold +1.9 ps, within 16.0 ps
   * - flat timing, ``shift`` SS / FF
     - FAIL, banks' port registers 51.1 ps from the mean / FAIL, hold -10.3 ps
     - PASS, hold +17.4 ps, within 23.5 ps / PASS, hold +1.9 ps, within 16.0 ps
   * - clock transition, top
     - FAIL, 96.8 ps
     - PASS, 63.5 ps at ``clkbuf_leaf_1_clknet_spine_south_regs/A``
   * - design shares, top
     - PASS, hold cells 7.45%
     - PASS, hold cells 7.71%, SLVT 0.03% (5 cells)
   * - scan shift, four-state simulation, IR shares
     - PASS
     - PASS, PASS, PASS (1.857% in all)

Flat timing in ``shift`` now moves the case on ``scan_en`` to the scan flops' SE pins as the constraints are read (``scripts/shift_case.tcl``). With the port held, the timer passed no rising edge through the clock gates and timed 1,187 of the top's 2,943 registers, which made the seventh pass's shift-mode port skew of 51.1 ps. All 2,943 are now timed, and the shift figures equal the ``func`` ones.

Worst paths
-----------

The worst setup path at SS and hold path at FF in ``func`` of each level's sign-off run (the partitions' runs are the seventh pass's, whose databases did not change):

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``btb_bank``
     - setup, SS
     - ``alloc_lane[1].tag_q[7]$_DFF_P_``
     - ``u_write_queue.entry_word[1023]$_DFF_P_``
     - +11.0
   * - ``btb_bank``
     - hold, FF
     - ``u_write_queue.head_plus1[9]$_SDFFE_PN0P_``
     - ``u_write_queue.entry_word[1519]$_DFF_P_``
     - +2.1
   * - ``btb_hist``
     - setup, SS
     - ``ckpt_data[32]`` (input)
     - ``ckpt_data_q[32]$_DFF_P_``
     - +174.2
   * - ``btb_hist``
     - hold, FF
     - ``held[211]$_DFF_P_``
     - ``s4_pointer[5]$_DFF_P_``
     - +5.9
   * - ``longbill_btb``
     - setup, SS
     - ``u_intake.count[1]$_SDFF_PN0_``
     - ``head_target[89]$_DFF_P_``
     - +149.5
   * - ``longbill_btb``
     - hold, FF
     - ``u_router.route_bank[3]$_DFF_P_``
     - ``alloc_mask[5]$_SDFF_PN0_``
     - +1.9

The full reports are ``build/signoff/LEVEL/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The bank's worst setup endpoints are write-queue entries, whose paths carry the slow nets that B0 must repair (runs record Revision B0 budget on the A0 databases).

Hold at the top's inputs
------------------------

The top's hold cells come mostly from its input ports. On pass-8-a's ECO, 1,463 of the 1,957 hold cells (149.3 um2, 6.0% of the top's cell area) lie on paths from an input port, 351 (28.7 um2) on the history partition's outputs (323 of them the ECO's delay cells for flat hold), and 143 on paths between the top's registers. Each input's external launch is timed at a register whose arrival is the top's mean (``at_mean_arrival``), early-derated, and its capture late-derated, and the reference pin takes no common-path credit. On the placed tree before hold repair, ``ckpt_wr_data[62]`` arrives at 336.1 ps at SS and ``ckpt_data[62]`` captures at 423.0 ps: 5% on each of two clock paths of about 360 ps, and the north spine's registers about 25 ps after the mean. Hold at the tree stage missed at 812 endpoints, 730 of them behind input ports by -54 to -74 ps on average, and took 1,524 hold buffers.

Three trials on the tree stage, on copies of the placed top, moved leaves that clock mostly input registers a level up. In probe cts-x1, 28 leaves that arrived 10 ps or more after the top's mean moved before the spines were balanced, and landed 23 ps early to 10 ps late. The spines' balance on every register then moved the reference with them, and hold took 1,578 buffers against 1,524. Probe cts-x2 left those registers out of the spines' balance, and they ended 11.4 ps after the mean (1,672 buffers). Probe cts-x3 moved 47 leaves after every other balancing step. Each leaf landed 20 to 40 ps earlier as it moved, but the load that each added to the net above slowed the leaves left there, and the input registers ended 0.5 ps after the mean on average (1,704 buffers). Leaf moves therefore do not give the input registers an earlier clock.

Probe cts-x4 gave the 720 input registers trees of their own instead, one under a root buffer in each spine, left them out of the spines' balance, and after every other balancing step connected each root straight to the clock port, ahead of the top's delay stages, with delay stages of its own until its registers landed about 25 ps before the top's mean (8 stages in the north spine, -26.3 ps, and 7 in the south, -22.7 ps). Hold at the tree stage then took 954 buffers (97.3 um2, 4.44% of the cell area at that stage) against 1,524 (155.5 um2, 6.91%). The inputs' misses before repair fell from about -60 to -27 ps on average, and 449 paths from the early input registers into the intake's registers now missed, by -3.9 ps on average. Carried through the top's global route, whose repair runs hold again on the global-route wires, it ended with 1,001 hold buffers (102.0 um2, 4.29% of the cell area) against the eighth pass's 1,561 (159.3 um2, 6.55%) at the same stage, with no overflow and no setup violation. Routed in 12 passes to no violation and taken through the ECO of this pass (with this pass's ECO of commit 3c5b389, on copies), the top ended with 1,208 hold cells (117.5 um2, 4.84% of its cell area) against this pass's 1,957 (7.71%): 29 hold buffers and 178 delay cells for flat hold in the ECO, against 54 and 323. The ECO's route went from 9,110 violations to none in seven passes (25 minutes). Before its sign-off, the project's extraction at SS gave setup +153.1 ps, no data pin over 150 ps (worst 144.2 ps) and 64.7 ps on clock nets, and the views gave hold +3.4 ps. It was not signed off. It leaves the input registers up to about 30 ps from the top's mean, which the port skew's 55.6 ps allows.

B0's budget on this top (runs record Revision B0 budget on the A0 databases) is 62 instances, 0.38% of its 16,530, with 2 hold cells, so B0 fits under the hold-cell limit of 8% in spite of A0's 7.71%.

Not run or not finished
-----------------------

- ``make signoff`` was not run from an empty build folder in this pass. The partitions and the top's stages up to its global route are the seventh pass's clean build. The partitions' sign-off runs were not repeated.
- The lock check was not applicable, since the worktree lies outside the project's folder.
- The input registers' own trees (probe cts-x4) were carried to the final database but not signed off, and the flow does not build them yet.
