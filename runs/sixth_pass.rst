Sixth full pass
===============

The sixth pass worked on the top alone: its channels were closed to signals, its global route was given the tracks of M7 over the partitions, its slews were repaired with more margin, and a routed ECO now balances the partition pins on extracted wires by flat timing and repairs slews and hold before the top is routed to the end. The RTL, the partitions and the top's placement and tree did not change; their stages were not rerun, since their inputs' content matched (the top's floorplan, rerun after a comment fix, wrote a database identical to the fifth pass's). The top was built with ``make`` at the commits named below (run pass-6).

Channels and M7
---------------

In the fifth pass every net between the spines ran through a channel, among them the clock port's net to the south spine (194 um of guide, through the channel east of the history partition) and a branch of the scan enable (254.2 ps of transition at SS). The channels are now closed to signals by routing obstructions on M2 to M7 over the four channels and both ends, made at the top's first global route (commits 7f9afce and 08ceb17, ``close_channels`` in the top's routing file).

Global route then overflowed 8,863 gcell tracks, 7,439 of them on M3 and 1,276 on M5, in gcells over the partitions, while M7 carried 114 tracks of demand. Its resource table gave M7 325,575 tracks, about what the spines alone hold once the supply straps are taken out. The global router blocks the last layer of its routing range over a macro whose obstructions reach the layer below it, taking that layer to be out of reach there, and the partitions' views obstruct M1 to M6 with M7 last. The fifth pass's reading that global route merely preferred the channels (probe pass-5-h) was therefore wrong: M7 over the partitions had no capacity at all. The top's global route now runs with M8 in its range at no capacity (commit 489153f). On the fifth pass's tree this gave M7 491,514 tracks, no overflow and 8,978 tracks of demand on M7. The ports on M7 then got a one-gcell guide on M8 for access from above, which the detailed router refuses (DRT-0155 on 56 nets), so guides above M7 are removed after global route, and a guide that runs along M8 stops the stage (commit 07a6ed6). The clock port's net now has 74.2 um of guide, straight over the history partition on M7.

Slews
-----

The fifth pass's top repaired slews at global route to the limit and left 541 pins over 150 ps at SS after routing; with the partitions' 20% margin (probe pass-5-f) 120 pins on 77 nets were still up to 194 ps. Those nets run for 100 um and more on M6 and M4 from small buffers. On the fifth pass's routed top, the extractor gives nets that run mostly on M6 29% more capacitance and 18% more resistance than the platform's layer values with which global route estimates them, and nets mostly on M4 13% and 21% more (7,658 signal nets of 5 um or more, ``extracted / estimated`` from each net's routed length per layer). The top now repairs slews at global route to 30% below the limit (commits 7f9afce and 08ceb17).

Clock arrival after routing
---------------------------

On the fifth pass's top, the clock arrived earlier on the extracted wires than global route had estimated, by 58 ps at the top's registers (mean 526.7 against 468.9 ps at SS), 42.7 ps of it ahead of the south spine's buffer (32.2 ps on the clock port's detoured net alone), and by 14 to 26 ps at the partition pins, whose delay stages were set at global route. Flat timing then found the history partition's port registers 44.1 ps from the top's mean against 30. The delay stages are therefore set a last time on the routed and extracted wires.

Routed ECO
----------

The top's eco stage now ends in an ECO (``flow/top_eco.tcl``, commits 4667c32 and 6833c32):

1. The top's routed netlist is laid out with the partitions' final netlists and every level's extracted wires as a sign-off run lays them out, and the flat-timing script measures the top's mean and each partition's earliest and latest port register at SS.
2. Each partition pin gains or loses delay stages, the whole number of stages that brings the middle of its port registers nearest the top's mean.
3. A buffer or inverter that drives a pin over 135 ps (90% of the limit) takes the next drive strength of its kind, round by round; a driver of another kind then left gets a buffer beside it, and the largest buffer a buffer halfway to its slow pins.
4. Hold is repaired at the level's margin plus 4 ps, with the scan enable free.
5. The new and resized cells are legalized with every other cell locked, and the top is routed again.

The resizer's own slew repair stopped on the routed database (RSZ-0074: it builds each net's tree from global routes, which no longer reach the detailed-routed pins), and so did placement estimates of single nets after a read SPEF (EST-0104, and a crash in the global router's callback with the parasitics source set to detailed routing), so the slews are repaired by the script on unchanged wires, and the nets that get a buffer are not measured again. The detailed router does not keep the wires of a routed database: given one with 878 nets opened, its first pass ran over the whole die and left 6,891 violations, as a first route does. The top's first detailed route therefore runs one pass, for extraction, and the ECO's route runs up to eight (commit e66aa00).

Tried on the fifth pass's routed top, the stage measured exactly the flat-timing check's figures (top mean 468.9 ps, history partition 483.5 to 512.9 ps), removed one stage at the history partition's pin (2.9 ps left), upsized 592 drivers and added 60 buffers, after which no pin outside the 120 nets of those buffers was over 150 ps, with setup unchanged at +101.5 ps.

Build
-----

The top was built with ``make`` from its global route on (commits e66aa00 and ca0ea51 for the eco stage), with the partitions' fifth-pass builds, whose inputs had not changed. A run of its first ECO (commit 6833c32, slews to 90% of the limit, run pass-6-a) was replaced by commit ca0ea51 before its sign-off; its final wires had, by the project's own extraction, 4 data pins over 150 ps at SS (worst 165.5 ps, on allocation nets from inverters along the south spine) and a clock gate's branch at 100.1 ps (``clkbuf_0_u_router.broadcast_clk/A``, from an ICGx1), so the ECO now repairs slews to 80% of each net's limit and upsizes clock gates on their branches.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - global route
     - no overflow; spines at 392.0 and 389.1 ps at SS, partitions within 12 ps of the top's mean on global-route wires
   * - first detailed route, one pass
     - 2,613 violations, left for the ECO's route
   * - flat timing on the first route's wires (``func``, SS)
     - top mean 364.9 ps; banks 0 and 3 27.9 and 27.3 ps from it, banks 1 and 2 15.9 and 15.8 ps, history partition 30.2 ps
   * - ECO, clock
     - one delay stage removed at the history partition's pin (+12.2 ps left); the banks' pins unchanged (+12.8, +0.8, +0.8 and +12.2 ps, under half a stage of 27.7 ps)
   * - ECO, slews and hold
     - 286 drivers upsized, 15 buffers added; hold -4.9 ps at SS before, 194 hold buffers for 224 endpoints at a margin of 8 ps; 419 cells new, resized or moved, 822 nets opened
   * - ECO's route
     - 6,419, 2,538, 2,490, 200, 26 and 0 violations after its six passes, 34.5 minutes at 8 threads

Sign-off
--------

``make -j3 signoff SIGNOFF_FLAGS=--record`` at commit ca0ea51 ran the top's eco and final stages, every level's sign-off and the project's scripts in 1 hour 55 minutes, and ended with a non-zero status on the top's open check and flat timing. The partitions' runs were repeated because the pending list changed, with the fifth pass's figures.

.. code-block:: text

   SIGNOFF PASS btb_hist: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS btb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN longbill_btb (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

   electrical   slew/func/SS | 5 pins over; worst place8163/A 0.1559 ns (at most 0.15), place6730/A 0.1557 ns (at most 0.15)

The top's figures from that run: setup +150.7 ps at SS, hold +21.1 / +12.6 / +7.6 ps at SS / TT / FF, +6.49 ns setup in ``shift``, clock skew 64.7 ps and port skew 31.7 ps (55.6 ps allowed), 16,250 placed cells with 2,461.7 um2 of cell area, 291,208 um of wire (5,189 um of it on M7), 92.9 mW and 1.307% IR drop. The five slow pins lie on buffered allocation nets in the south spine (driven by INVx5 and BUFx4 and BUFx5 cells, 150.3 to 155.9 ps); they were under 120 ps on the first route's wires, where the ECO measured them, and the ECO's own route lengthened them.

The project's scripts on the same runs:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - design shares
     - PASS at every level; the top's hold buffers 7.36% of its cell area (1,776 cells), no SLVT cell
   * - clock transition
     - PASS at every level; the top 70.2 ps at ``clkbuf_0_u_intake.slot[1].slot_clk/A`` (148.6 ps in the fifth pass)
   * - IR shares
     - PASS, 1.857% in all
   * - four-state simulation
     - PASS
   * - flat timing, ``func`` SS
     - FAIL: hold -1.7 ps from ``u_hist/hist_data[90]`` into ``u_history.out_data[90]``; setup +11.0 ps; port registers within 23.7 ps of the top's mean (361.9 ps)
   * - flat timing, ``func`` FF
     - FAIL: hold -19.0 ps on the same path, -2,093.5 ps in all; port registers within 13.9 ps of the mean
   * - flat timing, ``shift`` SS
     - FAIL: the banks' port registers 45.0, 33.1, 33.3 and 44.7 ps from the top's mean
   * - flat timing, ``shift`` FF
     - PASS
   * - scan shift
     - PASS: 36 chains, 19,852 bits, no mismatch

The hold misses are paths from the history partition's output registers, behind its output clock gate, into the top's ``u_history`` registers at the end of the north spine's tree (419.5 ps at SS against the top's mean of 361.9 ps). The top's own sign-off times the partition by its Liberty views and reads +21.1 and +7.6 ps there. At FF the partition's fast view gives ``clk`` to ``hist_data[90]`` about 177 ps, and flat timing 150 ps on the early path (pin at 94.5 ps, output at 244.7 ps) and 172 ps on the late one (106.7 and 278.8 ps). The view has one table per arc, which carries the late delay, and the top times hold with it as well (the seventh pass found that the view's delay is not derated: ``write_timing_model`` takes no derate, and the top derates the nominal late delay by 5%). The ECO took one delay stage out of the history partition's pin, which moved its launch about 14 ps earlier at FF, and repaired hold against the views, so the view's extra 27 ps hid the miss. In the fifth pass a path of the same kind read -1.9 ps flat at FF. The ECO balances the partition pins in ``func``; in ``shift`` the banks' port registers lie up to 45.0 ps from the top's mean, which was not traced.

Not run or not finished
-----------------------

- ``make signoff`` was not run from an empty build folder. The partitions are the fifth pass's builds; the top was rebuilt on the same folder from its global route on.
- The first run of the routed ECO (pass-6-a, commit 6833c32) was not signed off; its figures above are the project's own extraction and timing of its final wires.
- The top's global-route log of this pass was overwritten in part by an earlier run of the stage that had been stopped while its process went on; its figures above (overflow, spine and partition-pin balance) were read from the stage's output while it ran.
- Neither the ECO's hold repair nor the top's sign-off sees that the partitions' views give hold the late clock-to-output; early views, or hold repaired on flat timing, are the next step.
- The partition pins are balanced in whole stages of 27.7 ps, so the banks' port registers were left 12 to 13 ps off centre in ``func``.
