Trial placement and the write-queue depth
=========================================

The first synthesis and placement of every level sized the design against the planned 112,000 placed cells (DR-9). The only sizing parameter is ``WQ_DEPTH``, the write-queue depth of each bank, allowed from 8 to 24.

Runs trial-1 (``WQ_DEPTH`` 16) and depth-24 measured the bank at both depths with the same flow. Each queue entry costs about 440 synthesized cells (a 70-bit entry, its four-lane write selection and its duplicate compare), and placement adds about 2% to the bank.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Placed cells
   * - ``btb_bank``, ``WQ_DEPTH`` 16
     - 15,484
     - 2,442
     - 15,999
   * - ``btb_bank``, ``WQ_DEPTH`` 24
     - 19,359
     - 3,034
     - 19,714
   * - ``btb_hist``
     - 11,712
     - 1,796
     - 12,709
   * - ``longbill_btb`` (own cells)
     - 8,306
     - 2,927
     - 12,360

From the synthesis report of depth-24:

.. code-block:: none

   === btb_bank ===
       19359  4.02E+03 cells

The placed total is 64,000 + 12,700 + 12,400 = 89,100 cells at depth 16 and 78,900 + 12,700 + 12,400 = 103,900 at depth 24, before the clock tree and hold repair. Depth 24, the largest allowed, comes nearest 112,000, and it was set as the default of ``btb_bank`` and of the top's credit counters.

The history partition is the main shortfall. It synthesizes to 11,700 cells against the plan's 22,000, because its datapath (a 512-bit buffer, eight tables of three folds, a 256-bit checkpoint) is smaller than estimated, and no logic is added to reach a size. The placed top grows by half over its synthesized netlist, mostly port and repair buffers along the 500 um spines. The clock tree, scan stitching and hold buffers are still to come and will add a few thousand cells.

Not checked in these runs: clock tree, routing, and hold repair.
