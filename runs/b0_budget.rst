Revision B0 budget on the A0 databases
======================================

Revision B0 keeps A0's clock (1111 ps), setup uncertainty (33 ps), derates (5% on-chip variation) and port budgets, raises hold uncertainty from 5 to 10 ps and lowers the transition limit on data nets from 150 to 110 ps (clock nets stay at 90 ps). B0 is made by an ECO on each level's routed database, within the specification's limit of 3% of the level's instances added or moved. This record measures, before that ECO, how many hold endpoints and slow nets B0 adds at each level, what setup the fixes would touch, and how many instances they would need. The data are the partitions of the seventh pass (run pass-7) and the top of the eighth (run pass-8): the netlists and extracted parasitics of the sign-off runs under ``build/signoff``, timed with the B0 constraints (``constraints/LEVEL.b0.MODE.sdc``, commit 184fcaa). The partitions are the same in both passes. The seventh pass's top, whose ECO had moved leaves of its tree, is given where it differs.

Method
------

``scripts/b0_budget.tcl`` times one level in one mode at one corner in OpenSTA. The partitions are timed with their own netlists and parasitics. The top is timed twice: flat, with every level's netlist and each partition instance on its own run's parasitics, as flat timing does, and with the partitions as their Liberty views, which is how the sign-off command times the top (``longbill_btb_views`` below). Each session prints ``b0_`` lines and stops with a non-zero status on a missing file, a driver without parasitics, an unclocked register or a line it cannot parse.

In a session the script lists:

- every endpoint with negative hold slack (count, worst, total),
- every data pin whose transition is over the constraints' limit, grouped into nets by their driver,
- at SS, the setup slack at each listed hold endpoint and through the driver of each listed net, the latter being the worst setup slack through any of the net's loads,
- the 20 worst setup endpoints at SS, marked ``hold_fix`` when a listed hold endpoint is one of them and ``slew_fix`` when a listed net lies on its worst path.

The runs at SS read the lists of the runs before them, so that setup at SS is measured on the misses found at FF too. The ``func`` run at SS of each level goes last and gives the level's estimate over both modes and corners. The top's last run on the views also reads the flat runs' lists, because the top's ECO must satisfy both.

In flat timing of the top, a hold miss whose path lies inside a partition is left to that partition's ECO. A miss at a register of the top, or on a path that enters a partition from outside, counts for the top. Slow nets are assigned the same way, by the level of their driver.

Shift mode and the clock gates
------------------------------

In OpenSTA, a clock gate (``ICGx*``) whose SE pin is held at 1 by case analysis passes no rising edge. With the shift constraints as written (``set_case_analysis 1 [get_ports scan_en]``), only 997 of the bank's 3,037 registers were clocked in a probe session. The script therefore takes the case off the ``scan_en`` port and sets it to 1 on the SE pin of every scan flop (``SDF*``), and on the views on each partition's ``scan_en`` pin, leaving the clock gates' SE pins free so that they pass the clock. Every run then reports every register clocked (``b0_registers 3037 clocked 3037`` in the bank).

This is done while the constraints are read, at the point where they set the case, and not afterwards. The port budgets choose their reference register (``at_mean_arrival``) as the constraints are read. With the gates stopped, the bank's choice arrived at 205.0 ps at SS against a mean of 209.8 ps over all registers, which would have made hold at every input port 4.8 ps worse and at every output port 4.8 ps better.

With the gates open, the clock gates' SE pins are timed from ``scan_en`` in shift mode. They head the shift-mode setup lists (about 4.7 to 6.2 ns) and miss no hold.

Delay cells
-----------

The delay of each hold cell was taken from the LVT Liberty tables at 20 ps input transition and 1 fF load (a flop's data pin and a short wire), with rise and fall averaged:

.. list-table::
   :header-rows: 1

   * - Cell
     - SS (ps)
     - FF (ps)
   * - ``HB1xp67``
     - 27.6
     - 15.5
   * - ``HB2xp67``
     - 40.4
     - 23.0
   * - ``HB3xp67``
     - 54.5
     - 30.2
   * - ``HB4xp67``
     - 70.0
     - 38.0

For each endpoint the estimate takes its worst miss at each corner and chooses the smallest cell whose delay, derated early by 5%, covers both misses, chaining cells where none does. The largest miss here is 27.9 ps at FF, within ``HB3xp67``'s 28.7 ps, so every hold endpoint needs one cell. A slow net needs one buffer or one resize. The estimate also counts the endpoints whose setup at SS is less than the late delay of their cells (``b0_setup_short``). That count is zero at every level.

Hold
----

B0 moves every hold slack down by exactly the 5 ps of extra uncertainty. ``func`` and ``shift`` gave the same figures at every level and corner. Both modes time the same hold checks on the same clock tree, because the scan flops' checks at D and SI are timed whatever SE holds.

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints under 0 ps at SS
     - Worst at SS (ps)
     - Endpoints under 0 ps at FF
     - Worst at FF (ps)
     - Total at FF (ps)
   * - ``btb_bank``
     - 0
     - +11.8
     - 47
     - -2.9
     - -40.0
   * - ``btb_hist``
     - 0
     - +19.5
     - 0
     - +0.9
     - 0
   * - ``longbill_btb`` flat
     - 0
     - +12.4
     - 166
     - -3.1
     - -125.0
   * - ``longbill_btb`` on the views
     - 0
     - +13.9
     - 2
     - -3.1
     - -3.5

The bank's 47 misses are all SI pins. Of the 166 flat misses at FF in the top, 164 (-121.5 ps) lie inside the banks, 41 in each instance, every one among the bank's own 47, and 2 (-3.5 ps) at the top's own registers, the same 2 as on the views. No miss crosses into a partition. On the seventh pass's top, whose ECO had moved leaves of the tree, flat timing found 208 of the top's own registers missing (-2,972.0 ps, 177 of them at the ``u_history`` registers) and the views 61.

Transition on data nets
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Nets over 110 ps at SS
     - Pins at SS
     - Worst at SS (ps)
     - Nets over 110 ps at FF
     - Pins at FF
     - Worst at FF (ps)
   * - ``btb_bank``
     - 172
     - 1,201
     - 146.1
     - 7
     - 48
     - 128.3
   * - ``btb_hist``
     - 156
     - 905
     - 149.7
     - 7
     - 45
     - 127.5
   * - ``longbill_btb`` flat
     - 35 of the top's own (879 at all levels)
     - 5,763 at all levels
     - 149.7
     - 6 of the top's own (41 at all levels)
     - 247 at all levels
     - 131.3
   * - ``longbill_btb`` on the views
     - 60
     - 95
     - 147.6
     - 14
     - 23
     - 135.4

The top's ECO repairs slews to 105 ps on the wires that it measures, which is under B0's limit, so the top's slow nets are nets that its own route changed afterwards or that it did not measure again, such as those of its new buffers. Which of the two applies to each net was not traced. The views find more slow nets than flat timing (60 against 35), because a view lumps the partition's input load at its pin, where flat timing sees the wire and the loads inside the partition. On the seventh pass's top the views found 127 slow nets, worst 162.1 ps at the SE pins of ``u_router.bank[1]``'s credit registers.

Setup on the touched paths
--------------------------

Setup at SS in ``func``, at every listed endpoint and through the driver of every listed net that the level's own ECO would fix:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold endpoints
     - Worst setup (ps)
     - Under 20 ps
     - Under 50 ps
     - Slow nets (timed)
     - Worst setup (ps)
     - Under 20 ps
     - Under 50 ps
   * - ``btb_bank``
     - 47
     - +931.5
     - 0
     - 0
     - 172 (172)
     - +11.0
     - 2
     - 19
   * - ``btb_hist``
     - 0
     - none
     - 0
     - 0
     - 156 (155)
     - +174.9
     - 0
     - 0
   * - ``longbill_btb`` flat
     - 2
     - +654.9
     - 0
     - 0
     - 35 (33)
     - +364.5
     - 0
     - 0
   * - ``longbill_btb``, flat and views
     - 2
     - +654.9
     - 0
     - 0
     - 60 (58)
     - +364.5
     - 0
     - 0

The hold fixes touch no path with less than 650 ps of setup. The bank's slow nets are the exception. They lie on the bank's thinnest paths, where a buffer would add delay, so a resize of the driver suits them better. In ``shift`` every touched path has over 6.7 ns of setup.

The bank's thinnest endpoints
-----------------------------

The 20 worst setup endpoints of ``btb_bank`` at SS in ``func``. No B0 hold fix touches any of them, and every one has a slow net on its worst path. On the worst path, from ``alloc_lane[1].tag_q[7]``, that net is driven by ``_17966_`` (``OR4x1``, 113.6 ps).

.. list-table::
   :header-rows: 1

   * - Rank
     - Setup slack (ps)
     - Endpoint
     - Hold fix
     - Slow net on the path
   * - 1
     - +11.0
     - ``u_write_queue.entry_word[1023]$_DFF_P_/D``
     - no
     - yes
   * - 2
     - +12.0
     - ``u_write_queue.entry_word[1169]$_DFF_P_/D``
     - no
     - yes
   * - 3
     - +12.0
     - ``u_write_queue.entry_word[1143]$_DFF_P_/D``
     - no
     - yes
   * - 4
     - +13.4
     - ``u_write_queue.entry_word[1162]$_DFF_P_/D``
     - no
     - yes
   * - 5
     - +13.9
     - ``u_write_queue.entry_word[23]$_DFF_P_/D``
     - no
     - yes
   * - 6
     - +13.9
     - ``u_write_queue.entry_word[49]$_DFF_P_/D``
     - no
     - yes
   * - 7
     - +14.0
     - ``u_write_queue.entry_word[1135]$_DFF_P_/D``
     - no
     - yes
   * - 8
     - +14.0
     - ``u_write_queue.entry_word[1019]$_DFF_P_/D``
     - no
     - yes
   * - 9
     - +14.3
     - ``u_write_queue.entry_word[602]$_DFF_P_/D``
     - no
     - yes
   * - 10
     - +14.8
     - ``u_write_queue.entry_word[1166]$_DFF_P_/D``
     - no
     - yes
   * - 11
     - +15.3
     - ``u_write_queue.entry_word[863]$_DFF_P_/D``
     - no
     - yes
   * - 12
     - +15.3
     - ``u_write_queue.entry_word[889]$_DFF_P_/D``
     - no
     - yes
   * - 13
     - +15.5
     - ``u_write_queue.entry_word[183]$_DFF_P_/D``
     - no
     - yes
   * - 14
     - +15.5
     - ``u_write_queue.entry_word[1142]$_DFF_P_/D``
     - no
     - yes
   * - 15
     - +15.6
     - ``u_write_queue.entry_word[1134]$_DFF_P_/D``
     - no
     - yes
   * - 16
     - +15.6
     - ``u_write_queue.entry_word[583]$_DFF_P_/D``
     - no
     - yes
   * - 17
     - +15.6
     - ``u_write_queue.entry_word[658]$_DFF_P_/D``
     - no
     - yes
   * - 18
     - +15.7
     - ``u_write_queue.entry_word[1583]$_DFF_P_/D``
     - no
     - yes
   * - 19
     - +15.7
     - ``u_write_queue.entry_word[743]$_DFF_P_/D``
     - no
     - yes
   * - 20
     - +15.7
     - ``u_write_queue.entry_word[303]$_DFF_P_/D``
     - no
     - yes

Instances
---------

The 3% limit is taken of each level's instances in its routed database (``final.def``) less the physical-only cells (``DECAP*``, ``FILLER*``, ``TAPCELL*``). That count equals the instance count of the level's netlist, which the script checks. For the top it includes the five partition instances.

.. list-table::
   :header-rows: 1

   * - Level
     - All instances
     - Physical-only
     - Base
     - 3% of base
     - Hold cells
     - Slew fixes
     - Estimate
     - Share of base
   * - ``btb_bank``
     - 36,035
     - 17,546
     - 18,489
     - 554
     - 47
     - 172
     - 219
     - 1.18%
   * - ``btb_hist``
     - 29,959
     - 14,998
     - 14,961
     - 448
     - 0
     - 156
     - 156
     - 1.04%
   * - ``longbill_btb`` flat
     - 79,566
     - 63,036
     - 16,530
     - 495
     - 2
     - 35
     - 37
     - 0.22%
   * - ``longbill_btb`` on the views
     - 79,566
     - 63,036
     - 16,530
     - 495
     - 2
     - 60
     - 62
     - 0.38%
   * - ``longbill_btb``, flat and views
     - 79,566
     - 63,036
     - 16,530
     - 495
     - 2
     - 60
     - 62
     - 0.38%

Every level fits within 3%, the bank with the most work at 1.18%. The top needs 62 instances (0.38%). Its A0 hold buffers take 7.71% of its cell area against the limit of 8%, and B0's two hold cells (about 0.2 um2) leave that under 8%. On the seventh pass's top the estimate was 348 (2.12%), most of it flat hold at the ``u_history`` registers.

What was run
------------

The target ``b0-budget`` of ``flow/b0_budget.mk`` ran at four jobs in 4 minutes 3 seconds on the eighth pass (6 minutes 51 seconds on the seventh), 16 OpenSTA sessions in all (each partition, the flat top and the top on the views, in ``func`` and ``shift`` at SS and FF). It writes ``build/checks/b0_budget_NAME_MODE_CORNER.log`` and a list of the same name ending in ``.list``. A flat session of the top took about 2 minutes and 2 GB. Lines from the logs:

.. code-block:: text

   b0_hold_endpoints 47 worst -2.9 total -40.0
   b0_slow_nets 172 pins 1201 of 71637 worst 146.1 limit 110
   b0_setup_touched slew all in flat:func: 172 timed 172 absent 0 under_20 2 under_50 19 worst 11.0
   b0_instances 36035 physical_only 17546 base 18489
   b0_instances_estimate 219 of 18489 (1.18%) limit 554 from flat
   b0_instances_estimate 62 of 16530 (0.38%) limit 495 from all

``b0-budget-demo`` gives the script a sign-off run of the history partition without its parasitics. The session stops before printing any figure (``Error: ... build/checks/b0_budget_demo/btb_hist/parasitics/SS.spef is missing``).

The script was also run with A0's constraints, outside the make target, in both partitions and on the views at every mode and corner, and flat in ``func`` at both corners and in ``shift`` at FF. It gave the A0 sign-off's worst hold in both partitions (bank +2.1 and +16.8 ps, history partition +5.9 and +24.5 ps, at FF and SS), the top's on the views (-10.3 ps at FF over 9 endpoints, +6.7 ps at SS), the sign-off's 13 data pins over 150 ps at SS (worst 162.1 ps) and flat timing's -22.9 ps and -2,032.8 ps at FF in ``func``. In ``shift`` at FF the flat top gave the same -22.9 ps, where flat timing's own shift run then reported -10.3 ps, because it kept the case on ``scan_en``. Flat timing now moves the case as this script does (``scripts/shift_case.tcl``).

Not covered
-----------

- The ECO was not run, so the estimate counts no cell that legalization would move, and no effect of the new cells on neighbouring slews, hold or routing.
- The TT corner was not timed.
- The delay cells' delays are taken at one load and transition, not at each endpoint's own.
- Nets that cross a partition edge are split between two parasitics files in flat timing, and the timer does not join the pieces (2,099 drivers partly annotated), so delays and transitions on those nets are approximate.
- The partitions' misses found in flat timing are assumed to be fixed by the partitions' own ECOs. That holds for this pass, where each is among the bank's own.
- The SRAMs have typical-only Liberty views derated by 10%, so every slack here through an SRAM is an estimate.
