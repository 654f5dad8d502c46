Fifth full pass
===============

The fifth pass took the fence off the top's south spine, gave each spine a clock tree of its own, balanced the spines and the partition pins again on global-route wires, ordered the top's scan links by clock branch, and added a stage that fixes setup on the routed database. The RTL did not change. Probes ran to global route in clones of their own, each from the stage that it changed, and the levels were then built stage by stage with ``make`` at the commits named below (run pass-5), each stage rerun when its inputs' content had changed.

South spine fence
-----------------

In the fourth pass the intake, router and configuration registers stood in one fenced rectangle of the south spine around the history partition. The placer keeps every cell outside a fence's group out of the fence, and synthesis names only the registers, so the group held 1,955 registers and none of the gates between them. Read from the fourth pass's placed database:

.. list-table::
   :header-rows: 1

   * - Where
     - Cells
     - Cell area
   * - inside the fence (4,301 um2), members
     - 1,955
     - 712 um2, 16.6% of the fence
   * - inside the fence, other cells
     - 0
     - 0
   * - in the 2.16 um band below the fence
     - 2,713
     - 313 um2, rows 90 to 100% full between x = 130 and 390 um
   * - beside the history partition, above the fence
     - 4,444
     - 515 um2

Of the top's 12,199 routing violations in that pass, 6,092 lay in the bottom 2.5 um of the die and 3,219 between y = 15 and 22.5 um, around the top edge of the fence. Two ways out were probed to global route on this pass's RTL and flow:

.. list-table::
   :header-rows: 1

   * - Probe
     - Setup at SS
     - Wire
     - Note
   * - pass-5-a: no fence
     - +99.7 ps
     - 313,895 um
     - south spine bins 40 to 67% full around the history partition
   * - pass-5-b: fence, with the gates of every fenced register's input and output cones in its group (6,707 cells)
     - +15.8 ps
     - 373,648 um
     - repair buffers stay outside the group

The fence was taken off (commit e31698d). Detailed routing of pass-5-a left 10,341 violations after its first pass (18 minutes at 5 threads), against 24,568 in the fourth pass.

Top-level clock tree
--------------------

One tree over both spines split the strip, at its last levels, into regions as deep as the die, and its leaf nets ran between the spines. At global route of pass-5-a, a net from a third-level buffer to 18 leaf buffers carried 58.1 fF and reached its last leaf buffer with 296.8 ps of transition at FF, and the top's clock skew was 111.8 ps. Each spine's registers and clock gates now hang from a buffer of their own in that spine (``clkbuf_spine_north``, ``clkbuf_spine_south``), below which the tree builder grows one tree per spine.

The partition pins' delay stages are set at the tree stage on placement estimates. On global-route wires the net from the clock port to the root of the top's tree went through the channel east of the history partition instead of straight over it, and the top's registers arrived about 70 ps later at FF than the estimate (``clkdelay_top_1/Y`` at 108.3 ps against 38.1 ps). Hold from the history partition's outputs into the north spine's registers then missed by 90.7 ps at FF. The partition pins are now balanced again on global-route wires before hold is repaired, and hold is repaired at the top's global route with a margin of 4 ps. That left the north spine's registers 50 ps after the south spine's, since the builder had balanced the two spine buffers on placement estimates too, so the spines are balanced first, with delay stages in front of the earlier spine's buffer (commit a050d81).

Global route of the top, each probe on the placement of the one before:

.. list-table::
   :header-rows: 1

   * - Probe
     - Setup SS
     - Hold SS / FF
     - Clock skew SS
     - Port-register skew SS
     - Hold buffers
   * - pass-5-a, no fence
     - +99.7 ps
     - -31.9 / -72.6 ps
     - 111.8 ps
     - 71.9 ps
     - 10.18%
   * - pass-5-c, one tree per spine
     - +81.9 ps
     - -68.8 / -90.7 ps
     - 49.7 ps
     - 25.3 ps
     - 10.98%
   * - pass-5-d, partition pins balanced on global-route wires, hold repaired there
     - +92.1 ps
     - +8.4 / -35.2 ps
     - 84.8 ps
     - 52.4 ps
     - 11.36%
   * - pass-5-e, spines balanced as well
     - +100.2 ps
     - +8.1 / -4.7 ps
     - 37.1 ps
     - 14.9 ps
     - 10.27%
   * - pass-5, scan links ordered by clock branch
     - +106.4 ps
     - +13.2 / -11.7 ps (one endpoint)
     - 37.3 ps
     - 15.4 ps
     - 7.94%

Scan order
----------

The hold buffers of pass-5-d, traced to the pins they feed, went to 416 scan inputs of the intake's ring (42.5 um2), 256 checkpoint and 255 history port registers and 364 decode port registers of the intake. The chains are stitched by placement at global placement, and the ring's three slots, whose gated branches land up to 12 ps apart, are interleaved in the rows, so the links crossed from branch to branch. Before the tree is built, the scan inputs of each run of flops now take the flops branch by branch in placement order, with every flop's output net, the run's input and its last flop kept (commit e16b370). The tree stage then inserted 1,524 hold buffers instead of 2,050.

Bank
----

The bank's RTL and floorplan did not change. Its setup was repaired at global route to a margin of 25 ps, which the fourth pass reached (+24.9 ps) before detailed routing took 34 ps of it (-9.5 ps at sign-off). The margin is now 50 ps, which global route reached with +47.9 ps at SS, and the router may run up to 24 passes, stopping when no violation is left. Its passes left 13,755, 5,382, 4,769, 897, 336, 123, 49, 47, 47 and 0 violations, the ninth of them a pass over the last stubborn tiles (17 minutes, with the top's runs beside it).

ECO stage
---------

A stage on the routed database (``6_3_eco``, ``flow/eco.tcl``) now reads the routed wires' parasitics at both corners and swaps every cell on a path under 10 ps of setup slack to its SLVT twin, worst paths first. An LVT cell and its SLVT twin share their footprint and pin shapes, so the routing stays as it is and no placement or routing follows. The resizer's own swap move stopped the session at its first swap, in the global router's callback on a database that it had not routed, so the swaps are made by the script. On the fourth pass's bank it swapped 50 cells and took setup from -9.5 to +24.9 ps, with hold unchanged at +3.0 ps.

The first history-partition run through the stage (``SIGNOFF FAIL btb_hist: 25 passed; failed: routing, drc, lvs``) showed that the extractor rewrites the routed wires as it orders them: the database written after it lost the router's patches, and sign-off found 7,149 minimum-area and 2,983 corner-spacing violations and two wires missing from the GDS. The wires are now extracted in a session of their own (``flow/extract.tcl``), whose SPEF the stage reads (commit 910df4d), and the partition's routing, drc and lvs checks passed again. In this pass no level had a path under the margin after routing (bank +11.0 ps, history partition +174.9 ps, top +101.5 ps on the stage's own extraction), so the stage swapped no cell.

Results
-------

The levels were built stage by stage in clones of their own and brought together in one build folder, each stage's inputs matching the commit it ran at: the history partition and the bank at e31698d and a050d81 (routing and the eco stage at 910df4d), the top at e16b370 (the eco stage at 910df4d). ``make signoff SIGNOFF_FLAGS=--record`` then ran every level's sign-off and the project's scripts on that folder. The router's passes left:

.. list-table::
   :header-rows: 1

   * - Level
     - Violations after each pass
     - Time
   * - ``btb_hist``
     - 10,064, 2,506, 2,535, 213, 18, 2, 2, 0
     - about 35 minutes at 5 threads
   * - ``btb_bank``
     - 13,755, 5,382, 4,769, 897, 336, 123, 49, 47, 47, 0
     - 2 hours 6 minutes at 6 threads, with the top's runs beside it
   * - ``longbill_btb``
     - 10,624, 2,369, 2,036, 137, 21, 11, 11, 0
     - 46 minutes at 8 threads

Sign-off:

.. code-block:: text

   SIGNOFF PASS btb_hist: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS btb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN longbill_btb (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``btb_bank`` fourth pass
     - ``btb_bank`` fifth pass
     - ``longbill_btb`` fourth pass
     - ``longbill_btb`` fifth pass
   * - Setup WNS at SS
     - -9.5 ps
     - +11.0 ps
     - -141.8 ps
     - +93.4 ps
   * - Hold WNS at SS / TT / FF
     - +18.4 / not read / +3.0 ps
     - +16.8 / +6.8 / +2.1 ps
     - -7.1 / -8.8 / -14.1 ps
     - +16.6 / +6.7 / +0.8 ps
   * - Data pins over 150 ps at SS
     - 0
     - 0
     - 847, worst 253.1 ps
     - 541, worst 254.2 ps
   * - Port-register skew at SS (limit 55.6 ps)
     - within
     - 22.3 ps
     - 60.3 ps
     - 22.1 ps
   * - Router violations, deck markers, shorts
     - 18, 3, 3
     - 0, 0, 0
     - 12,199, many, 390
     - 0, 0, 0
   * - Wire
     - 147,271 um
     - 147,280 um
     - 409,290 um
     - 294,182 um
   * - Cells, cell area
     - 18,481, 2,752.3 um2
     - 18,487, 2,752.7 um2
     - 17,371, 2,628.4 um2
     - 15,550, 2,363.1 um2
   * - IR drop
     - 0.477%
     - 0.474%
     - 1.307%
     - 1.307%

The history partition's figures did not change (setup +174.2 ps, hold +24.5 / +5.9 ps at SS / FF, IR drop 0.550%). The top's one open check is its slews: 541 pins over 150 ps at SS, most of them at the ends of buffered wires along the spines, which the top's slew repair at global route takes only to the limit, and the worst (254.2 ps) on a branch of the scan enable from a buffer under the history partition to seven flops above it. Its routed wire runs on M2 and M3 east along the south spine, up the channel between the history partition and bank 2 and back west along the north spine, rather than straight over the partition on M7. The net from the clock port to the first delay stage of the top's tree takes the same way (M4 along the south spine, M5 up the channel at x = 306.1 um), which the clock-transition script finds at 148.6 ps.

The project's scripts:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``xcheck``
     - PASS: 501 cycles, no unknown control output
   * - ``design-shares``
     - PASS: SLVT 0.02% of the bank's cells and none elsewhere; hold buffers 3.3% of the bank's cell area, 2.3% of the history partition's and 7.94% of the top's; starting utilization 51.9% and 45.5%; channels 4.32 um
   * - ``ir-shares``
     - PASS: top 1.307%, bank 0.474%, history partition 0.550%, 1.857% in all
   * - ``clock-transition``
     - FAIL: the top reaches 148.6 ps at ``clkdelay_top_110782/A``, at the end of the clock port's net (bank 45.2 ps, history partition 84.2 ps)
   * - ``flat-timing``
     - FAIL: in ``func`` at SS setup +11.0 ps and hold +16.6 ps, but the history partition's port registers land 44.1 ps from the top's mean against 30 ps; in ``func`` at FF hold -1.9 ps from the history partition into ``u_history.out_data[201]``; in ``shift`` the port registers land up to 31.7 ps (SS, history partition) and 30.3 ps (FF, ``u_bank3``) from the mean
   * - ``scan-shift``
     - PASS: 36 chains of 367 to 506 flops through the final netlists of all three levels, 19,852 bits checked in 1,020 cycles, no mismatch

The top balances each partition pin against the port-register latency that the partition's globally routed view records. The history partition's port registers arrive later in its final layout than that view says, which the top cannot see, and flat timing finds them 44.1 ps late at SS.

Probe not kept
--------------

A probe of the top that kept the partitions' 20% slew margin in its slew repair at global route (pass-5-f, on the placement above) added 1,041 buffers on 556 nets instead of 527 on 272, and left 120 pins over 150 ps at SS by the project's own count on the eco stage's extraction, but still 257 ps on the scan-enable branch, whose route did not change. Its router left 15 violations after the same eight passes and its hold at FF read -0.7 ps, so it was not kept. A second probe (pass-5-g) reran the top's global route on this pass's tree with the four channels' M2 to M6 capacity cut by 95%. The clock port's net then went on M6 and M7 through the channel west of the history partition (x = 205 um) instead of on M4 and M5 through the channel east of it, still not straight over the partition, and global route read 93 pins over 150 ps at SS against 79, setup +84.7 ps against +106.4 ps and hold -14.2 ps at FF, so it was not kept either. The history partition's LEF blocks M1 to M6 only, so M7 is open over it apart from the top's supply straps, yet the pass's own global route used 216 of M7's 350,020 gcell tracks (0.06%), and no M7 guide of any net spans y = 40 to 70 um over a partition. Every net between the spines therefore runs through a channel. A third probe (pass-5-h, global route alone on the same tree) closed the four channels on every layer, M7 included. Global route still ended with no overflow, used 938 of M7's 336,036 remaining tracks, and took seven nets across the partitions on M7, so M7 over the partitions has room and global route only prefers the channels while they are open. The specification keeps the channels for power, so closing them to signals, with a repeater for each net between the spines on each side of the partition it crosses, is the next step for the top's slews and its clock port's net. It was not run through detailed routing or timing in this pass.

Not run or not finished
-----------------------

- The pass was not run as one ``make signoff`` from an empty build folder. Each level's stages ran with ``make`` in clones at the commits named, and their build folders were brought together; a stage whose inputs matched was not rerun.
- The partitions' sign-off runs were repeated once after the pending list changed, with the same results.
- A later commit (b879b15) corrected a comment in the top's floorplan script, so ``make`` on that commit rebuilds the top from its floorplan; the figures above come from the build before it.
- No repair of slews or hold runs after detailed routing. The eco stage swaps threshold voltages for setup only and found nothing to swap in this pass.
