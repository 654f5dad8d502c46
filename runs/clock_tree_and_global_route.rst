Clock tree and global route of the partitions
=============================================

Runs cts-1 and grt-1 took both partitions from placement through their own clock trees, and the bank through global routing, at commit 5ca4683 with the bank RTL of 0340ec4. The history partition overflowed at global route, so neither partition went on to detailed routing.

Three problems decided the scripts.

Setup repair first saw 2,586 endpoints in the bank and 1,255 in the history partition at about -690 ps, all on scan-enable pins, because ``scan_en`` was left free for hold repair. Neither mode switches ``scan_en`` at the core clock, so setup is now repaired with ``scan_en`` held at 0 and hold with it free, which keeps the shift paths in the hold repair.

With the SRAM clock pins moved onto a register leaf net, that leaf carried 59 fF and clocked the history partition's SRAMs at 229 ps against registers at 170 to 207 ps. Hold repair then needed 2,098 buffers, 7.9% of cell area against the 8% limit. Each SRAM now has its own ``BUFx12`` fed two levels above the leaves, and the kit's hold buffers are allowed, which brought the history partition to 461 buffers (2.6%) and the bank to 447 (1.4%). The bank's last fast-corner hold miss, -11.9 ps at the ``u_way1`` write-data pins, went with the two-level feed.

The bank at global route without repair read -41.7 ps of setup (TNS -186.4 ps) and 26 slew violations. ``flow/global_route.tcl`` now repairs against the global-route parasitics and routes the changes incrementally.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, tree
     - Bank, global route
     - History, tree
     - History, global route
   * - Setup WNS / TNS at SS (ps)
     - +60.2 / 0
     - +3.0 / 0
     - +192.5 / 0
     - not reached
   * - Hold WNS at SS / FF (ps)
     - +26.1 / +8.7
     - +32.0 / +14.6
     - +24.2 / +9.4
     - not reached
   * - Cells without taps
     - 20,761
     - 20,765
     - 13,504
     -
   * - Hold buffers, share of cell area
     - 445, 1.4%
     - 447, 1.4%
     - 461, 2.6%
     -
   * - Mean insertion delay SS / FF (ps)
     - 231.0 / 134.9
     - 243.6 / 136.4
     - 185.7 / 108.8
     -
   * - Register skew SS / FF (ps)
     - 40.8 / 24.0
     - 40.7 / 28.0
     - 27.4 / 17.2
     -
   * - Overflow
     -
     - 0 (M2 62.8% used)
     -
     - 153 in 118 gcells

The bank's worst setup path at global route ends on a write-queue clock-gate enable (``alloc_lane[3].tag_q[10]`` to ``u_write_queue.queue_entry[6]``), because the gates are clocked about 110 ps ahead of their registers. Its margin of 3 ps is too thin to carry into detailed routing.

The history partition's overflow lies in the north-east corner (x 55 to 75 um, y 44 to 56 um). The 256 ``hist_data`` pins sit in two groups directly above the two SRAM pairs, whose blockage stops 6.48 um below the edge, and the east group's output buffers crowd the 10 um strip east of ``u_ckpt3``. Derating the layers moved the overflow but did not remove it:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow (gcells)
   * - every layer derated by 0.25
     - 747 (335)
   * - M5 and M6 derated by 0.10
     - 319 (167)
   * - the same on the final tree, first pass
     - 62 (51)
   * - the same after repair and incremental reroute
     - 153 (118)

The fix belongs in the floorplan: the ``hist_*`` pins over the logic columns between and beside the SRAM pairs, or the pairs set deeper so that the channel above them holds the output stage. Not run: detailed routing, extraction, clock-pin slew at TT, antennas and sign-off.
