Revision B0 of the partitions, first trial
==========================================

Revision B0's ECO (``flow/b0_eco.tcl``, driven by ``flow/b0.mk``) was tried on the routed A0 databases of both partitions (run b0-1, the seventh pass's partitions). Its steps are an extraction in a session of its own, the ECO on the extracted wires with B0's constraints, detailed routing in rounds, the final database, netlist and GDS, and one timing view per corner. The sign-off configurations ``signoff/btb_bank_b0.toml`` and ``signoff/btb_hist_b0.toml`` freeze ports, pins, pin order, outline, clock tree and logic against the A0 database, and hold cells added and moved to 3% of the A0 layout's placed cells. Both pass ``signoff validate``. Neither partition reached a routed database, so no B0 sign-off run was made.

ECO
---

The ECO swaps drivers of pins over 110 ps to SLVT, upsizes or buffers those left, repairs hold at B0's 10 ps of uncertainty, and legalizes the new and changed cells with every other cell locked.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``btb_hist``
     - ``btb_bank``
   * - drivers swapped to SLVT / upsized / buffers added for slews
     - 225 / 99 / 32
     - 273 / 55 / 79
   * - pins over 110 ps left, outside the new buffers' nets
     - 0
     - 0
   * - hold endpoints left under 0 ps
     - 0
     - 0
   * - cells added / resized / moved
     - 36 / 324 / 46
     - 279 / 328 / 43
   * - added or moved against 3% of the placed cells
     - 82 of 448
     - 322 of 554
   * - nets to route
     - 287
     - 665

Routing
-------

The ECO's route held every unchanged net's wires as they were and routed the open nets, in rounds of their own sessions, each opening the nets at the last round's violations. On the history partition it diverged: 71, 237 and 678 violations after rounds 1 to 3. The bank was not routed. The top's A0 ECO, which routes globally in full after its edits and lets the detailed router keep the wires of nets whose guides did not change, went from 9,496 violations to none in seven passes (runs record Eighth full pass), and is the way to route B0 as well.

Not run
-------

- No B0 database was finished, so there is no B0 sign-off run, no B0 view, and no B0 of the top.
- The equivalence of the B0 netlists with the frozen RTL was not run.
