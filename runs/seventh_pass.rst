Seventh full pass
=================

The seventh pass rebuilt every level with ``make signoff`` from an empty build folder in a fresh clone, and changed the top's routed ECO so that it repairs hold against flat timing rather than against the partitions' Liberty views alone (run pass-7). The RTL, the constraints and every stage of the partitions and of the top up to its first detailed route were unchanged.

Partition views and flat timing
-------------------------------

The sixth pass found the top's own sign-off reading +7.6 ps of hold at FF into the top's ``u_history`` registers, where flat timing read -19.0 ps, and took the views' clock-to-output to carry the late, derated delay. That reading was half wrong. A probe on the sixth pass's history partition (session ``abstract.tcl`` with the fast corner, not kept) wrote the fast view twice, once with the partition's derates and once with each derate divided by the top's, and the two files were equal to the byte: ``write_timing_model`` takes no derate. The view gives ``clk`` to ``hist_data[90]`` 177.3 ps at its first load index, the nominal delay of the late path; the same session timed the path at 175.9 ps nominal late, 168.9 ps nominal early, 184.7 ps derated late and 160.5 ps derated early, with the constraints' load on the port. The top derates the view by 5% early, so hold reads about 168 ps where flat timing has 150 ps with the port's real load. A view has one table per arc, so it cannot carry both the early and the late delay, and views written another way would not mend that.

The top's ECO therefore corrects its own hold repair by flat timing. The flat-timing script, given ``HOLD_LIST_PS``, lists every endpoint whose hold slack lies below that figure (commit b888924). On the top's first detailed route (the sixth pass's, rebuilt unchanged) it listed 3,078 endpoints at SS and 15,062 at FF below 30 ps, most of them inside the partitions (flat hold +15.8 ps at SS and -6.4 ps at FF before the ECO). The ECO times each listed endpoint of the top's own on the views before any change; 269 of those 3,599 were more optimistic on the views than flat by over 2 ps, by up to 58.7 ps.

ECO changes
-----------

``flow/top_eco.tcl`` now, in this order:

1. Reads the flat check's hold lists at SS and FF and records, for each top endpoint, how much more hold the views give than flat timing (offsets of 2 ps or less are taken as the split wires' annotation and left alone).
2. Moves each leaf buffer of the top's tree that clocks an endpoint under the margin in flat timing, and whose registers arrive after the top's mean, a level up the tree, unless its registers would keep less than 30 ps of setup at SS. In the sixth pass the ``u_history`` registers hung on a north-spine leaf 57 ps after the top's mean at SS.
3. Balances the partition pins as before, counting from the flat top mean moved by as much as the leaf moves moved the views' top mean (commit 2fa3d20).
4. Repairs slews to 70% of each net's limit (80% in the sixth pass, which left five pins up to 155.9 ps on 100 um nets along the south spine after the ECO's own route, where the first route's wires had given them under 120 ps).
5. Repairs hold on the views at the level's margin plus 2 ps (plus 4 ps in the sixth pass), with the scan enable free, and then adds delay cells (``HB1xp67`` to ``HB4xp67``, named ``eco_flat_hold_<N>``) at each corrected endpoint until its views' slack less its offset meets the same margin, at most four an endpoint and none that would leave under 30 ps of setup at SS (commit 24862ff).

The hold-buffer share counts the delay cells with the hold buffers (commit 9094d88).

A trial of steps 1 to 5 on the sixth pass's build, with a margin of 4 ps over the level's own and the leaves moved after the pins were balanced (commit b888924), moved 32 of 75 candidate leaves a level up (their registers 20 to 37 ps after the top's mean before the move; the figures it printed after each move were not brought up to date, which commit 2fa3d20 mends), which left the views' hold at -21.5 ps on paths from the moved registers; hold repair then put in 100 buffers for 184 endpoints, and the flat correction 198 delay cells at 269 endpoints, with none left under the margin. Slew repair upsized 785 drivers and added 101 buffers. By the cells' areas that would have taken the top's hold buffers to about 8.2% of its cell area against 8%, so the margins were lowered to 2 ps over the level's own. The trial's route reached 11,372 and 2,638 violations in its first two passes and was then stopped by the kernel for want of memory (19.3 GB, beside the clean build's three routes); it left no database.

make signoff from an empty build folder
---------------------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty build folder, at 15 cores with the flow's pinned thread counts. Its first start, at commit 8e3c819, stopped at once: make had no rule for a partition's routed extraction (``build/btb_bank/6_route.spef``), which the eco stage writes and the top's ECO reads, and the earlier passes had always found it in place. Commit 764351e adds the rule. A second start, at 764351e, was stopped by hand after 24 minutes to take the ECO of the next section (commits b888924 and 2fa3d20). The third start, at commit 2fa3d20 (13:24 UTC), ran to the end; ``flow/top_eco.tcl`` was updated in the clone to commit 24862ff (lower hold margins) at 14:33, before the top's eco stage began at about 15:55, and no other file changed during the run. The clone lies outside the project's folder, where ``signoff`` finds no lock, so its lock check was not applicable there; the copies of the limits under signoff/ were not changed in this pass.

The partitions came out exactly as in the fifth and sixth passes: the same router passes (history partition 10,064, 2,506, 2,535, 213, 18, 2, 2 and 0 violations; bank 13,755, 5,382, 4,769, 897, 336, 123, 49, 47, 47 and 0) and the same sign-off figures. The top's first detailed route left 2,613 violations, as in the sixth pass, and flat timing on its wires gave the sixth pass's figures.

.. list-table::
   :header-rows: 1

   * - Step of the top's ECO
     - Figures
   * - views against flat timing
     - 3,599 top endpoints listed at SS or FF; 269 more optimistic on the views than flat by over 2 ps, by up to 58.7 ps
   * - late leaves
     - 30 of 48 candidate leaves moved a level up; the views' top mean moved -3.9 ps; views' hold -22.3 ps at the worst after the moves
   * - clock
     - one delay stage removed at the history partition's pin (+8.3 ps left); the banks' pins unchanged (+9.0, -3.0, -3.1 and +8.4 ps)
   * - slews
     - 785 drivers upsized, 101 buffers added
   * - hold
     - 54 hold buffers for 139 endpoints at a margin of 6 ps; then 145 delay cells at the 269 corrected endpoints, none left under 6 ps
   * - cells
     - 832 new, resized or moved; every net routed again
   * - ECO's route
     - 11,110, 2,656, 2,120, 227, 93, 64, 14 and 14 violations after its eight passes, 55.9 minutes at 8 threads (18.8 GB at peak); 14 left
   * - the project's extraction of the ECO's database
     - 13 data pins over 150 ps at SS (worst 162.1 ps at ``u_router.bank[1].credits[3]$_SDFF_PN1_/SE``), 8 clock pins over 90 ps (worst 96.8 ps at ``clkbuf_leaf_7_clknet_spine_north/A``)
   * - design shares, final
     - 16,408 cells, 1,848 hold buffers and delay cells, 7.45% of cell area

Sign-off
--------

The run ended at 17:57 UTC (4 hours 32 minutes from its last start) with a non-zero status, on the top's failed checks and the project's scripts. The partitions' runs gave the fifth and sixth passes' figures. The top's run read the pending list of commit 2fa3d20, which listed only its slews, so it failed on the rest; the pending list now lists each of them with its figure.

.. code-block:: text

   SIGNOFF PASS btb_hist: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS btb_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL longbill_btb (not signed off): 23 passed; failed: routing, lvs, slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Sixth pass
     - Seventh pass
   * - setup at SS
     - +150.7 ps
     - +143.6 ps
   * - hold at SS / TT / FF
     - +21.1 / +12.6 / +7.6 ps
     - +6.7 / -5.1 / -10.3 ps (9 endpoints at FF, worst ``ckpt_data[62]`` to ``ckpt_data[16]/SI``)
   * - clock skew, port skew
     - 64.7 ps, 31.7 ps
     - 130.6 ps, 65.1 ps against 55.6 (``ckpt_data[6]`` at 423 ps against the mean of 357.8 ps)
   * - data pins over 150 ps at SS
     - 5, worst 155.9 ps
     - 13, worst 162.1 ps (the scan-enable pins of ``u_router.bank[1]``'s credit registers)
   * - router violations
     - 0
     - 14, within 1 um of x 203 um, y 17.7 to 19.6 um, at the south-east corner of ``u_bank1``; 5 shorts, 3 of them shorts between nets in lvs
   * - cells, cell area, wire
     - 16,250, 2,461.7 um2, 291,208 um
     - 16,408, 2,489.0 um2, 290,204 um
   * - power, IR drop
     - 92.9 mW, 1.307%
     - 93.0 mW, 1.308%

The project's scripts: the scan shift simulation PASS on the final netlists of all three levels (36 chains of 367 to 506 flops, 19,852 bits checked in 1,020 cycles, no mismatch, 8 minutes), design shares PASS at every level (the top's hold buffers and delay cells 7.45% of its cell area), IR shares PASS (1.858% in all), the four-state simulation PASS, clock transition PASS in the partitions (84.2 and 45.2 ps) and FAIL at the top (96.8 ps at ``clkbuf_leaf_7_clknet_spine_north/A`` against 90). Flat timing passed in ``func`` at SS (setup +11.0 ps, hold +2.8 ps, every partition's port registers within 22.4 ps of the top's mean, against 23.7 ps in the sixth pass) and failed in ``func`` at FF (hold -22.9 ps into ``u_history.out_data[45]``, -2,032.8 ps in all, against -19.0 and -2,093.5 ps), in ``shift`` at FF (hold -10.3 ps) and in ``shift`` at SS (the banks' port registers up to 51.1 ps and the history partition's 32.8 ps from the top's mean, against 30).

What the leaf moves did
-----------------------

The ECO judged each leaf move on the first route's extracted wires. A moved leaf joins the net above its old driver, whose extracted wires do not reach it, so the session saw the moved registers about 35 ps earlier and nothing else. On the routed result the net above the moved leaves carries them all: ``clkbuf_0_clknet_spine_north`` drives 30 loads and 59.1 fF with 37.7 ps of transition at FF, and ``clkbuf_leaf_7_clknet_spine_north``, one of the moved leaves, takes 55.0 ps. The ``u_history`` registers under it arrive at 258.8 ps at FF, later than in the sixth pass (252.2 ps), so the flat correction, which counted on the move, left them: flat hold at FF is -22.9 ps. The same load slowed every leaf under that buffer, which gave the top's port skew (65.1 ps), its clock skew (130.6 ps) and the hold misses between ``ckpt_data`` registers on different leaves, and the slow net above the moved leaves gave the clock transition of 96.8 ps. The 14 router violations stand in one spot in the south spine, beside ``u_bank1``'s south-east corner, where the ECO's 785 upsized drivers, 101 slew buffers and 199 hold cells added to the spine's crowding; the router left them after its seventh and eighth passes.

Whether the flat correction alone closes hold is not known from this run: it left no corrected endpoint under its margin on the views, but the leaf moves changed the clock that it counted on, and flat timing passed at SS only.

Next
----

- Take the leaf moves out of the ECO, or make each with a clock buffer of its own on the net above, and judge it on wires that include it (a global route of the changed clock nets, or an estimate for the changed nets alone).
- Then correct hold by the flat offsets alone, and compare the delay cells' area with the hold-buffer limit (7.45% here with the moves).
- Find what the ECO route leaves at ``u_bank1``'s south-east corner, and keep the slew and hold cells out of that spot.
- Balance the partition pins in ``shift`` as well, or give the shift mode's port skew a reason.
