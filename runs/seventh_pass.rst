Seventh full pass
=================

The seventh pass rebuilt every level with ``make signoff`` from an empty build folder in a fresh clone, and changed the top's routed ECO so that it repairs hold against flat timing rather than against the partitions' Liberty views alone (run pass-7). The RTL, the constraints and every stage of the partitions and of the top up to its first detailed route were unchanged.

Partition views and flat timing
-------------------------------

The sixth pass found the top's own sign-off reading +7.6 ps of hold at FF into the top's ``u_history`` registers, where flat timing read -19.0 ps, and took the views' clock-to-output to carry the late, derated delay. That reading was half wrong. A probe on the sixth pass's history partition (session ``abstract.tcl`` with the fast corner, not kept) wrote the fast view twice, once with the partition's derates and once with each derate divided by the top's, and the two files were equal to the byte: ``write_timing_model`` takes no derate. The view gives ``clk`` to ``hist_data[90]`` 177.3 ps at its first load index, the nominal delay of the late path; the same session timed the path at 175.9 ps nominal late, 168.9 ps nominal early, 184.7 ps derated late and 160.5 ps derated early with 10 fF on the port. The top derates the view by 5% early, so hold reads about 168 ps where flat timing has 150 ps with the port's real load. A view has one table per arc, so it cannot carry both the early and the late delay, and views written another way would not mend that.

The top's ECO therefore corrects its own hold repair by flat timing. The flat-timing script, given ``HOLD_LIST_PS``, lists every endpoint whose hold slack lies below that figure (commit b888924). On the sixth pass's first detailed route it listed, below 30 ps, 304 of the top's own endpoints at SS and 3,440 at FF (flat hold +15.8 ps at SS and -6.4 ps at FF before the ECO). The ECO times each listed top endpoint on the views before any change; 269 of the 3,599 were more optimistic on the views than flat by over 2 ps, by up to 58.7 ps.

ECO changes
-----------

``flow/top_eco.tcl`` now, in this order:

1. Reads the flat check's hold lists at SS and FF and records, for each top endpoint, how much more hold the views give than flat timing (offsets of 2 ps or less are taken as the split wires' annotation and left alone).
2. Moves each leaf buffer of the top's tree that clocks an endpoint under the margin in flat timing, and whose registers arrive after the top's mean, a level up the tree, unless its registers would keep less than 30 ps of setup at SS. In the sixth pass the ``u_history`` registers hung on a north-spine leaf 57 ps after the top's mean at SS.
3. Balances the partition pins as before, counting from the flat top mean moved by as much as the leaf moves moved the views' top mean (commit 2fa3d20).
4. Repairs slews to 70% of each net's limit (80% in the sixth pass, which left five pins up to 155.9 ps on 100 um nets along the south spine after the ECO's own route, where the first route's wires had given them under 120 ps).
5. Repairs hold on the views at the level's margin plus 2 ps (plus 4 ps in the sixth pass), with the scan enable free, and then adds delay cells (``HB1xp67`` to ``HB4xp67``, named ``eco_flat_hold_<N>``) at each corrected endpoint until its views' slack less its offset meets the same margin, at most four an endpoint and none that would leave under 30 ps of setup at SS (commit 24862ff).

The hold-buffer share counts the delay cells with the hold buffers (commit 9094d88).

A trial of steps 1 to 5 on the sixth pass's build, with a margin of 4 ps over the level's own and the leaves moved after the pins were balanced (commit b888924), moved 32 of 75 candidate leaves a level up (from 20 to 37 ps after the top's mean), which left the views' hold at -21.5 ps on paths from the moved registers; hold repair then put in 100 buffers for 184 endpoints, and the flat correction 198 delay cells at 269 endpoints, with none left under the margin. Slew repair upsized 785 drivers and added 101 buffers. By the cells' areas that would have taken the top's hold buffers to about 8.2% of its cell area against 8%, so the margins were lowered to 2 ps over the level's own. The trial's route reached 11,372 and 2,638 violations in its first two passes and was then stopped by the kernel for want of memory (19.3 GB, beside the clean build's three routes); it left no database.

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
