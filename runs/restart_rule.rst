Restart rule and write record: layout runs rel-13 to rel-18
============================================================

The third RTL change (commit d8ac349) touches the history partition and the bank. ``hist_chain`` drops a marked checkpoint write that answers a superseded history, and the bank's record of writes keeps each entry for 32 cycles (interface specification, History rebuild, and Decode groups and allocation). It adds six flops and a 9-bit compare to the chain, and four 5-bit counters to the record. The top's RTL is unchanged. The floorplan step now measures the starting utilization on the netlist that placement starts from, and both partitions keep A0's outlines (commit 929013e).

Run
---

rel-13 is ``make -j4 signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the project's checkout at commit 929013e, with an empty build folder and the lock applied, started at 23:06 UTC. At 23:38, before any sign-off run, the clone took the reference model and bench of commits 7415198 and 9b33229, which change neither the design nor the flow. The machine had 15 cores at 2.0 GHz, and each level's detailed route took two to three times as long as in release 1.0: the history partition's first route took 53 minutes, and the bank's 3 hours 45 minutes, from 23:13 to 02:58, down from 13,615 violations through 5,230, 4,740, 694, 155, 73, 62, 57 and 7 to 1 at the 24th pass.

Floorplans
----------

The scanned netlists start at 2,414.6 um2 of standard cells in the bank and 1,780.6 um2 in the history partition, against 1,404.5 and 936.3 um2 of macros in cores of 5,585.0 and 4,541.1 um2:

.. list-table::
   :header-rows: 1

   * - Partition
     - Starting utilization, scanned netlist
     - Target
     - Synthesized area alone (release 1.0)
   * - ``btb_bank``
     - 57.76%
     - 52%
     - 51.9%
   * - ``btb_hist``
     - 49.40%
     - 46%
     - 45.5%

Both are misses and stand in the pending list. The shares script's bad input, the bank measured against the history partition's floorplan, still fails (49.40% against 52%).

History partition
-----------------

The first build routed without a violation and failed its sign-off on IR drop alone (26 checks passed):

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 622 s
           fail drop/VDD: 0.71729 % (at most 0.7), 5.02 mV at clkbuf_sram_u_ckpt0.u_sram3394 (13.23, 38.34)

The worst VSS drop, 0.66%, stood at the same place. The core's M5 straps are 4.32 um apart (VSS and VDD at 9.99 and 10.18 um), and the next pair would fall inside u_ckpt0's halo, which starts at 13.78 um, so the rails there are fed from the west only. The clock tree puts each SRAM's clock buffer, a ``BUFx12_ASAP7_75t_L``, at the register nearest to the SRAM's clock pin, and that register (``ckpt_data_q[6]``) had been placed at the row's end against the halo. Release 1.0's history partition read 0.550%.

The second build (commits 76448f2 and e2b90be) kept every cell from the rows between the last strap and a pair's halo and from the row under each pair. With placement blockages alone, detailed placement stopped on 362 taps and end caps that it counted as off their rows (DPL-0004). With the rows cut, the build routed clean and passed IR drop (0.500%), but every cell of the partition had moved. Setup at SS fell to +115.2 ps, 27 pins were over the 150 ps slew limit at SS (worst ``u_ckpt2.u_sram/wdata_in[60]`` at 207.2 ps) and hold missed by 22.8 ps at FF on a scan hop (``hist_data[180]`` to ``hist_data[178]/SI``).

The third build (commit 68f33c6, run rel-13h in a second clone, since the change reaches ``flow/cts.tcl`` and rel-13's bank was still routing) has A0's floorplan again and moves only the SRAMs' clock buffers: a level setting puts each within 1 um of the nearest core strap outside the halos. ``clkbuf_sram_u_ckpt0`` moved from 12.80 um to 11.18 um and ``clkbuf_sram_u_ckpt2`` from 64.15 um to 63.02 um; the other two already stood there.

It routed clean and gave SIGNOFF PASS with 27 checks (``signoff run signoff/btb_hist.toml --record`` through make, 02:03 to 03:11 UTC):

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-13h
     - Release 1.0 A0
   * - Setup at SS / FF (ps)
     - +189.0 / +308.3
     - +174.2
   * - Hold at SS / TT / FF (ps)
     - +24.9 / +14.0 / +7.6
     - +24.5 / not read / +5.9
   * - Setup in ``shift`` at SS (ns)
     - +6.74
     - not read
   * - Static IR drop, VDD / VSS
     - 0.682% / 0.47%
     - 0.550%
   * - Placed cells
     - 14,862
     - 14,957
   * - Cell area (um2)
     - 1,990.1
     - 1,997.0
   * - Power on the workload (mW), leakage
     - 28.69, 0.534
     - 28.07, 0.533

The worst VDD drop is now 0.682% at ``clkbuf_3_5_0_clk_regs`` (73.87, 10.80), a clock buffer in the row under pair 1's halo, whose upper rail the SRAM grid leaves without M5 vias. That is 0.018 points from the limit, and it is the weakness that the bank showed (below).

Bank
----

The bank's A0 (rel-13, commit 929013e) routed with one violation left, the M5 spacing fault between ``clk`` and ``lkp_set[1]`` at the bank's clock pin that the 1 GHz grade had met (the pins stand 24 nm apart and the tree's rule on the clock port's net asks for 48 nm). Its sign-off run was stopped after 26 of its checks had run, when the session's runs were stopped. Setup, hold, routing, drc, lvs, bench, equivalence, gate-level simulation and mutants passed: setup +20.9 ps at SS, hold +17.2 ps at SS and +1.2 ps at FF. Two checks failed:

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 186 s
           fail slew/func/SS: 5 pins over; worst place2457/A 0.1512 ns (at most 0.15), _20403_/A2 0.1512 ns (at most 0.15)
   FAIL  ir           1 of 2 items passed, 761 s
           fail drop/VDD: 1.0166 % (at most 0.7), 7.12 mV at recent_set[10]$_DFF_P_ (1.161, 6.48)

The drop stands in the row under way 0's halo (the rail at 6.48 um), as in the grade's first bank, and the slews are 1.2 ps over. The grade's patches 65 and 70 fixed all three there (runs record 1 GHz grade, rel-12-b), so they are now part of the flow for A0 and B0 (commits cec1cd0 and 7c78de9): the clock port's net routes with the default rule, no cell sits in the row under a way's halo, and the bank's slews are repaired 35% under the limit at global route. The bank's placement at 7c78de9 legalizes with no cell off its row. The bank has not been routed with them on the new RTL.

Top and B0 in rel-13
--------------------

The top's first route (against the partitions' global-route views) was stopped when the history partition was rebuilt, and B0's history ECO, started on the first history build, was stopped too. B0's bank ECO, started on the failing A0 bank, was stopped in its first route.

B0's ECO on rel-13h's history partition (``make build/signoff/btb_hist_b0.done``, with ``signoff/btb_hist_b0.toml`` of the commit after 7c78de9, whose budget is 3% of the new A0 layout) ran from 03:21 UTC and was still in its third round's route when the session's runs were stopped at 04:31. Its ECO's own reports on the estimated routed wires, against B0's 10 ps of hold uncertainty:

.. code-block:: none

   b0 cells, eco, round 1: 38 added, 226 resized (167 threshold swaps), 32 moved, 0 removed; against A0 70 added or moved against 445 (3% of 14866)
   hold repaired: slow setup 160.2 hold 20.0, typical setup 234.4 hold 9.1, fast setup 275.8 hold 2.7, setup tns 0.0 ps
   b0 cells, eco, round 3: 0 added, 3 resized (0 threshold swaps), 1 moved, 0 removed; against A0 78 added or moved against 445 (3% of 14866)

Its first two routes ended without a violation. It has no sign-off run; rel-14 below ran the same ECO to a sign-off.

rel-14
------

rel-14 is ``make -j4 signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the project's checkout at commit 0185b10 (the bank's fixes of cec1cd0 and 7c78de9, and the bank's detailed route at 10 threads), with an empty build folder and the lock applied, started at 04:45 UTC. Before the bank's B0 sign-off could start, the clone took ``signoff/btb_bank_b0.toml`` of commit 681591a, whose budget is 3% of this run's A0 bank (561). The session's runs were stopped at about 10:45 UTC, with the bank's B0 route and the top's ECO unfinished.

History partition. Its stages gave rel-13h's figures to the digit (setup +189.0 ps at SS, hold +7.6 ps at FF, 1,990.1 um2, 14,862 placed cells); its route took 8 passes (8,930, 2,325, 1,894, 96, 15, 3, 3, 0) and its sign-off passed 27 checks. B0's ECO added or moved 78 cells against 445, routed clean, and failed its sign-off on IR drop alone (28 checks passed):

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 395 s
           fail drop/VDD: 0.701 % (at most 0.7), 4.91 mV at clkbuf_3_5_0_clk_regs (73.872, 10.8)

That is A0's worst point, the clock buffer in the row under pair 1's halo, 0.019 points worse with B0's cells beside it. B0's other figures: setup +156.2 ps at SS, hold +19.8 / +8.9 / +2.6 ps at SS / TT / FF, 2,001.0 um2, 14,906 placed cells, 28.72 mW.

Bank. Detailed routing took 3 hours 47 minutes at 10 threads (04:52 to 08:43), with the other levels' routes and B0's history ECO beside it for most of that: 13,881, 5,759, 5,749, 944, 228, 87, 45, 38, 19, 19, 9, 9 and 0 violations. The clock pin's spacing fault of rel-13 is gone. The sign-off run failed on hold alone (26 checks passed):

.. code-block:: none

   FAIL  slack        34 of 36 items passed, 355 s
           fail hold/func/FF: -0.001 ns (at least 0), rsp_target[16]$_SDFF_PN0_/QN to u_write_queue.entry_word[1637]$_DFF_P_/SI; 1 of 6287 endpoints miss, by 0.001 ns in all
           fail hold/shift/FF: -0.001 ns (at least 0), rsp_target[16]$_SDFF_PN0_/QN to u_write_queue.entry_word[1637]$_DFF_P_/SI; 1 of 6287 endpoints miss, by 0.001 ns in all

The miss is a scan hop with no cell between the two flops. The capturing flop's clock passes a write-queue entry's clock gate and arrives 19 ps after the launching flop's. Global route repairs the bank's hold to a 6 ps margin, and the routed ECO swaps thresholds for setup only, so a hop that routing brings under zero stays. The 1 GHz grade's bank met the same kind of miss after the same floorplan change (runs record 1 GHz grade: build and release 1.1, rel-12-b: -4.9 ps at FF). IR drop, at 0.413% (2.89 mV), and every slew now pass. Other figures: setup +38.3 ps at SS, hold +13.2 / +3.5 ps at SS / TT, 2,787.2 um2, 18,731 placed cells, 13.47 mW on the workload (0.285 mW leakage), clock transition 34.0 ps.

B0's bank ECO (round 1: 234 added, 363 resized of which 321 threshold swaps, 21 moved; 255 added or moved against 561; its own estimate of hold 13.1 / 6.1 / 2.0 ps at SS / TT / FF) was in its first route, 5,365 violations after a first pass of 40 minutes, when the runs were stopped.

Top. Its detailed route against the partitions' global-route views ended clean after 10 passes (05:06 to 07:25). Its ECO read the flat check on the partitions' final netlists (port registers of ``u_bank1`` and ``u_bank2`` 31.6 and 33.6 ps from the top's mean against 30, hold -2.3 ps at FF: the figures that the ECO corrects), and its route then stopped 26 minutes in on ``[ERROR DRT-1231] Pin ckpt_data\[176\]$_DFF_P_/SE does not have access point``, a pin whose net the ECO had not touched. Commit 552c58f makes the ECO's route open that pin's net and start again (up to five times, then every signal net from the guides); it has not been run. The top has no final database, and no level of B0 but the history partition has a sign-off run.

rel-14h
-------

To move the history partition's worst drop away from the limit, commit 0f18c62 keeps every cell out of the row under each SRAM pair's halo, as the bank does under its ways, and commit bddef82 cuts such a blockage at each tap under it (without the cut, detailed placement stopped on DPL-0004 at two taps in that row; the bank's floorplan database is unchanged, byte for byte). rel-14h is ``make -j2 build/signoff/btb_hist.done build/signoff/btb_hist_b0.done SIGNOFF_FLAGS=--record`` in a second fresh clone at bddef82, started at 08:23 UTC. Placement and global route passed with no overflow, but detailed routing was slower than rel-14's: 9,279, 2,796, 2,538, 431, 243, 150, 138, 95, 65, 65, 35, 12, 12 and 0 violations, clean after 14 passes where rel-14's route was clean after 8. Its ECO, final stage and sign-off ran before the runs were stopped (the sign-off's record was read only in the next session). IR drop fell to 0.500%, but the sign-off failed on slew alone (26 checks passed):

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 139 s
           fail slew/func/SS: 9 pins over; worst place2414/A 0.1732 ns (at most 0.15), place2412/Y 0.1721 ns (at most 0.15)

The pins are on the SRAM write-data buffers of ``u_ckpt2`` (``place2411`` to ``place2415``), which placement's repair left 20 to 23 um from their weak drivers. Setup +142.7 ps at SS and hold +6.1 ps at FF. A new floorplan of the history partition changes its placed views, which the top's floorplan reads, so keeping it meant laying out the top again from its floorplan; commit e6794d6 takes 0f18c62 back (bddef82's cut changes no floorplan without that blockage).

rel-15
------

rel-15 is a fresh clone at commit 34338cf with rel-14's bank, history partition and top build folders copied in (the top's up to its detailed route), since every input of those stages has the same content there: the history partition's floorplan is rel-14's again (commit e6794d6 takes back 0f18c62), and the floorplan databases of all three levels, rebuilt by make at that commit, are byte for byte rel-14's. Commit 34338cf adds a hold step to the partitions' routed ECO (``flow/eco.tcl``): an endpoint under 2 ps of hold has the clock buffers and gates that drive only its register swapped from LVT to their SLVT twins, nearest the register first, each kept only if it lowers the sum of shortfalls under 2 ps and keeps setup. A swap keeps the cell's footprint and pins, so every wire stays. ``make -j4 build/signoff/btb_bank.done build/signoff/btb_hist.done build/signoff/longbill_btb.done SIGNOFF_FLAGS=--record`` started at 13:53 UTC, and ``make build/signoff/btb_bank_b0.done SIGNOFF_FLAGS=--record`` beside it at 14:03 once the bank's final database was written.

History partition. The hold step finds no endpoint under 2 ps (hold +7.6 ps at FF), so the ECO's database is rel-14's and the final stage did not run again. SIGNOFF PASS, 27 checks, with rel-14's figures. Its B0 is rel-14's, whose inputs are unchanged: it fails on IR drop alone (0.701%).

Bank. The hold step swapped four buffers of the write queue's gated trees (entries 23, 11 and 15):

.. code-block:: none

   after the swaps: setup 38.3 ps, 0.0 ps in all, hold -1.0 ps
   eco hold pass 1: 3 endpoints under 2 ps, 3 clock cells swapped
   eco hold pass 2: 1 endpoints under 2 ps, 1 clock cells swapped
   eco hold swaps: 4
   after the hold swaps: setup 38.3 ps, 0.0 ps in all, hold 2.2 ps

SIGNOFF PASS, 27 checks: setup +38.3 ps at SS, hold +14.1 / +6.7 / +2.2 ps at SS / TT / FF, IR drop 0.413%, 18,731 placed cells, 2,787.2 um2, 13.47 mW (0.285 mW leakage), clock transition 34.0 ps.

Bank B0 and top. The bank's B0 ECO (round 1: 242 added, 363 resized of which 321 threshold swaps, 21 moved; 263 added or moved against 561; its own estimate of hold 13.7 / 6.1 / 2.0 ps at SS / TT / FF) routed 1,694 violations after its third pass, about 70 minutes in. The top's ECO read the same flat check as rel-14 (port registers of ``u_bank1`` and ``u_bank2`` 31.6 and 33.6 ps from the top's mean, hold -2.3 ps at FF). Its route stopped again on DRT-1231 at ``ckpt_data\[176\]$_DFF_P_/SE`` 70% through its first pass; the retry of commit 552c58f opened that pin's net (``net2389``) and routed on: 15,045 and 6,342 violations after the next two passes. In the third it stopped on DRT-1231 again, at ``head_target\[185\]$_DFF_P_/SE`` (``net2275``, another scan-enable net), and started a third attempt with that net opened. The bank's B0 route was at 92 violations after its sixth pass at 15:37 UTC. Neither route had finished when the runs were stopped, so neither level has a final database from this run.

rel-16
------

rel-16 carries rel-15 on in the same build folder, from a fresh clone of the project's checkout. It started at 16:50 UTC at commit 05924fd, and the top's ECO started again at 17:50 at commit b99add2 (a start at 17:36 at commit 081144c was stopped, since its pin names, without escaped brackets, matched no cell). Two inputs changed. Commit 692cec9 copies the current lock, whose A0 limits carry each level's outline goal again (the present outlines meet them), so every sign-off run of rel-15 ran again. Commit b99add2 makes the top's ECO open the nets of the two pins on which rel-14's and rel-15's ECO routes stopped with DRT-1231 (``ckpt_data\[176\]$_DFF_P_/SE`` and ``head_target\[185\]$_DFF_P_/SE``) before it routes. An earlier try, commit 05924fd, opened instead the signal nets of the 2,393 cells within a site of a changed cell (2,673 nets more): the route still stopped on ``ckpt_data\[176\]$_DFF_P_/SE`` 70% through its first pass, so the lost access point does not come from a neighbour, and d82e6da takes it back. The top's stages before its ECO kept rel-15's databases.

Partitions, A0. ``make build/signoff/btb_bank.done`` and ``btb_hist.done`` against the new lock: both SIGNOFF PASS, 28 checks each (the 27 of rel-15 and the outline goal), with rel-15's figures.

Top, A0. The ECO read the same flat check as rel-15 (port registers of ``u_bank1`` and ``u_bank2`` 31.6 and 33.6 ps from the top's mean, hold -2.3 ps at FF) and made the same changes: one delay stage at each of ``u_bank1`` and ``u_bank2``, one taken from ``u_hist``, 942 drivers upsized and 145 buffers for slews, 80 hold buffers and 130 delay cells; 855 cells new, resized or moved and 1,573 nets to route. With the two nets opened, the route ran without a stop, from 18:03 to 19:11 UTC: 9,859, 675, 415, 10, 4, 4 and 0 violations in seven passes. The slews phase on the route's own extraction then swapped five drivers to SLVT and left two data pins at 150.5 ps against the 150 ps limit, whose drivers were SLVT already or became so (``place8036/A`` behind ``_06952_``, and ``_11518_/A2`` behind ``place6326``, a ``BUFx8`` that also drives ``_11506_`` and ``head_fold[68]``); the phase reports such pins but does not stop on them.

``make build/signoff/longbill_btb.done SIGNOFF_FLAGS=--record`` (19:51 to 20:45 UTC): SIGNOFF FAIL on slew alone, 28 checks passed:

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 160 s
           fail slew/func/SS: 2 pins over; worst place8036/A 0.1505 ns (at most 0.15), _11518_/A2 0.1505 ns (at most 0.15)
           fail slew/shift/SS: 2 pins over; worst place8036/A 0.1505 ns (at most 0.15), _11518_/A2 0.1505 ns (at most 0.15)

Setup +127.2 ps at SS; hold +13.4 / +5.1 / +1.1 ps at SS / TT / FF; IR drop 1.337% (against the top's 1.8%), clock skew 78.6 ps, port skew 36.8 ps; 16,566 placed cells, 2,514.7 um2, 94.07 mW; drc, lvs, gate-level simulation, mutants and the level check passed.

The project's own scripts on A0 (``make -k own-checks`` and ``make scan-shift`` in the clone, after the sign-off runs): xcheck, clock transition (bank 49.1 ps, history partition 74.4 ps, top 88.9 ps, against 90), IR shares (2.019% in all against 2.5%) and the scan shift (36 chains, 20,054 bits, no mismatch) passed; flat timing passed at FF in both modes and failed at SS in both: the port registers of ``u_bank1`` lie 35.4 ps and those of ``u_bank2`` 32.4 ps from the top's mean, against 30. The ECO centred them on the top's mean of the flat check before it (363.8 ps): one delay stage each took them from 332.2-365.0 and 330.2-363.0 ps to 356.3-389.1 and 353.3-386.1 ps, but the top's own registers' mean fell to 353.7 ps. The ECO changed the top's clock drivers after it placed the stages (clock gates upsized in its slew repair, and after the route two ``u_intake`` clock buffers swapped to SLVT); which of them moved the mean was not measured. Design shares passed at the top (hold buffers 7.62% of its cell area, against 8%) and failed in both partitions on starting utilization alone (the pending list).

Bank, B0. ``make build/signoff/btb_bank_b0.done`` restarted the bank's B0 route at 16:50 (its round 1: 263 cells added or moved against 561). The route was clean after 14 passes (5,524, 1,925, 1,694, 613, 286, 144, 92, 71, 40, 31, 16, 15, 15, 0 violations) at 18:59. Round 2 on its extracted wires upsized 8 drivers and added 5 buffers for slews and repaired hold (its own estimate 13.6 / 6.1 / 2.0 ps at SS / TT / FF; 277 cells added or moved against 561), and routed again, clean after 11 passes (1,456, 577, 573, 194, 133, 74, 62, 62, 6, 6, 0 violations) at 21:18. Round 3 on those wires found hold +0.9 ps at FF on its own estimate and 19 pins over 105 ps on three nets, 14 of them over the 110 ps limit, so it repaired them and started a third route at about 21:25, which had not finished when this record was written. The bank's B0 has no final database from this run.

rel-17
------

rel-17 carries rel-16 on in the same build folder, from a fresh clone of the project's checkout (``git pull`` brought in each commit below as it landed). Two inputs changed, and the bank's B0, whose inputs did not, was started again where rel-16 had left it:

- Commit 8d448c9, the top's ECO (``flow/top_eco.tcl``). The apply phase now places the partition pins' delay stages after its slew repair, on the top's mean as the views give it at that point: rel-16 had placed them before, on the flat check's 363.8 ps, and the repair's larger clock gates then brought the top's allocation registers 38 ps and the intake's 13 ps earlier (a probe on rel-16's databases with the views and each stage's extraction: top mean 363.8 ps before the ECO, 353.7 ps after, of which 1.1 ps came from the two ``u_intake`` clock buffers swapped to SLVT after the route). After the route, the slews phase still swaps a near-limit pin's driver to its SLVT twin, then also the drivers of that cell's inputs where the driver is SLVT already, and a data pin still over 99% of its limit gets a buffer beside its slow pins and the level is routed again, extracted and measured once more (``SLEW_ROUND=2``, threshold swaps only). The route's steps are one procedure, ``eco_route``, for both routes.
- Commit c231ca0, the history partition's B0 (``flow/b0_rows.tcl``, and ``flow/b0.mk`` runs it after the route's rounds for that partition alone). rel-14's B0 read 0.701% of IR drop against 0.7%. Its slew buffer ``b0_slew_153917`` (``BUFx6f``, 1.0 uW) stood in the row under pair 1's halo (origin 69.606, 10.530 um), whose upper rail at 10.80 um is the one on which A0's worst point ``clkbuf_3_5_0_clk_regs`` stands: the core's M5 straps stop at the halo, so that rail is fed along its length. ``signoff run signoff/btb_hist_b0.toml --only ir`` in a scratch clone, on rel-14's final database with that one buffer moved six rows lower, to 8.910 um (wires unchanged), read 0.683%. (Commit c231ca0's message and the script's heading said two rows; a later commit mends the heading, a comment only.) The new step moves every cell that B0 added out of the row along each SRAM's halo, to the nearest free place at least two rows from it, removes its nets' wires and routes again.
Commands, in that clone: ``make build/signoff/btb_bank_b0.done SIGNOFF_FLAGS=--record`` (from 22:24 UTC, at 85bbd4c; the flow files it reads did not change later), ``make build/longbill_btb/6_final.odb`` and then ``make build/signoff/longbill_btb.done SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` (from 22:35, at 8d448c9), ``make build/signoff/btb_hist_b0.done SIGNOFF_FLAGS=--record`` (from 23:00, at c231ca0, at nice 10), then ``make -k -j4 own-checks``, ``make scan-shift`` and ``make picture PICTURE_STAGE=6_final``. The partitions' A0 sign-off results were rel-16's; their ``.done`` files were touched so that make, whose sign-off targets follow file dates, would not run them again on the fresh clone's dates.

Top, A0. The flat check before the ECO read what rel-16's did (the top's mean 363.8 ps). The ECO balanced the spines (no change), repaired slews (942 drivers upsized, 145 buffers), and then read the top's mean on the views at 354.6 ps (-9.2 ps): no stage at ``u_bank0`` to ``u_bank3``, one taken from ``u_hist``; 80 hold buffers and 130 delay cells for flat hold, 852 cells new, resized or moved and 1,567 nets to route. The route ran clean in seven passes (9,909, 649, 405, 8, 6, 6, 0 violations, 23:57 to about 01:00 UTC, with the bank's and the history partition's routes beside it). On its extraction, the slews phase swapped five drivers to SLVT and two of their inputs' drivers (``alloc_target[158]$_DFF_P_`` took ``place8036/A`` from 150.4 to 148.7 ps); ``place8036/A`` stayed over 99% and took a buffer, and ``clkbuf_leaf_19_u_intake.head_clk/A`` at 89.2 ps against 90, on a clock net, was reported and left. The second route ran clean in six passes (150, 71, 70, 1, 1, 0), and the second slews phase found no pin over its limit (one within 1%, the same clock pin). Setup +127.5 ps and hold +1.3 ps on the views.

``make build/signoff/longbill_btb.done`` (01:20 to 02:14 UTC): SIGNOFF PASS, 29 checks. Setup +127.5 ps at SS; hold +13.4 / +5.1 / +1.3 ps at SS / TT / FF; IR drop 1.337%; clock skew 79.6 ps, port skew 37.4 ps; 16,564 placed cells, 2,514.5 um2, 94.07 mW.

The project's own scripts on A0 (after the sign-off runs): flat timing passes at SS and FF in both modes, the port registers now 14.3 to 24.1 ps from the top's mean at SS (top mean 353.1 ps; ``u_bank2`` 328.9 to 361.7 ps) and 10.9 to 20.1 ps at FF; xcheck, IR shares (1.337%, 0.413% and 0.682%, 2.019% in all against 2.5%), clock transition (49.1, 74.4 and 89.2 ps in the bank, the history partition and the top, against 90) and design shares at the top (hold buffers 7.61% of its cell area, against 8%) pass; the scan shift of 36 chains passes; both partitions' design shares fail on starting utilization alone (the pending list).

History partition, B0. The route of rel-14's last placement ran clean again, and round 2 found nothing to repair; the new step moved one cell, ``b0_slew_153917``, from (69.606, 10.530) to (70.038, 9.180) um and routed its two nets again without a violation. ``make build/signoff/btb_hist_b0.done``: SIGNOFF PASS, 29 checks. IR drop 0.682% (4.777 mV), as in A0; setup +156.3 ps at SS; hold +20.0 / +9.0 / +2.7 ps at SS / TT / FF; 78 cells added or moved against the 3% allowed.

Bank, B0. The route of round 3's placement (started again at 22:24 UTC) was clean after nine passes (651, 273, 230, 69, 36, 33, 32, 32, 0) at 00:38. Round 2 on its wires found setup -4.3 ps at SS and 9 pins over 105 ps on two nets, 4 of them over 110 ps: one driver to SLVT, one upsized and one buffer took them under, which also gave setup +18.0 ps, and it routed again, clean after seven passes (253, 136, 115, 11, 7, 7, 0) at 01:42. Round 3 found no pin over 105 ps, hold +1.9 ps at FF and no router violation, and stopped. ``make build/signoff/btb_bank_b0.done``: SIGNOFF PASS, 29 checks. Setup +35.4 ps at SS; hold +14.6 / +6.3 / +0.9 ps at SS / TT / FF; IR drop 0.413%; 302 cells added or moved against the 561 allowed (278 added, 24 moved), 366 resized; 19,009 placed cells.

rel-18
------

rel-18 is ``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the project's checkout at commit 93b2586, with an empty build folder and the lock applied, started at 23:44 UTC on a machine of 15 cores at 2.45 GHz, on which no earlier build folder was left. No input changed during the run. The bank's stages ran at nice 0 and the other levels' OpenROAD sessions at nice 5, since the bank's route and B0's rounds after it are the longest chain. ``make -k -j4 own-checks`` and ``make scan-shift`` for A0 ran by hand in the clone (03:06 to about 03:20 UTC) once A0 was signed off at every level, beside B0's bank rounds.

Synthesis to global route took 3 to 11 minutes a level (the top's global route ended at 23:55). The detailed routes gave the pass counts of the earlier runs: the history partition clean after eight passes (8,930, 2,325, 1,894, 96, 15, 3, 3, 0; ended 00:12), the top against the partitions' global-route views after ten (11,363, 2,707, 1,774, 146, 23, 13, 13, 7, 7, 0; 00:54) and the bank at 10 threads after thirteen, the sequence of rel-14 (13,881, 5,759, 5,749, 944, 228, 87, 45, 38, 19, 19, 9, 9, 0; 01:10). The top's flat check before its ECO read rel-16's and rel-17's figures (the top's mean 363.8 ps; ``u_bank1`` and ``u_bank2`` port registers 31.6 and 33.6 ps from it; hold -2.3 ps at FF).

Every A0 sign-off run and both partitions' B0 runs gave the figures of the runs whose databases rel-17 used, to the last digit written, and ``runs/signoff.csv`` was written again unchanged:

- ``btb_hist`` (ended 00:21): SIGNOFF PASS, 28 checks; setup +189.0 ps, hold +24.9 / +7.6 ps at SS / FF, IR drop 0.682%, 14,862 placed cells.
- ``btb_bank`` (01:21): SIGNOFF PASS, 28 checks; setup +38.3 ps, hold +14.1 / +2.2 ps, IR drop 0.413%, 18,731 placed cells.
- ``btb_hist`` B0 (01:30): SIGNOFF PASS, 29 checks; three routed rounds, the fourth round's check found nothing, and the halo-row step moved its one slew buffer; setup +156.3 ps, hold +20.0 / +2.7 ps, IR drop 0.682%, 78 cells added or moved (44 added, 34 moved).
- ``longbill_btb`` (02:51): SIGNOFF PASS, 29 checks; setup +127.5 ps, hold +13.4 / +5.1 / +1.3 ps at SS / TT / FF, IR drop 1.337%, clock skew 79.6 ps, port skew 37.4 ps, 16,564 placed cells, 2,514.5 um2, 94.07 mW.
- ``btb_bank`` B0 (04:17): SIGNOFF PASS, 29 checks; four routes (5,524 violations after the first pass of the first, clean after 14 passes; then 11, 9 and 7 passes): round 2 found 57 pins over 105 ps and hold -6.9 ps at FF on the first route's wires, round 3 19 pins over 105 ps on three nets (its route is rel-17's: 651, 273, 230, 69, 36, 33, 32, 32, 0), and round 4 setup -4.3 ps at SS and 9 pins over 105 ps on two nets (one driver to SLVT, one upsized, one buffer, which also mended setup; 253, 136, 115, 11, 7, 7, 0). Round 4 is the script's last, so no round checked its route, and the sign-off run is the only check of it. Setup +35.4 ps, hold +14.6 / +6.3 / +0.9 ps, IR drop 0.413%, 302 cells added or moved against 561 (278 added, 24 moved), 19,009 placed cells.

The project's own scripts on A0 gave rel-17's figures: flat timing passes at SS and FF in both modes (the top's mean 353.1 ps at SS, port registers 14.3 to 24.1 ps from it; 10.9 to 20.1 ps at FF), xcheck, IR shares (2.019% in all), clock transition (49.1, 74.4 and 89.2 ps) and the top's design shares (hold buffers 7.61%) pass, and both partitions' design shares fail on starting utilization alone (57.76% and 49.40%, the pending list). The scan shift simulation passed: 36 chains of 367 to 510 flops, 20,054 bits in 1,028 cycles, no mismatch.

The top's B0 started once the bank's B0 views were written (04:06). Its ECO placement gave rel-17's figures: 186 drivers swapped to SLVT, 80 upsized and 25 slew buffers, 73 hold buffers, hold +12.6 / +6.3 / +2.1 ps at SS / TT / FF and setup +127.4 ps on its estimate, 135 cells added or moved against the 497 allowed, 233 nets to route, no global-route overflow.

The top's B0 rounds (``flow/b0_rounds.sh`` at 8 threads): the first route was clean after five passes (3,472, 228, 134, 3, 0). Round 2 found 13 pins over 105 ps on 11 nets and hold +0.6 ps at FF on its wires; 11 drivers upsized, 5 buffers and 18 hold cells, then a route clean after six passes (554, 69, 59, 14, 14, 0). Round 3 found 7 pins over 105 ps on 3 nets and hold +1.8 ps; 2 drivers to SLVT, 1 upsized, 2 buffers and 1 hold cell, then a route clean after six passes (78, 43, 43, 9, 9, 0). Round 4 found no pin over 105 ps, hold +2.1 ps at FF and no router violation, and stopped. The final stage ended at 05:24.

The main run was stopped when it started the top's B0 sign-off (05:24), and that sign-off was run by hand in the clone with more jobs, the same target and flags otherwise: ``make build/signoff/longbill_btb_b0.done SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` (05:24 to 05:39), with ``make scan-shift REVISION=b0`` beside it and ``make -k -j4 own-checks REVISION=b0`` after it (05:39 to 05:41).

``longbill_btb`` B0: SIGNOFF PASS, 30 checks. Setup +128.3 ps at SS; hold +12.3 / +6.8 / +2.1 ps at SS / TT / FF; IR drop 1.339%; clock skew 79.6 ps, port skew 37.5 ps; 165 cells added or moved against the 497 allowed (124 added, 41 moved), 272 resized; 16,688 placed cells, 2,536.3 um2, 94.34 mW. ``runs/signoff.csv`` took the top's B0 figures of this run in place of release 1.0's.

The project's own scripts on B0: xcheck, IR shares (1.339%, 0.413% and 0.682%, 2.021% in all against 2.5%), clock transition (74.3, 49.6 and 87.3 ps in the history partition, the bank and the top, against 90) and the top's design shares (SLVT 1.66% of its cells, hold buffers 7.92% of its cell area, against 8%) pass, and the scan shift passes (36 chains of 367 to 510 flops, 20,054 bits in 1,028 cycles, no mismatch). Flat timing passes at SS in both modes (the top's mean 352.9 ps, port registers 14.5 to 24.2 ps from it) and fails at FF in both: hold -0.8 ps, TNS -4.7 ps, with B0's 10 ps of hold uncertainty. Its worst path lies inside ``u_bank1``, from ``u_write_queue.entry_word[1470]`` into the SRAM input ``u_way1.u_sram/wd_in[0]``: the bank's own B0 sign-off reads +0.9 ps at FF. On the flat netlists the two clock paths share the top's tree down to the bank's delay stage (``clkdelay_u_bank1_110687``) and part inside the bank, the register's through the write queue's gate and the SRAM's through the bank's register tree; where the 1.7 ps between the two figures comes from was not analysed. Both partitions' design shares fail on starting utilization alone (the pending list). The flat hold miss stands in the pending list with its figure; it was not repaired in this run.

Misses and open work
--------------------

- Flat timing of B0 at FF: hold -0.8 ps (TNS -4.7 ps) in ``func`` and ``shift``, inside ``u_bank1`` from the write queue into a way's SRAM (pending list). The bank's B0 ECO repairs hold on the bank alone, where the same path reads +0.9 ps.
- Starting utilization 57.8% and 49.4% against 52% and 46% (pending list).
- The round check of B0 (``flow/b0_eco.tcl``, a later round's start) stops on slews, hold and router violations, not on setup: in rel-17 the bank's round 2 (round 4 in rel-18) started at -4.3 ps of setup at SS, and only its slew repair, on the same nets, brought it back to +18.0 ps. A round that started with a setup miss and no slew or hold miss would stop with it, and sign-off would find it.
- ``flow/b0_rounds.sh`` checks a route only at the start of the next round, and round 4 is its last: a fourth route, as the bank's in rel-18, is checked by nothing but the sign-off run.
- The top's clock pin ``clkbuf_leaf_19_u_intake.head_clk/A`` stands at 89.2 ps in A0 and 87.3 ps in B0 against 90 at SS, driven by an SLVT ``BUFx8`` of the tree that the ECO leaves as it is.

Picture
-------

.. image:: pictures/rel13h_btb_hist_6_final.png

The history partition of rel-13h after its final stage (``flow/picture.tcl`` on ``6_final``): the checkpoint SRAM pairs with their halos in the north half and the routed standard cells around them.

The bank of run rel-14 (A0, final database), rendered by ``flow/picture.tcl`` as ``make pictures PICTURE_STAGE=6_final`` does, scaled to 600 pixels: its two ways at the west and east edges, the clock pin at the north face's middle, and the blocked row under each way's halo below it.

.. image:: pictures/rel14_btb_bank_6_final.png
