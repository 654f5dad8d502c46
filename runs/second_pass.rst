Second full pass
================

The second pass rebuilt every level with ``make`` from an empty build folder, on the RTL of commit 391637a (the write-queue clock-gate change of the specification's RTL freeze section) and the flow of the commits named below, at the thread counts that each level's routing file gives (detailed routing: bank 6, history 5, top 4; every other stage 4), with up to three levels running side by side on 15 cores.

Changes from the first pass
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in the first pass
   * - The bank's write-queue clock gates open from the registered lane mask, not from the duplicate match (RTL)
     - bank setup -49.3 ps at global route on the gate enables
   * - Setup repair after the tree and at global route may use SLVT cells
     - bank setup at global route
   * - M5 straps every 2.16 um over the partitions' SRAMs, in place of every 4.32 um
     - history IR drop 0.750% at the middle of an SRAM's M4 pins
   * - Partition clock nets routed on M4 to M6
     - history clock transition 95.6 ps at a leaf buffer input, on a branch routed on M2 and M3
   * - Slews repaired to 20% below the limit at global route, and again after the incremental reroute
     - history data transition, 104 pins over 150 ps after detailed routing
   * - Each top clock gate moved up its tree, at most three levels and never above the root, until its registers land within 15 ps of the top's mean
     - top hold -47.8 ps at FF behind the intake's head gate, and 8.48% of cell area in hold buffers
   * - SLVT filler and decap cells placed beside SLVT cells
     - new with SLVT repair (see below)

Runs that failed
----------------

- Global-route layer adjustments of 0.45, 0.35 and 0.30 on M2 to M4 (0.25 in the first pass), meant to leave more of M2 to pin access in detailed routing. The bank was still overflowing after 39 extra iterations and was stopped, and the history partition routed with 7 slew violations up to 250 ps on detoured nets and -16.5 ps of hold at FF. Both partitions keep 0.25 on M2 to M4 and 0.10 above.
- The bank's first detailed route stopped at once with ``DPL-0050`` (no filler for the SLVT implant) after setup repair had placed 76 SLVT cells. ``flow/detail_route.tcl`` now places LVT and SLVT filler.
- The top's first gate balancing moved the route gate onto the buffers that clock-net repair puts on the port's net, above the root's delay stages, so that its 296 registers were clocked about 65 ps early. Hold at the tree started at -178 ps and took 3,204 buffers. With the moves stopped at the root, it started at -100 ps and took 298.
- A post-route ECO stage (extraction, slew, setup and hold repair on the extracted wires, placement of the new cells in freed filler sites, incremental global route of their nets and detailed route) was tried on the history partition's routed database. The repair matched sign-off's slack exactly (+172.8 ps setup, +8.5 ps hold) and added 43 cells for 32 slew and 6 hold misses, but the incremental global route, started on a database that held no global routes, gave guides that left pins of about 600 nets unvisited, and detailed routing started at 755,082 violations. The stage was dropped, and the slews are repaired with a margin at global route instead.

History partition
-----------------

The history partition reached a whole sign-off run that passed: ``SIGNOFF PASS btb_hist: 27 passed``, with ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``goals`` and ``faults`` not applicable. The run was made with ``--record`` (commit 348cc00), and its figures replace the first pass's in ``runs/signoff.csv``. An earlier whole run on the same flow without the slew margin at global route had found 47 data pins over 150 ps (worst 178.9 ps) and passed everything else.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup slack at SS, FF (func)
     - +67.0 ps, +250.3 ps
     - +174.2 ps, +303.5 ps
   * - Hold slack at SS, FF
     - +24.4 ps, +5.3 ps
     - +24.5 ps, +5.9 ps
   * - Clock latency, skew, port skew (SS)
     - 188.9 ps, 42.0 ps, 23.5 ps
     - 187.7 ps, 32.2 ps, 15.7 ps
   * - Data pins over 150 ps at SS
     - 104 (worst 220.8 ps)
     - 0
   * - Clock-net transition at SS (``make clock-transition-btb_hist``)
     - 95.6 ps
     - 84.2 ps
   * - Static IR drop
     - 0.750%
     - 0.550%
   * - Placed cells, cell area
     - 15,149, 2,012.7 um2
     - 14,957, 1,997.0 um2
   * - Wire length, vias
     - 135,980 um, 209,496
     - 129,565 um, 202,981
   * - Power on the workload
     - 28.1 mW
     - 28.1 mW
   * - Detailed routing at 5 threads (4 in the first pass)
     - 86 minutes, 9 passes
     - about 40 minutes, 7 passes (10,064 violations after the first)

.. image:: pictures/btb_hist_6_final.png

Bank
----

The bank, on the new RTL, reached global route with setup at -19.1 ps (TNS -29.1 ps) and hold at +2.7 ps (SS) and -6.7 ps (FF), 11 slew violations, 23,269 cells at 65.8% utilization and 64 SLVT cells. The enqueue paths that the first pass repaired with a 50 ps setup margin and LVT cells now start at -100.7 ps after the global route and reach +26.0 ps after SLVT repair (81 of its 100 resized cells change only their threshold voltage). The incremental reroutes after hold and slew repair took the rest.

.. code-block:: none

   Iter | Removed Buffers | Resized Gates | Inserted Buffers | Area  |   WNS    | Viol Endpts | Worst
      0 |               0 |             0 |                0 | +0.0% | -100.682 |        1658 | u_write_queue.entry_word[1079]/D
  final |               0 |           100 |               25 | +0.1% |   26.012 |           0 | queue_tag[183]/D

Its detailed routing at 6 threads converges far more slowly than the history partition's: 27,605 violations after the first pass, then 15,500, 15,187, 6,357, 4,754, 4,130, 3,772 and 3,564, about 30 minutes a pass. After the second pass, the violations lay on every layer from M2 to M6, most of them end-of-line keep-outs on M2 and M4 (3,471 and 2,098) and shorts on M2 to M4:

.. code-block:: none

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl        0      0      0      0    443      0    391      0     82      0
   EOL              0    839      0    375      0    396      0    124      0     23
   Metal Spacing  163    340      0    834      0    404      0    147      0     30
   Short            0   1175     66    797     19    766     25    226     18     55
   eolKeepOut       0   3471      0   1205      0   2098      0    625      0    123

After the eighth pass the 3,564 that remain are of the same kinds, fewer by a factor of four to seven on each layer:

.. code-block:: none

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl        0      0      0      0    159      0     88      0     11      0
   EOL              0    115      0    113      0    100      0     34      0      2
   Metal Spacing    7    102      0    174      0     65      0     35      0      2
   Short            0    428     30    296      4    165      5     44      0      6
   eolKeepOut       0    498      0    377      0    523      0    162      0      6

The bank's cells fill 65.8% of its core after global route, against the history partition's 55.7%, and global route already uses 69.8% of M2's capacity (57.8% in the history partition). Raising the M2 to M4 adjustments, the usual cure, overflowed (Runs that failed). The bank's outline is frozen, so what is left is fewer cells: its 1,462 hold buffers (4.4% of cell area) and the repair buffers of global route.

Top level
---------

The gate balancing brought every gated branch of the top within 29 ps of its registers' mean (the intake's head gate, limited by the root, +28.8 ps), and the tree's hold repair needed 298 buffers where it had needed 3,204. After the tree the top reads +68.5 ps of setup and +12.5 and +5.3 ps of hold at SS and FF, clock skew 129.0 ps at SS, with the five partitions' port registers within 9.3 ps of the top's mean and hold buffers at 7.3% of cell area.

Its global route has no overflow after 16 extra iterations but detours some clock branches and long nets through the congested spines. On the routed wires, a level-1 net of the intake's head gate, whose pins lie between x = 91 and 244 um in the south spine, was routed up to the north spine and back (guides from y = 0.6 to 83.2 um), 82.5 fF of wire, and reached its leaf buffer 286 ps late at FF. Hold at FF then started at -244 ps with clock nets on M5 to M7, and at -465 ps on 1,242 endpoints with M4 added. The first slew repair added 1,570 buffers on 596 nets, and setup repair stopped at -144.9 ps on two scan outputs. The incremental reroute after that repair was still in its congestion iterations after 40 minutes, as in the first pass, and so was a full global route in its place, after 45 minutes.

Global route without layer adjustments (0.10 and 0.05 before) was then tried on the same tree database. It needed 7 extra iterations instead of 16 and 9% less wire (681,910 against 751,103 gcell tracks), and the head gate's net took 41.5 fF instead of 82.5. In the stage run with it (commit 628e97d), slew repair added 924 buffers on 470 nets and setup repair reached +26.1 ps. The full global route after the repair then left 44 gcells overflowing by 695 tracks (at most 53 in one), all in one column of the south spine between x = 155.6 and 157.9 um, from y = 0 to 18.8 um, where each gcell row carried 30 to 79 horizontal wires against a capacity of 19 to 34. The stage stops on overflow, so the top has no global-route database from this pass. The column is the west edge of the fence that holds the intake and router logic (region ``south_logic``, x = 155.52 to 425.52 um, y = 2.43 to 18.36 um). Every net from the fenced logic to banks 0 and 1 crosses it, among them the allocation broadcast, the router's and intake's target registers and the scan ports, and after the tree 539 cells stand within x = 150 to 163 um of the south spine, where the fenced cells that pull west are held against the edge. The slew repair's buffers on those nets add the last wires. The fence's reach, its shape or a smaller slew margin at the top were the choices, and the last was taken (commit 5a8ca7e): repaired to the limit itself, slews took 349 buffers on 195 nets, setup repair reached +32.1 ps, and the full reroute after it ended with no overflow. The top then reads, on global-route estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS
     - +31.9 ps
     - +306.4 ps
   * - Hold WNS (TNS), not repaired at global route
     - -21.4 ps (-1.14 ns)
     - -47.8 ps (-21.56 ns)
   * - Clock skew, port-register skew
     - 118.1 ps, 60.6 ps
     - 94.5 ps, 35.4 ps
   * - Pins over the transition limit
     - 418
     - 62
   * - Cells, cell area, hold-buffer share
     - 16,335, 2,494.2 um2, 7.18%
     -

The slews come from the reroute after repair and from repairing to the limit without a margin.

Not done
--------

- The bank's detailed routing had not converged, so neither the bank nor the top has a GDS or a sign-off run from this pass, and flat timing, the IR shares and the scan shift simulation on final netlists were not run.
- The top's hold is not repaired at global route, its clock branches detour in the spines, and its global route after repair overflows in one column of the south spine. The top needs more horizontal room at the west edge of its fence, where its fenced logic meets the nets to banks 0 and 1, and clock branches that route without detours.
