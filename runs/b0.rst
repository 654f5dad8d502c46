Revision B0 at every level
==========================

Revision B0 was built on the routed A0 databases of the seventh pass's partitions and the eighth pass's top (run b0-2), which the ninth pass's ``make signoff`` from an empty build folder reproduced to the byte (runs record Ninth full pass). Each level's stages were run by hand in the order that ``make b0`` runs them (``flow/b0.mk``), with ``flow/b0_eco.tcl`` and ``flow/b0_rounds.sh`` at the commits named below, at 4 threads and, for the top's detailed route, 8.

What B0 changes
---------------

B0's constraints (``constraints/LEVEL.b0.MODE.sdc``) raise hold uncertainty from 5 to 10 ps and lower the data-net transition limit from 150 to 110 ps. The clock tree, macros, pins, pin order, outlines and logic are A0's, and ``signoff/LEVEL_b0.toml`` checks them against the A0 database in its ``[frozen]`` table. Cells added or moved are counted against 3% of the A0 layout's instances without fill, decap and taps (partition instances included at the top), from the sign-off command's own figures ``cells_added`` and ``cells_moved`` (goal ``cells_added_or_moved``): 448 in the history partition, 554 in the bank and 495 at the top.

The ECO
-------

Round 1 of ``flow/b0_eco.tcl`` works on the A0 database and its extracted wires. It gives the driver of each data pin over 100 ps its SLVT twin, then the next drive strength, then a buffer; repairs hold at SS, TT and FF to 2 ps over B0's uncertainty, with ``scan_en`` free; legalizes the new and changed cells with every other cell locked; opens the nets whose pins or cells changed (a threshold swap in place keeps its wires); and routes globally in full, with the other nets' wires detached across the global route and attached again. Detailed routing keeps the wires of unchanged nets.

A net that loses its wires is routed anew, and came out longer than in A0 on many nets. In the history partition's first B0 database (one route, no repair round) sign-off read 105 pins over 110 ps at SS, up to 183 ps at ``place1518/A``, on nets whose drivers the ECO had brought under 100 ps on A0's wires: ``net1519`` went from 17.3 fF in A0 to 25.4 fF. The global route's own estimates, tried as a check before detailed routing, showed 6 pins over 100 ps and none over 110 ps on the same nets, so the detours come from detailed routing. The same run read 131 ps at the output of ``_15644_``, an inverter that drives an SRAM's data pin, where that pin read 99 ps: sign-off checks driver pins, which the ECO had not measured.

``flow/b0_rounds.sh`` therefore follows the route with up to three repair rounds (``ROUND=2`` to 4). Each extracts the routed database, and stops if no pin, input or output, is within 5 ps of the limit and no hold is missed. Otherwise it repairs the nets with a pin over 105 ps to 95 ps, repairs hold, legalizes, opens the changed nets and routes again. Each round counts cells added or moved against A0. A detailed route that stops on a pin without an access point (DRT-1231, on unchanged scan flops' ``SE`` and ``SI`` pins) runs again with that pin's net opened, up to six times.

History partition
-----------------

.. list-table::
   :header-rows: 1

   * - Round
     - Start (routed wires)
     - Repairs
     - Added or moved against A0
     - Nets routed
     - Router violations by pass
   * - 1
     - A0: 813 pins over 110 ps on the project's extraction, hold -2.8 ps at FF
     - 225 SLVT swaps, 99 upsized, 32 slew buffers, 4 hold buffers
     - 82
     - 251
     - 4,751, 716, 475, 35, 6, 3, 3, 0 (after one stop on ``s4_checkpoint[30]``'s ``SI`` pin)
   * - 2
     - 97 pins over 110 ps, hold -0.9 ps at FF
     - 20 swaps, 36 upsized, 11 buffers, 2 hold buffers (every pin over 100 ps)
     - 105
     - 77
     - 1,922, 378, 247, 13, 5, 1, 1, 0
   * - 3
     - 20 pins over 105 ps, none over 110 ps, hold +2.4 ps
     - 5 swaps, 10 upsized, 1 buffer (every pin over 100 ps)
     - 109
     - 20
     - 626, 88, 54, 5, 5, 0
   * - 4
     - 39 pins over 105 ps on 12 nets, driver pins now counted
     - 2 swaps, 9 upsized, 3 buffers, 2 hold buffers (those nets, to 95 ps)
     - 119
     - 19
     - 253, 52, 32, 5, 2, 2, 0

Round 1 ran the ECO of commit d792111. Rounds 2 and 3 ran working states between d792111 and fada93c, which repaired every pin over 100 ps and measured input pins and output ports only; round 4 ran the ECO of commit fada93c, which ``make`` now runs in every round. Each route took 12 to 17 minutes at 4 threads.

``signoff run signoff/btb_hist_b0.toml --record`` then read:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 48 s
   PASS  electrical   13 of 13 items passed, 61 s
   PASS  slack        36 of 36 items passed, 61 s
   PASS  routing      6 of 6 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  goals        2 of 2 items passed
   figures: ... cell_area_um2=2014.6 wire_length_um=1.3044e+05 power_mw=28.128 period_ns=1.111 setup_slack_ns=0.17361
     hold_slack_ns=0.002437 timed_endpoints=8462 exceptions=2 excepted_endpoints=0 cells_added_or_moved=119
   SIGNOFF PASS btb_hist_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against A0 (run pass-7): setup +173.6 ps against +174.2 ps at SS, hold +2.4 ps at FF with 10 ps of uncertainty against +5.9 ps with 5 ps, cell area 2,014.6 against 1,997.0 um2, 15,012 standard cells against 14,957, SLVT share 2.39% against 0%, hold-buffer share 2.28% against 2.3%, and 83.4 ps on clock nets (``make design-shares-btb_hist clock-transition-btb_hist REVISION=b0``).

Bank
----

.. list-table::
   :header-rows: 1

   * - Round
     - Start (routed wires)
     - Repairs
     - Added or moved against A0
     - Nets routed
     - Router violations by pass
   * - 1
     - A0: 1,069 pins over 110 ps on the project's extraction, hold -2.9 ps at FF, setup +11.0 ps at SS
     - 273 SLVT swaps, 55 upsized, 79 slew buffers, 200 hold buffers
     - 322
     - 386
     - 5,878, 1,680, 1,392, 543, 203, 74, 69, 32, 23, 23, 13, 13, 0 (after one stop on ``u_write_queue.entry_word[929]``'s ``SE`` pin)
   * - 2
     - 65 pins over 105 ps on 10 nets, hold -1.8 ps at FF
     - 1 swap, 8 upsized, 7 buffers, 27 hold buffers
     - 360
     - 45
     - 1,204, 481, 375, 174, 91, 17, 2, 2, 0
   * - 3
     - 8 pins over 105 ps on 2 nets, hold +1.8 ps
     - 2 swaps, 1 buffer, 4 hold buffers
     - 365
     - 5
     - 115, 95, 94, 7, 7, 0

Round 1 ran a working state between commits d792111 and fada93c, which measured input pins and output ports only; round 2 ran commit fada93c's ECO and round 3 commit cbbc1e8's, which routed again although only 8 pins were near the limit, since round 2's route had left no count of its violations. The bank's script ran rounds 2 and 3 only, as ``flow/b0_rounds.sh`` stood when it started. Round 1's route took 72 minutes and round 2's 56, at 4 threads beside the ninth pass's routes. Setup at SS rose from +11.0 ps to +14.3 ps, since the slew repair's SLVT twins sit on the write queue's worst paths (runs record Revision B0 budget on the A0 databases).

``signoff run signoff/btb_bank_b0.toml --record`` read:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   figures: ... cell_area_um2=2794.8 wire_length_um=1.4851e+05 power_mw=13.489 period_ns=1.111 setup_slack_ns=0.013799
     hold_slack_ns=0.001675 timed_endpoints=12622 exceptions=2 excepted_endpoints=0 cells_added_or_moved=365
   SIGNOFF PASS btb_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against A0 (run pass-9): setup +13.8 ps against +11.0 ps at SS, hold +13.1 / +6.6 / +1.7 ps at SS / TT / FF with 10 ps of uncertainty against +16.8 / +6.8 / +2.1 ps with 5 ps, cell area 2,794.8 against 2,752.7 um2, 18,805 standard cells against 18,487, SLVT share 1.78% against 0.02%, hold-buffer share 4.10% against 3.31%, and 45.6 ps on clock nets (``make design-shares-btb_bank clock-transition-btb_bank REVISION=b0``).

Top
---

The top's B0 started once the bank's first route was done, from the bank's final database and views written from that route; the bank's later rounds then added or moved 43 more of its cells, and the top's final step and sign-off ran again on the bank's last database and views. Its rounds ran commit cbbc1e8's ECO from round 2 on (round 1 at fada93c).

.. list-table::
   :header-rows: 1

   * - Round
     - Start (routed wires)
     - Repairs
     - Added or moved against A0
     - Nets routed
     - Router violations by pass
   * - 1
     - A0: 97 pins over 110 ps on the project's extraction, hold -3.1 ps at FF
     - 175 SLVT swaps, 64 upsized, 27 slew buffers, 18 hold buffers
     - 84
     - 153
     - 2,915, 217, 177, 1, 0 (18 minutes at 8 threads, 17.4 GB)
   * - 2
     - 11 pins over 105 ps on 10 nets, hold +1.6 ps
     - 9 upsized, 4 buffers, 5 hold buffers
     - 94
     - 24
     - 535, 103, 90, 12, 9, 9, 0 (25 minutes)
   * - 3
     - 2 pins over 105 ps on 2 nets, hold +1.7 ps
     - 2 upsized, 2 hold buffers
     - 98
     - 4
     - 150, 41, 40, 4, 4, 0 (20 minutes)
   * - 4
     - no pin over 105 ps, hold +1.7 ps, no violation
     - none: the round stopped
     - 98
     - none
     - none

The first ``signoff run signoff/longbill_btb_b0.toml --record`` started one minute after the bank's own B0 run, by hand, and read ``FAIL levels: btb_bank: no run of its own has judged this GDS``: the check looks for each block's own passing run when the top's run starts, and the bank's ended 8 minutes later. With the bank's run missing, the top's power also left out the banks (39.3 mW against A0's 93.0 mW). Every other check passed. ``make`` runs the top's sign-off only after the partitions' (``build/signoff/LEVEL_b0.done``). The run again in that order had passed every check it had reached when the machine that held the build was shut down, before its mutants, drc and verdict; its report was lost with the build folder. The top's B0 figures above and below are the ECO's and the first run's (setup +149.1 ps at SS, hold +14.5 / +6.9 / +1.7 ps at SS / TT / FF, cell area 2,513.4 um2 against A0's 2,497.7, 16,581 standard cells against 16,525, 98 of 495 added or moved, clock transition 63.6 ps), and no B0 verdict of the top is recorded from this run.

Worst paths
-----------

The worst setup path at SS and hold path at FF in ``func`` of each level's B0 sign-off run (``build/signoff/LEVEL_b0/timing/func/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``btb_bank``
     - setup, SS
     - ``alloc_lane[0].set_q[6]$_DFF_P_``
     - ``u_write_queue.entry_word[658]$_DFF_P_``
     - +13.8
   * - ``btb_bank``
     - hold, FF
     - ``u_write_queue.entry_word[1362]$_DFF_P_``
     - ``u_write_queue.entry_word[522]$_DFF_P_``
     - +1.7
   * - ``btb_hist``
     - setup, SS
     - ``ckpt_data[32]`` (input port)
     - ``ckpt_data_q[32]$_DFF_P_``
     - +173.6
   * - ``btb_hist``
     - hold, FF
     - ``s3_tag[1]$_DFF_P_``
     - ``s4_tag[1]$_DFF_P_``
     - +2.4
   * - ``longbill_btb``
     - setup, SS
     - ``u_intake.count[1]$_SDFF_PN0_``
     - ``head_target[89]$_DFF_P_``
     - +149.1
   * - ``longbill_btb``
     - hold, FF
     - ``head_target[135]$_DFF_P_``
     - ``u_router.route_target[135]$_DFF_P_``
     - +1.7

The project's scripts on B0
---------------------------

With ``REVISION=b0`` (``doc/signoff_scripts.rst``), on the B0 sign-off runs:

.. code-block:: text

   flat_timing func slow: PASS      setup_wns_ps 13.9    hold_wns_ps 14.5
   flat_timing func fast: PASS      setup_wns_ps 330.3   hold_wns_ps 1.7
   flat_timing shift slow: PASS     setup_wns_ps 4739.5  hold_wns_ps 14.5
   flat_timing shift fast: PASS     setup_wns_ps 5598.4  hold_wns_ps 1.7
   port registers against the top's mean: at most 24.4 ps at SS (u_bank1), 16.6 ps at FF (u_bank1)
   design_shares btb_bank: PASS     slvt_share 0.0178  hold_buffer_share 0.0410
   design_shares btb_hist: PASS     slvt_share 0.0239  hold_buffer_share 0.0228
   design_shares longbill_btb: PASS slvt_share 0.0148  hold_buffer_share 0.0777
   clock_transition btb_bank: PASS  45.6 ps    btb_hist: PASS 83.4 ps    longbill_btb: PASS 63.6 ps
   scan shift: PASS                 36 chains of the B0 netlists, longest 506 flops, 19852 bits checked, 0 mismatches

Flat timing read the B0 constraints (its hold paths carry 10 ps of clock uncertainty). The top's clock transition read the first top run's parasitics. The IR shares and the four-state simulation were not run on B0 in this run, since the IR shares read the top's sign-off report, which was lost.
