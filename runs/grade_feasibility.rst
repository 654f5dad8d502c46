1 GHz grade: feasibility of the bank
====================================

The 1 GHz grade closes A0's frozen RTL at a 1,000 ps core clock with A0's outlines, pins, grid and scan. The bank was the level in doubt, because A0's routed bank met 1,111 ps by only +11.0 ps. Its feasibility was settled in two steps, both at commit c9c8d30 with the grade's constraints (``constraints/btb_bank.1ghz.func.sdc``: 1,000 ps, 33 ps setup uncertainty, 5% on-chip variation, 585 ps of each cycle outside the partition).

A0's routed bank at 1,000 ps
----------------------------

``flow/1ghz/a0_at_1ghz.tcl`` times the netlist and SS parasitics of release 1.0's recorded sign-off run of the bank (run rel-2) in OpenSTA at the grade's clock. Its lines:

.. code-block:: text

   setup_wns_ps -100.0
   setup_tns_ps -126786.1
   entry_registers 1680
   u_write_queue.entry_word[1169]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1153.7 1225.2  -71.5 (VIOLATED)

1,746 endpoints fail. Every one lies in the write queue, and every bit of every entry fails:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
   * - Entry words (24 entries of 70 bits, named ``entry_word``, ``queue_tag`` and ``queue_set`` by synthesis)
     - 1,680
     - -100.0
   * - Entry valid bits (``queue_valid``)
     - 24
     - -71.9
   * - Tail pointer
     - 24
     - -69.4
   * - Stale bits
     - 15
     - -52.9
   * - Occupancy count
     - 3
     - -49.0

The worst path runs from ``alloc_lane[1].tag_q[7]`` to ``u_write_queue.entry_word[1023]``: the tag compare against the 20 live entries, the OR over them, the survivor rank and the group select, which drives 70 word bits. It has 20 cells. Cell delay is 927.5 ps of its 990.3 ps and wire delay 62.8 ps, so the path is logic and not distance, and it is the same on the next four paths (925 to 933 ps of cell delay, 63 to 69 ps of wire). The lane register is clocked at 245.9 ps, behind a three-level gated branch, and the entry at 193.2 ps.

The entries also launch the next cycle's match against their own words. That loop misses by 71.5 ps, 28.5 ps less than the lane registers' paths. A later clock on the entries helps the paths from the lane registers by the amount of the delay, leaves the loop as it is and costs the valid, tail and stale bits the same amount, which had 24 to 48 ps more than the loop. Useful skew can therefore bring the bank only to the loop's -71.5 ps, and the rest must come from faster logic.

Placement trial of the grade's bank
-----------------------------------

The grade's flow (``flow/1ghz/patches``) synthesizes at 1,000 ps, allows SLVT in setup repair from placement on (margins of 80 ps at placement, 60 ps after the tree and 50 ps at global route), and puts a ``BUFx2`` ahead of each of the 24 write-queue entries' clock gates (``flow/1ghz/useful_skew.tcl``). The trial was judged at global route against the 34 to 37 ps that detailed routing took in A0's fourth and fifth passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at placement repair (ps)
     - Global route, SS setup (ps)
     - TNS (ps)
     - FF hold (ps)
     - SLVT share
     - Hold-cell share
     - Cell area (um2)
   * - grade-t1
     - scan enable free
     - +41.0
     - 0
     - +2.2
     - 1.17%
     - 3.98%
     - 2,813.3
   * - grade-t2
     - +82.9
     - +41.9
     - 0
     - +4.3
     - 0.40%
     - 4.06%
     - 2,795.2

In grade-t1 the placement repair ran with ``scan_en`` free and spent itself on the scan enable's fanout (``-297.3`` ps at ``u_valid_array.valid0_q[240]/SE``); grade-t2 holds ``scan_en`` low there, as functional mode does. Both reach about +41 ps at global route, above the 35 ps that routing takes, with almost no SLVT. The grade's synthesis at 1,000 ps gives most of it: the worst data path at global route is 882 ps, against 990 ps on A0's routed netlist at the same clock. The skew buffers move each entry's capture about 20 ps later (``clkskew_143906``, 20.4 ps at SS), and the worst path at global route still starts at a lane register (``alloc_lane[1].tag_q[6]`` to ``entry_word[1579]``, +41.9 ps).

The trial reached the 35 ps that the plan asked of it, so the enqueue logic keeps A0's structure and the grade carries no RTL patch. The first full build of the grade starts from grade-t2's bank. Routing and the routed ECO (threshold swaps on the failing paths, with a 10 ps margin) were not part of this trial, and the history partition reached +99.3 ps at global route with no SLVT in the same flow.
