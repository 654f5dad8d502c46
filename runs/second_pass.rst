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
