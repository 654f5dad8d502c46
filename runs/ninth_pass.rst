Ninth full pass
===============

The ninth pass is revision A0's sign-off from one ``make`` (run pass-9): ``make -j3 signoff SIGNOFF_FLAGS=--record`` at commit d792111, in a fresh clone placed beside the project's own checkout, where the sign-off command finds the locked limits and its lock check applies, with an empty build folder. Nothing in the clone changed during the run. At that commit ``make signoff`` builds and signs off A0 alone; B0 was built by hand beside it on the eighth pass's folder (runs record Revision B0 at every level).

Run
---

The run started at 02:55:43 UTC and ended at 05:36:29 UTC with status 0: 2 hours 40 minutes 46 seconds on 15 cores, at the flow's pinned thread counts (4 a session, 5, 6 and 8 for the history partition's, the bank's and the top's detailed routes), with three jobs, while B0's ECO and routes of 4 to 8 threads ran beside it for most of that time. Its last lines:

.. code-block:: text

   btb_bank: SIGNOFF PASS btb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   btb_hist: SIGNOFF PASS btb_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   longbill_btb: SIGNOFF PASS longbill_btb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own scripts: PASS

Each level's lock check read ``PASS  lock  2 of 2 items passed``; the top's count is 29 against the eighth pass's 28 because its lock check now applies. The longest checks were drc: 551 s in the bank, 543 s in the history partition and 1,776 s at the top.

Every stage gave exactly the earlier passes' databases: the partitions' ``6_route.odb`` and ``6_final.odb`` are the seventh pass's and the top's ``5_cts.odb``, ``6_1_grt.odb``, ``6_route.odb`` and ``6_final.odb`` the eighth pass's, byte for byte (md5), as are the three final netlists. The GDS files differ only in their header's date: ``strmcmp`` finds no difference in their layout. The ``--record`` runs wrote ``runs/signoff.csv`` with the figures that it already held, so the sign-off figures of the seventh pass's partitions and the eighth pass's top stand unchanged, now from one build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Cell area
     - Power
     - IR drop
   * - ``btb_bank``
     - +11.0 ps
     - +2.1 ps
     - 2,752.7 um2
     - 13.5 mW
     - 0.474%
   * - ``btb_hist``
     - +174.2 ps
     - +5.9 ps
     - 1,997.0 um2
     - 28.1 mW
     - 0.550%
   * - ``longbill_btb``
     - +149.5 ps
     - +1.9 ps
     - 2,497.7 um2
     - 93.0 mW
     - 1.307%

The project's scripts, all run by the same ``make`` after the sign-off runs:

.. code-block:: text

   flat_timing func slow: PASS      setup_wns_ps 11.0    hold_wns_ps 17.4
   flat_timing func fast: PASS      setup_wns_ps 330.5   hold_wns_ps 1.9
   flat_timing shift slow: PASS     setup_wns_ps 4741.7  hold_wns_ps 17.4
   flat_timing shift fast: PASS     setup_wns_ps 5598.9  hold_wns_ps 1.9
   port registers against the top's mean: at most 23.5 ps at SS (u_bank1), 16.0 ps at FF (u_bank1)
   design_shares btb_bank: PASS     slvt_share 0.0002  hold_buffer_share 0.0331
   design_shares btb_hist: PASS     slvt_share 0.0000  hold_buffer_share 0.0226
   design_shares longbill_btb: PASS slvt_share 0.0003  hold_buffer_share 0.0771
   clock_transition btb_bank: PASS  45.2 ps    btb_hist: PASS 84.2 ps    longbill_btb: PASS 63.5 ps
   ir_shares: PASS                  top 1.307, bank 0.474, history 0.550, in all 1.857 (limit 2.5)
   xcheck: PASS                     501 cycles checked, 0 unknown control outputs
   scan shift: PASS                 36 chains, longest 506 flops, 19852 bits checked, 0 mismatches

The top's ECO printed ``flat_timing func slow: FAIL (u_hist port registers 30.9 ps from the top's mean)`` on its routed wires before it balanced the partition pins, as in the eighth pass; that line is the ECO's input, not a check.

Worst paths
-----------

The worst setup path at SS and hold path at FF in ``func`` of each level's sign-off run (``build/signoff/LEVEL/timing/func/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``btb_bank``
     - setup, SS
     - ``alloc_lane[1].tag_q[7]$_DFF_P_``
     - ``u_write_queue.entry_word[1023]$_DFF_P_``
     - +11.0
   * - ``btb_bank``
     - hold, FF
     - ``u_write_queue.head_plus1[9]$_SDFFE_PN0P_``
     - ``u_write_queue.entry_word[1519]$_DFF_P_``
     - +2.1
   * - ``btb_hist``
     - setup, SS
     - ``ckpt_data[32]`` (input port)
     - ``ckpt_data_q[32]$_DFF_P_``
     - +174.2
   * - ``btb_hist``
     - hold, FF
     - ``held[211]$_DFF_P_``
     - ``s4_pointer[5]$_DFF_P_``
     - +5.9
   * - ``longbill_btb``
     - setup, SS
     - ``u_intake.count[1]$_SDFF_PN0_``
     - ``head_target[89]$_DFF_P_``
     - +149.5
   * - ``longbill_btb``
     - hold, FF
     - ``u_router.route_bank[3]$_DFF_P_``
     - ``alloc_mask[5]$_SDFF_PN0_``
     - +1.9

What this closes
----------------

Revision A0 gives SIGNOFF PASS at ``btb_bank``, ``btb_hist`` and ``longbill_btb`` in ``func`` and ``shift`` from one ``make signoff`` in a clean clone with the lock check applied, and every project script passes on that build. ``signoff/pending`` holds no row. Not in this run: revision B0 (built by hand, runs record Revision B0 at every level), the hand-off views (``make handoff``, not run in this clone) and ``signoff run --release``.
