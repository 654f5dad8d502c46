Integration notes
=================

``longbill_btb`` is one hard block of 511.92 x 90.72 um with a single clock and a single synchronous reset. It sits between the fetch unit to the north and decode to the south, and its depth is fixed by them. The short edges carry no signals. Inside, four ``btb_bank`` partitions and one ``btb_hist`` partition are placed in a row between two spines (specification, Floorplan). Chip integration sees the top alone, but the partitions' views are handed over too, because the top's netlist and parasitics refer to them as cells.

Outline and pins
----------------

Every signal pin is on the north or south edge. The counts below are taken from the pin-order files of revision A0, which list every signal pin of a level with its edge, layer, order and offset (see Hand-off views).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - North pins
     - South pins
     - Supply pins
   * - ``longbill_btb``
     - 511.92 x 90.72
     - 647 (400 on M5, 247 on M7)
     - 494 (270 on M5, 224 on M7)
     - ``VDD``, ``VSS`` on M9
   * - ``btb_bank``
     - 97.20 x 58.32
     - 77 on M5
     - 302 on M5
     - ``VDD``, ``VSS`` on M6
   * - ``btb_hist``
     - 97.20 x 47.52
     - 542 on M5
     - 41 on M5
     - ``VDD``, ``VSS`` on M6

A pin on M5 is 0.024 um wide and reaches 0.084 um into the die, and a pin on M7 is 0.032 um wide and reaches 0.069 um. Offsets along the north and south edges are measured from the west corner. The top's pins lie in the middle 200 um of each long edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Offset from the west corner (um)
   * - North
     - ``lkp_*``
     - 104
     - 240.0 to 355.9
   * - North
     - ``ckpt_wr_*``
     - 272
     - 239.7 to 303.4
   * - North
     - ``hist_*``
     - 270
     - 208.6 to 261.9
   * - North
     - ``clk``
     - 1
     - 255.948
   * - South
     - ``dec_*``
     - 408
     - 158.9 to 299.8
   * - South
     - ``be_flush_*``
     - 12
     - 220.2 to 223.7
   * - South
     - ``rst_n``
     - 1
     - 250.092
   * - South
     - ``scan_*``
     - 73
     - 156.0 to 355.9

The checkpoint and history pins stand right above the history partition, so that their buses run straight down to it and never along the north spine. The pins were spread as far apart as their spans allow to relieve the spines' routing, so they are not at a regular pitch, and the pin-order file is the reference for every position.

Routing inside the block uses M1 to M7. The abstract blocks M1 to M9 over the whole outline, because M8 and M9 carry the block's own power straps, so the core routes no signal over the block.

Clock
-----

``clk`` enters on M5 at the middle of the north edge. In mode ``func`` the constraints name it ``core_clk`` at 1,111 ps, and in mode ``shift`` they name it ``scan_clk`` at 10 ns (specification, Clocks and modes). Inside the top, one buffer for each spine drives a tree of its own, and each partition pin is driven by a buffer beside it with delay stages, which land the partition's port registers on the mean arrival of the top's registers.

The arrivals below were measured on A0's final top database (run pass-8) with its extracted wires, with the partitions entering as their Liberty views, with a ``BUFx4_ASAP7_75t_L`` driving ``clk`` and with the 5% on-chip variation of the constraints (early at 0.95, late at 1.05). They are estimates to the extent of those views. The partitions' own latency from their clock pin to their port registers is taken from their sign-off views.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS early (ps)
     - SS late (ps)
     - FF early (ps)
     - FF late (ps)
   * - ``u_bank0/clk``
     - 159.9
     - 182.2
     - 102.1
     - 116.1
   * - ``u_bank1/clk``
     - 176.9
     - 200.6
     - 106.5
     - 120.5
   * - ``u_hist/clk``
     - 169.4
     - 191.2
     - 96.9
     - 108.9
   * - ``u_bank2/clk``
     - 176.1
     - 199.7
     - 106.1
     - 120.1
   * - ``u_bank3/clk``
     - 159.3
     - 181.6
     - 101.6
     - 115.5

.. list-table::
   :header-rows: 1

   * - Latency
     - SS (ps)
     - FF (ps)
   * - Mean arrival at the top's registers, from ``clk``
     - 357.6
     - 211.0
   * - Bank port registers, from the bank's ``clk``
     - 186.0
     - 113.4
   * - History port registers, from the partition's ``clk``
     - 175.3
     - 105.8

The clock-to-output and setup arcs of the top's Liberty views include this insertion.

Timing at the boundary
----------------------

Every port is registered next to its pin, and every output is a register ANDed with the block's out-of-reset flop. The port budgets are those of the specification, counted from the mean clock arrival in the table above, at SS with 5% on-chip variation:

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
   * - ``scan_*`` in mode ``func``
     - 445
     - 445
   * - Every port in mode ``shift``
     - 3,000
     - 3,000

The drivers assumed at the inputs are ``BUFx4_ASAP7_75t_L`` and the load at each output is 10 fF. Hold is checked at SS and FF with 5 ps of uncertainty (10 ps for revision B0), and the minimum input and output delay is 0 on every port. The same budgets stand in ``signoff/longbill_btb.limits.toml`` as ``[[timing.port]]`` tables for ``func``, and in ``signoff/longbill_btb.toml`` for ``shift``. The partitions' own ports have 650 ps outside the partition in ``func`` and 3 ns in ``shift`` (``signoff/btb_bank.toml``, ``signoff/btb_hist.toml``), which matter only inside the block.

The SDC files source the sign-off installation's ``/opt/signoff/sdc.tcl`` and set each port delay with ``-reference_pin`` on the register nearest the mean arrival (``at_mean_arrival``). A tool without that file must use ``-clock core_clk`` instead, add the mean arrival (357.6 ps at SS, 211.0 ps at FF) to every input delay and subtract it from every output delay.

Power
-----

The top's supply pins are its M9 straps: 86 for ``VDD`` and 86 for ``VSS``, 2.0 um wide and running north to south over the whole depth, alternating every 3 um, so each rail has a strap every 6 um. Under them, M8 straps of the same width and pitch run along the strip, and M7 straps stand in pairs every 3.6 um. The partitions' supply pins are their M6 straps (15 for each rail in a bank, 12 in the history partition, 0.288 um wide, every 4.32 um), which the top joins to its M7 straps with vias. The grids are written in ``flow/pdn/top.tcl`` and ``flow/pdn/partition.tcl``.

Power enters at the bump sites on the M9 straps that ``signoff/longbill_btb.toml`` lists under ``[power]``, in two rows over the partitions. The static drop allowed per rail (2.5%) is counted from those sites and shared out as 1.8% in the top's grid and 0.7% inside each partition (specification, Power), so the drop of the core's grid up to the bumps is outside the block's budget. Measured from those sites at SS in release 1.0 (the sign-off command's ``ir`` check, added up by the project's ``ir_shares`` script): A0 drops 1.307% in the top's grid, 0.474% in a bank and 0.550% in the history partition, 1.857% in all; B0 drops 1.310%, 0.474% and 0.551%, 1.861% in all.

Reset and start-up
------------------

The block is in reset from the third cycle after ``rst_n`` is sampled low until the third cycle after it is sampled high, and the ready outputs rise one cycle later. A one-cycle pulse is enough. The predictor must write every checkpoint tag it will use before decode reports a group of that tag, because the checkpoint store is not cleared by reset. The configuration comes in band (interface specification, Configuration). After reset the unit is enabled with key 0.

Fetch and decode
----------------

Fetch must restart after every history that the unit returns, except a history returned in the seven cycles after the unit accepts a back-end flush, and after every back-end flush. A history in those seven cycles is of a group that decode sent before the flush, whose block the back end has squashed, so restarting after it would fetch from a squashed block. Fetch must take the back end's redirect in the cycle in which the unit accepts the flush, so that no checkpoint write made before the redirect reaches the unit after the flush. Fetch marks the first checkpoint write after each restart with ``ckpt_wr_restart``, and that write carries the history that fetch restarted from (the history's ``hist_data``, pointer included). A block reported in several groups returns a history for each group, and fetch restarts after each of them. Only the marked write that answers the block's newest history clears the restart-pending flag: the unit drops whole a marked write accepted within seven cycles of a rebuilt group, or whose pointer is not the pointer of the newest history of the held block, because that write answers a history that a later group has superseded. Until the flag clears, the unit drops every group of another block and every unmarked checkpoint write, so a block fetched before the restart can never write the global history buffer. Configuration packets return no history, so fetch does not restart after them. Decode reports, in program order, the predicted branches that come before each missed one in the block (``dec_pred`` set), because the checkpoint holds the history from before the block's first branch. A back-end flush that corrects a direction carries the branch's buffer position and its resolved direction (``be_flush_fix``, ``be_flush_pos``, ``be_flush_dir``).

Test
----

In mode ``shift`` ``scan_en`` is 1 and the clock runs at 100 MHz. The 36 chains have their inputs on ``scan_in[35:0]`` and their outputs on ``scan_out[35:0]``, with the bits assigned to the partitions as the interface specification lists. Clock gates pass the clock while ``scan_en`` is 1. In functional mode ``scan_en`` must be held at 0.

Hand-off views
--------------

``make handoff`` collects the views of revision A0 into ``build/handoff/a0/LEVEL/`` for each level, and those of revision B0 into ``build/handoff/b0/LEVEL/`` once every level has its B0 final database (``build/LEVEL/b0/6_final.odb``). ``make handoff-b0``, or ``make handoff REVISION=b0``, hands off B0 alone and fails while a database is missing. The hand-off reads each level's final files as they stand and never starts a flow stage, so the levels must have been built to GDS first (``make signoff``). A level is handed off again when one of its final files or constraints changes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout, with the partitions' layouts merged into the top's
   * - ``LEVEL.v``
     - Final netlist without the physical-only cells (``DECAP*``, ``FILLER*``, ``TAPCELL*``). The top's instantiates ``btb_bank`` and ``btb_hist``, whose netlists are in their own folders
   * - ``LEVEL.def``
     - Final placement and routing
   * - ``LEVEL.lef``
     - Abstract of the routed level
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing views at SS, TT and FF in mode ``func``
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Extracted parasitics of the level's own wires
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the revision in each mode
   * - ``LEVEL.pins.csv``
     - Pin order
   * - ``longbill_btb_clock_CORNER.txt``
     - Clock arrivals at the partitions' pins and the mean at the top's registers (top only)
   * - ``SHA256SUMS``
     - Checksums of the files above
   * - ``sources.sha256``
     - Checksums of the final files and constraints that they were taken from

The abstract is written from the final database by ``write_abstract_lef``, with every routing layer up to the level's top layer blocked over the whole outline and every other occupied layer covered. The placed partitions' abstracts in ``build/LEVEL/LEVEL.lef``, which the top was floorplanned and routed with, are made the same way from the placed database. The history partition's routed abstract is identical to its placed one. The bank's differs only by covers on ``SLVTN`` and ``SLVTP``, because the repair stages after placement added SLVT cells. The routed abstract is handed over, since it matches the GDS, and the top is unaffected because no router reads the threshold-implant layers.

Each timing view is written by ``write_timing_model`` in an OpenROAD session of its own, because with several corners loaded the fast view takes the slow clock-to-output. The constraints are read without ``set_driving_cell``, which ``write_timing_model`` would otherwise add to every arc. A partition's views are the flow's sign-off views (``build/LEVEL/signoff/``) where the flow's stamp (or, without one, their dates) shows that they were written from the final database and the revision's constraints, and are written again otherwise. The top's views are always written by ``flow/handoff.tcl``, with the partitions' views of the same hand-off as cells. The SRAMs have typical views only, derated by 10% at every corner in the partitions' constraints, so paths through them in the SS and FF views are estimates.

The project extracts with one set of rules (``rcx_patterns.rules``) at every corner, so the three SPEF files of a level contain the same extraction. Each level is extracted in a session that never writes its database, because the extractor rewrites the routed wires as it orders them.

``scripts/pin_order.tcl`` writes the pin order from the final database's block terminals. It fails, and writes nothing, when a signal pin has no shape, lies off every edge or at a corner, or overlaps another pin on the same layer and edge, and when the database is missing. ``make pin-order-demo`` shows it failing on the bank with one pin moved 1 um into the die, and on a missing database. The supply pins are area pins and are not listed. The file is CSV with one header line and one line per pin shape, ordered by edge (N, E, S, W) and then along the edge:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``pin``
     - Port name, with its bit (``dec_pc[44]``)
   * - ``bus``
     - Port name without the bit
   * - ``bit``
     - Bit index, empty for a scalar port
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``edge``
     - ``N``, ``E``, ``S`` or ``W``
   * - ``layer``
     - Metal layer of the pin shape
   * - ``order``
     - Position along the edge, from 1, over every layer
   * - ``offset_um``
     - Pin centre from the edge's start, which is the west corner for N and S and the south corner for E and W
   * - ``width_um``
     - Pin extent along the edge
   * - ``depth_um``
     - Pin extent into the die

Revisions A0 and B0
-------------------

B0 is an ECO on each level's routed A0 database with the clock tree, macros, pins and outlines frozen (specification, Revisions). Its constraints differ from A0's only in hold uncertainty (10 ps against 5 ps) and the data-net transition limit (110 ps against 150 ps), so the budgets and clock tables above hold for both revisions. B0's pin-order files must be identical to A0's, and its abstracts may differ from A0's only by covers on the threshold-implant layers, where the ECO swaps cells to SLVT.

.. list-table::
   :header-rows: 1

   * - Level
     - A0 sign-off
     - B0 budget on the A0 database
     - B0 sign-off
   * - ``btb_bank``
     - SIGNOFF PASS with the release bars (release 1.0)
     - 219 instances, 1.18% of 18,489
     - SIGNOFF PASS with the release bars (release 1.0), 372 of 554 added or moved (2.01%)
   * - ``btb_hist``
     - SIGNOFF PASS with the release bars (release 1.0)
     - 156 instances, 1.04% of 14,961
     - SIGNOFF PASS with the release bars (release 1.0), 108 of 448 added or moved (0.72%)
   * - ``longbill_btb``
     - SIGNOFF PASS with the release bars (release 1.0)
     - 62 instances, 0.38% of 16,530
     - SIGNOFF PASS with the release bars (release 1.0), 97 of 495 added or moved (0.59%)

The budget is an estimate of the cells that B0's hold and transition fixes need, counted against 3% of each level's instances without physical-only cells (runs record Revision B0 budget on the A0 databases); the B0 column gives what the ECO and its repair rounds added or moved, from the sign-off command's figures in release 1.0 (runs record Release 1.0), where one ``make release`` in a clean clone built both revisions and ``make handoff`` then handed both off. B0 keeps A0's clock tree, so the clock arrivals above hold for it within the ECO's load changes: the top's mean register arrival moves from 357.6 to 357.1 ps at SS and from 211.0 to 210.8 ps at FF. B0's hold at FF is +1.7 ps at the top, +2.0 ps in the bank and +2.3 ps in the history partition with 10 ps of uncertainty, and its setup at SS +9.9 ps in the bank; its history partition's clock transition is 84.9 ps against the 90 ps limit. B0's pin-order files equal A0's at every level, and its abstracts equal A0's except for the history partition's threshold-implant covers. Neither revision has an open miss.

The 1 GHz grade
---------------

The grade is A0's RTL closed at a 1,000 ps ``core_clk``; ``scan_clk`` stays at 10 ns in ``shift``. Its constraints are ``constraints/LEVEL.1ghz.func.sdc`` and ``constraints/LEVEL.1ghz.shift.sdc``, and ``make release-1ghz`` builds it into ``build/1ghz``. For chip integration it differs from A0 as follows.

- Port budgets stand at the same fractions of the cycle: the top's 445, 500, 555 and 610 ps become 401, 450, 500 and 549 ps, and the partitions' 650 ps outside becomes 585 ps. Input and output delays are counted from the top's mean register arrival, as in A0.
- Outline, macro placement, pins, pin order, power grid, bump sites, scan chains, modes and clock names are A0's. ``make compare-1ghz`` holds the grade's pin order at every level, the partitions' placed abstracts and the top's outline and partition placements to A0's. On the grade's floorplans it passed with 379, 583 and 1,141 pins equal, and the abstracts differ only by covers on ``SLVTN`` and ``SLVTP``, which no router reads.
- The top's input registers hang on clock trees of their own, fed from ``clk`` ahead of the top's delay stages, and land about 22 ps before the top's mean arrival, so the clock arrivals of the table above do not hold for the grade; its hand-off will carry its own ``longbill_btb_clock_CORNER.txt``.
- The bank's clock port net routes with the default rule, and the row under each bank way's halo holds no cell.
- Power on the workload rises with the clock: the history partition takes 31.161 mW against A0's 28.068 mW (run rel-12), with the same leakage (0.534 mW at TT).

The grade's hand-off views are not yet built: ``make handoff`` takes the grade once every level has its final database, and ``make handoff-1ghz`` builds them into ``build/1ghz/handoff/a0``. Until the grade is signed off at every level (runs record 1 GHz grade: build and release 1.1), only A0 and B0 are handed off.
