longbill-btb specification
==========================

longbill-btb is the decode-side target buffer allocator and history repair unit of a server core's front end. Decode reports up to four branches a cycle that the predictor missed. The unit allocates them into a 2,048-entry branch target buffer held in four banks, and rebuilds the predictor's folded histories for the fetch block that held them. The fetch unit looks the buffer up once a cycle. The processor has 96 cores with one unit each.

The unit is built in ASAP7 for 900 MHz (1,111 ps) at the SS corner (0.63 V, 100 C) as three levels, with twelve SRAM macros. The ports, their timing and every rule that verification needs are in the interface specification. This document covers the structure that implements them.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 18 12

   * - Level
     - Units
     - Macros
     - Planned cells
   * - ``longbill_btb`` (top)
     - reset pipeline, port registers, intake port register and buffer, configuration decoder, intake filter, allocation router with credit counters, lookup hash and distribution, response merge, history port registers
     - none of its own
     - 16,400
   * - ``btb_bank`` (placed four times as ``u_bank0`` to ``u_bank3``)
     - lookup input register, write queue with enqueue duplicate match and recent-write history, SRAM port arbiter, valid and replacement arrays, way compare and select, response and credit registers
     - 2 x ``fakeram_256x64`` (``u_way0``, ``u_way1``)
     - 18,500
   * - ``btb_hist`` (``u_hist``)
     - checkpoint store, 512-bit global history buffer with outgoing-bit read, fold loop for eight tables, path history, chain hold and restart flag, output registers
     - 4 x ``fakeregfile_64x64`` (``u_ckpt0`` to ``u_ckpt3``)
     - 15,000

The planned total is about 105,000 placed cells, physical-only cells (taps, decaps and filler) not counted. The first plan gave 10,000, 20,000 and 22,000 cells (about 112,000 in all). It was corrected to the placed counts of the seventh full pass, because ``WQ_DEPTH`` already stands at its upper bound of 24 and the history partition at full function comes to about 15,000 cells against its estimate of 22,000. No logic is added to reach a size. The sizing parameter is ``WQ_DEPTH``, the write-queue depth of each bank, a parameter default of ``btb_bank`` (hardened blocks are instantiated without overrides). The top's credit counters use a parameter of the same name and value. ``WQ_DEPTH`` is set from the trial synthesis and placement within the allowed 8 to 24 (see Sizing).

Sizing
~~~~~~

``WQ_DEPTH`` is 24. Each queue entry costs about 440 synthesized cells. The trial placement (runs depth-24 and trial-2) chose the depth, and the first full pass on the frozen RTL measured:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Cells at global route
   * - ``btb_bank`` (each of four)
     - 19,851
     - 3,035
     - 23,094
   * - ``btb_hist``
     - 13,176
     - 1,821
     - 15,149
   * - ``longbill_btb`` (own cells)
     - 8,397
     - 2,943
     - 16,263 (after its tree)

Scan, the clock trees, hold buffers and timing repair added 15 to 94% to the synthesized counts in that pass, most at the top. Later passes repaired less, and the seventh pass's final counts without physical-only cells are 18,487 in each bank, 14,957 in the history partition and 16,408 in the top, about 105,300 in all (run pass-7).

SRAMs are instantiated only through the wrappers ``sram_256x64`` and ``sram_64x64_2p``, and clock gates only through ``clock_gate``, which holds the kit's ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``. Clock gates hold the write-queue and intake-buffer entries, which load far less often than every cycle. The branch predictor is the largest consumer of power in a recent out-of-order core (SimPoint-Based Microarchitectural Hotspot & Energy-Efficiency Analysis of RISC-V OoO CPUs, Section IV.B), so the unit gates what it can.

Pipelines
---------

Every top port is registered in the top next to its pin, and every partition port is registered inside the partition next to its pin. A wire between a partition and the top therefore has a whole cycle, and no path crosses a level boundary combinationally except from a register on one side to a register on the other.

Lookup
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Level
     - Work
   * - *u*
     - top
     - request registered at the north pins
   * - *u+1*
     - top, bank
     - hash with the key, enable check, bank select, north-spine broadcast, bank lookup input register
   * - *u+2*
     - bank
     - SRAM port arbitration, address into both ways, valid bits of both ways and the replacement bit selected and registered (a flush in this cycle clears the valid bits)
   * - *u+3*
     - bank
     - SRAM read data, tag compare on both ways (a flush in this cycle forces a miss), way select (the newer copy when both hit), replacement update, bank response register
   * - *u+4*
     - top
     - return along the north spine, merge of the four banks, response port register
   * - *u+5*
     - pins
     - ``lkp_rsp_*`` valid

The replacement bit of the set is registered in cycle *u+2* beside the valid bits, so it is already in a flop when the read data arrive, and the way select adds one gate to the compare path. A hit of the lookup just ahead cannot change it in between, because the set of a both-way hit holds one branch twice and a hit on it leaves the bit naming the older copy.

Every lookup takes exactly five cycles, so the sixth cycle of the bound is unused. The far bank's response has the whole of cycle *u+4* to reach the north pins (about 220 um). If a further stage were ever needed it would go on every bank.

Allocation
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Level
     - Work
   * - *t*
     - top
     - group registered at the south pins (intake port register)
   * - *t+1*
     - top
     - group written into the intake buffer (a head register and a three-entry ring), PC part of the hash and the in-group duplicate check computed. A group that finds the head empty, or leaving in that cycle, loads it directly, with the bank bits and enable of the configuration in force in the next cycle, and is compared with the router stage that the head's survivors will occupy
   * - *H* (at least *t+2*)
     - top
     - configuration packets pop and change the key and enable. A branch group combines its registered matches against the two router stages with the registered credit thresholds, and pops
   * - *H+1*
     - top
     - router register
   * - *H+2*
     - top
     - broadcast register, south-spine wires to every bank with a lane mask each
   * - *H+3*
     - bank
     - allocation input register, enqueue duplicate match, enqueue. The clock gates of the entries from the tail on open for every arriving lane, so an entry beyond the survivors takes an unused word and stays invalid. Credits are taken for each lane sent, so those entries are free
   * - *H+4* or later
     - bank
     - SRAM write when the port is free or the write is forced

The head cycle reads only flops: the key is applied when a group loads into the head (only a configuration packet that pops can change it), the compare against the broadcast stage is made a cycle early against the router stage, and each bank's credits are kept as registered thresholds. The credit loop from a pop to the credit's return at the router is six cycles (pop in *H*, earliest write in *H+4*, credit register in *H+5*, counter in *H+6*). A bank can therefore sustain one write a cycle with six credits or more, and every legal ``WQ_DEPTH`` covers it. Three banks that see no lookup take three allocations a cycle.

History rebuild
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Level
     - Work
   * - *t*
     - top
     - group, checkpoint write and back-end flush registered at their pins
   * - *t+1*
     - hist
     - registered at the history partition's ports (path bits decoded in the top on the way)
   * - *t+2*
     - hist
     - checkpoint SRAM read by tag, and the checkpoint write of the same acceptance cycle on the same edge unless it is dropped. Chain and restart decisions for the group and the checkpoint write, against the state that this cycle leaves
   * - *t+3*
     - hist
     - pointer from the held result or the checkpoint, window candidates selected from the global history buffer by the upper five pointer bits, buffer writes of rebuilds, checkpoint writes and back-end corrections, chain and restart flag update
   * - *t+4*
     - hist
     - outgoing bits selected by the low four pointer bits, fold loop for up to four branches
   * - *t+5*
     - hist
     - partition output register
   * - *t+6*
     - top
     - history port register
   * - *t+7*
     - pins
     - ``hist_*`` valid

A same-edge read and write of one checkpoint address returns the old word, which gives the interface's order (group before checkpoint write) without a bypass. Every write to the global history buffer and every change to the chain and the restart flag sits in cycle *t+3*, so acceptance order holds with no cross-stage hazard. The checkpoint SRAM is written in *t+2*, a cycle before the flag it depends on is updated, so whether a group or a checkpoint write is dropped is decided in *t+2* from the flag as the cycle ahead leaves it and from whether a group arrives beside the write. For a marked write it also takes the groups rebuilt in the cycle ahead and the six before it (a six-bit record that a back-end flush clears) and the write's pointer against the held one, both from registers, because the held pointer is final whenever no group is rebuilt in the cycle ahead. Dropped events are not passed on to *t+3*. The shortest history (5) is shorter than the 8 bits that two back-to-back groups insert, so the outgoing bits of a group can be bits that the group just ahead inserted. Those bits are already in the buffer, because every group writes it at the end of the stage in which the next group reads it, so no bypass is needed. A checkpoint write wins over a rebuild's write to the same bit in one cycle, and a back-end correction wins over both, which gives the interface's order. The 512-to-1 selection of each outgoing bit is split over two cycles (19 candidates a table by the upper pointer bits, then 4 of them by the lower bits), so the read behind the checkpoint SRAM leaves about 250 ps of slack in the trial placement. The fold update for four branches is the only one-cycle loop, and it holds nothing but the start select (held result or checkpoint) and four rotate-and-XOR steps per fold.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Ports
     - Contents
   * - ``btb_bank/u_way0``, ``u_way1``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one read/write port
     - entries of one way, 256 sets
   * - ``btb_hist/u_ckpt0`` to ``u_ckpt3``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - one write and one read port, both on ``clk``
     - bits [64k+63:64k] of the checkpoint of 64 fetch blocks

Both macros have only a typical Liberty view (0.7 V, 25 C), so every figure that rests on them is an estimate, and timing derates them by 10%. Their pins are all on the west edge on M4. The kit's Verilog models OR the write data into the old word and do not match the register file's ports, so the project has its own models (write and read on the rising edge, a same-edge read of a written address returns the old word, the single-port read data holds while ``ce`` is low).

Clocks and modes
----------------

There is one clock port, ``clk``. In mode ``func`` the constraints name it ``core_clk`` at 1,111 ps with ``scan_en`` held at 0. In mode ``shift`` it is ``scan_clk`` at 10 ns with ``scan_en`` held at 1. Setup uncertainty is 33 ps and hold uncertainty 5 ps in both modes. Timing is checked at SS (0.63 V, 100 C) with 5% on-chip variation on cells and nets, early and late, and hold also at FF. The maximum transition is 150 ps on data nets and 90 ps on clock nets.

``clk`` enters at the middle of the north edge. Each spine's registers and clock gates hang from a buffer of their own in that spine, and each spine has its own tree below it. Each partition builds its own tree from its pin, and the top drives each partition pin from a buffer beside it, with delay stages that land the partition's port registers on the top's mean arrival. The stages are set at the clock tree stage on placement estimates, set again on global-route wires before hold is repaired, and set a last time by the top's ECO on the routed and extracted wires, where the flat timing of every level's netlist and wires places each partition's earliest and latest port registers as near the top's mean as a whole number of stages allows. Global route reads the top's clock nets slower than extraction does, by 58 ps at the top's registers in the fifth full pass (runs record Sixth full pass), so stages set there leave the partitions late. The top is routed to the end before its ECO, which measures on those wires. Only the nets of its new and changed cells lose their wires, and global route then runs in full, so the clock nets keep the wires on which the stages were set. The ECO first brings the two spines' register means within half a delay stage (about 14 ps) of each other, and after repairing hold on the partitions' views it adds delay cells where the views give more hold than flat timing does: a view has one clock-to-output table an arc, the nominal delay of the late path, which the top derates by only 5% for hold (runs record Eighth full pass). SRAM clock pins hang on the register tree, not on a separate macro tree.

Timing budgets
~~~~~~~~~~~~~~

The top's port budgets are the specification's, counted from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``lkp_req_*``, ``lkp_rsp_*``, ``lkp_req_ready``
     - 445
     - 500
   * - ``ckpt_wr_*``, ``hist_*``
     - 445
     - 445
   * - ``dec_*``
     - 555
     - 555
   * - ``be_flush_*``, ``rst_n``
     - 610
     -

Because every port is registered next to its pin, a 555 ps input leaves 1,111 - 555 - 33 = 523 ps for the pin, its buffer and the register's setup, and a 500 ps output leaves 578 ps for clock to output and the output buffer.

A partition port is driven by a register on one side of the boundary and captured by a register on the other, with only wire and repeaters between. The cycle is split 650 ps outside the partition and 428 ps inside (1,111 - 650 - 33), on every partition input and output. The outside share covers the top register's clock to output (about 60 ps at SS), up to about 300 um of repeated wire (about 0.9 ps/um) and the skew between the levels' port registers (within 30 ps). The inside share is enough for a register next to the pin with room for hold buffers.

Reset
-----

``rst_n`` is synchronous and active low. The top registers it at the south spine (first stage) and once more (second stage), and sends the second stage to every partition. Every level, the top included, registers it a third time next to its fanout, and every register of the unit takes its reset from that third stage. Every register therefore enters and leaves reset on the same edge, and credits, queues and responses never straddle a reset. Ready and valid outputs are ANDed with the top's third stage, so they are low in every reset cycle. Flip-flops use synchronous reset only, because ASAP7 scan flops have no asynchronous reset. There is no other clock domain and no synchronizer.

Scan
----

Every level has mux-D scan chains of at most about 500 flops, stitched by placement: six in each bank, four in the history partition and eight in the top's own logic. Partition chains pass through partition ports to the top's ``scan_in`` and ``scan_out``. ``SDFHx*`` scan flops have only an inverted output, so a chain inverts at every stage that does not use the inverted output. In mode ``shift`` every clock gate passes the clock.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps, with supply pins on M6. The top adds M7 straps over everything (a pair every 3.6 um), and M8 and M9 straps that carry power only, filled with straps of the layers' 2 um maximum width every 6 um. Power enters at bump sites on M9, 54 um apart in each of two rows, VDD and VSS alternating along a row and between the rows, so that each rail has a bump every 108 um along a row. The rows stand over the partitions, which draw nearly all of the power, a quarter of the partitions' depth in from their edges (34.02 and 63.18 um). One column of sites stands over the middle of the history partition, which draws twice a bank's power on less area, with VSS in the north row there. A bump is a 16 um pad, fed at points 2.4 um apart on each strap of its net under it. The static drop allowed per rail (2.5%) is shared out as 0.7% inside a partition, fed at its M6 pins, and 1.8% in the top's grid, because the drops of the two levels add. Each ``fakeram_256x64`` counts as 2.0 mW and each ``fakeregfile_64x64`` as 0.8 mW.

Floorplan
---------

The die is a strip 511.92 um long and 90.72 um deep (5.6 to 1), held between the fetch unit to the north and decode to the south, which fix its depth. From north to south it holds a north spine of 12.96 um, a row of partitions 58.32 um deep and a south spine of 19.44 um. West to east the row is ``u_bank0``, ``u_bank1``, ``u_hist``, ``u_bank2``, ``u_bank3``, with plain channels of 4.32 um between them (placement-blocked, power only, within the 12 um allowed) and 4.32 um at each end. The history partition is 10.80 um shorter than the banks, and the south spine is deeper under it, where the intake, filter, configuration decoder and router are placed. They are not fenced, because a fence keeps every cell outside its group out, and synthesis names only the registers, so a fence around them would push the gates between them into the rows around it (runs record Fifth pass). All sizes are multiples of the 2.16 um outline grid, which the 0.27 um rows and the 0.054 um sites divide.

The first layout had 66.96 um partitions between spines of 10.80 and 12.96 um on a 498.96 um strip. Its global route overflowed in both spines beside the history partition, where every bus along the strip meets the checkpoint and history buses and the decode pins (runs record Top-level global route). The partitions were made shallower and wider at the same utilization, which gives the spines half as much room again at the same depth and brings the strip nearer the six to one of the requirements.

Partitions route on M1 to M6, and M7 runs vertically, so no top-level wire can run along the strip over a partition. Routing obstructions on M2 to M7 close the channels and both ends to signals, so a net between the spines crosses a partition on M7. The global router takes the last layer of its range to be out of reach over a macro that obstructs the layer below, so the top's global route runs with M8 in its range at no capacity, and detailed routing keeps to M7. Every horizontal top-level bus runs in a spine. The north spine carries the lookup broadcast and the four responses and holds the lookup, checkpoint and history port registers above the history partition. The south spine carries the allocation broadcast (285 bits shared by the four banks, each with its own lane mask) and the credit returns. Top pins sit on M5 and M7 over the middle 200 um of each long edge. The checkpoint and history pins sit right above the history partition, so that their 540 bits run straight down to its north face and never along the north spine.

Each bank takes its lookup ports and clock on its north face and its allocation and credit ports on its south face. Its two SRAMs stand at its west and east edges with their pins facing inward (way 0 mirrored), so both ways' read data meet at the compare in the middle. The history partition takes checkpoint writes and sends history from its north face, and takes the decode group on its south face. Its four checkpoint SRAMs stand in mirrored pairs across its north half.

Each partition's width was derived at RTL freeze from its synthesized standard-cell area, its fixed depth and its starting utilization (52% for the bank and 46% for the history partition, counted as standard-cell area over core area less macro area), and rounded up to the outline grid:

.. code-block:: none

   width = (cell_area / utilization + macro_area) / depth

The synthesized area has no scan flops. The floorplan step swaps every ``DFFHQNx*`` for an ``SDFHx*``, which is 0.27 um wider (0.0729 um2 a flop), so the netlist that placement starts from is larger. Both partitions keep the widths derived at RTL freeze, so their pins, their views and the top are unchanged, and the starting utilization is measured on the scanned netlist (``start_cell_area`` of the floorplan database). Both figures miss their targets and are listed in the pending list:

.. list-table::
   :header-rows: 1

   * - Partition
     - Cell area at start (um2)
     - Macro area (um2)
     - Outline (um)
     - Starting utilization
     - Target
   * - ``btb_bank``
     - 2,414.6
     - 1,404.5
     - 97.20 x 58.32
     - 57.8%
     - 52%
   * - ``btb_hist``
     - 1,780.6
     - 936.3
     - 97.20 x 47.52
     - 49.4%
     - 46%

The figures are from run rel-13's floorplan databases, read by the shares script. Meeting both targets would widen the bank to about 105.8 um and the history partition to about 103.7 um, and the top's strip by about 40 um.

RTL freeze
----------

The RTL of every level is frozen at commit e3aa936, the last change being the fixes of Design review DR-16 to DR-20. The first full pass ran on it. A later RTL change needs a reason from a report, a review or a failing test. Three have been made since, the first two for reasons that the runs give and the third for two faults of the function. First (runs Detailed routing of the partitions and First full pass), the bank's write-queue clock gates, clocked about 120 ps ahead of the registers that launch their enables, missed setup at global route by 49.3 ps because each enable waited for the enqueue duplicate match. Each entry's gate now opens for every arriving lane from the tail on, counted from the registered lane mask, while the valid and stale bits still follow the survivors (Allocation). Second (run Third full pass), the bank missed setup by 132.1 ps after detailed routing on the path from the duplicate match into the queue's words and was left with 2,978 routing violations, because every one of the 24 entries picked its word from four 70-bit offset words. The entries now fall in four groups by index modulo 4. The four entries from the tail on always lie in four different groups, so each group takes one word, steered from the surviving lanes by the tail's group, and each entry reads only its own group's word. The behaviour at the ports is unchanged. The bank's standard-cell area fell by 20%, and its global route needed a third less wire. Third, a block reported in two groups let the marked checkpoint write that answered its first history write its appended bits over the second group's, and a branch replaced in its set was never allocated again while its bank took no other write. ``hist_chain`` now drops a marked write that answers a superseded history, and the bank's record of writes holds each entry for 32 cycles (interface specification, History rebuild, and Decode groups and allocation). The outlines derived from the synthesized area at the second change, which the partitions keep (Floorplan):

.. list-table::
   :header-rows: 1

   * - Level
     - Die width x height (um)
     - Utilization of the synthesized area
   * - ``btb_bank``
     - 97.20 x 58.32
     - 51.9%
   * - ``btb_hist``
     - 97.20 x 47.52
     - 45.5%
   * - ``longbill_btb``
     - 511.92 x 90.72
     - partitions, channels of 4.32 um and spines of 12.96 and 19.44 um

Both partitions' widths are derived by rounding up to the outline grid.

Revisions
---------

Revision A0 is signed off on the base targets. Revision B0 runs at a lower minimum voltage, and its reliability guidance raises hold uncertainty to 10 ps and lowers the data-net transition limit to 110 ps. B0 is an ECO on each level's routed A0 database (cells added, resized or Vt-swapped, with at most 3% of a level's instances added or moved), with the clock tree, macros, pins and outlines frozen, and is proved equivalent to the frozen RTL.
