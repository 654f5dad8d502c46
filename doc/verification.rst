Verification
============

The unit is verified at its top ports by one self-checking testbench (``tb/longbill_btb_tb.sv``) against a reference model (``model/btb_model.sv``). The model was written from the interface specification before the RTL and apart from it. It is a behavioural, cycle-exact model of the whole unit, with its own copy of the 2,048 entries and the 64 checkpoints. The bench drives the design and the model with the same inputs and compares every output in every cycle once reset has acted, valid or not. On its own it also checks that ready outputs are low in reset and in the first cycle after, that data outputs are 0 whenever their valid is 0, that every lookup answers exactly five cycles after acceptance and every branch group that the restart flag lets through seven cycles after, and that nothing crosses a reset. For the restart flag the bench keeps its own copy of the flag, the chain's tag and pointer, the checkpoint pointers and the cycle of the last rebuilt group, so that it drops a marked write that answers a superseded history by the rule of the interface specification.

Fetch is played by the bench. In the directed runs it restarts either from a history, with a marked write of that history's ``hist_data`` a set number of cycles after the history reaches the ports, or after a redirect, with a back-end flush and a marked write of its own checkpoint in the next cycle. It never restarts from a history in the seven cycles after a back-end flush.

The partitions are tested where they stand, through this bench (``dut.u_bank0`` to ``dut.u_bank3`` and ``dut.u_hist``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Purpose
   * - ``test=workload``
     - Lookups every cycle to bank 2 while three taken allocations a cycle go to banks 0, 1 and 3, then 700 full groups of not-taken branches. Each stream is one fetch block after a redirect, because no restart can be taken while groups are rebuilt every cycle. Prints ``FIGURE lookups_per_kcycle``, ``allocs_per_kcycle`` and ``rebuilt_branches_per_kcycle``, and gives the activity for power
   * - ``test=random`` (seeds 1, 2, 3)
     - 25,000 cycles each of random traffic on every port, with withdrawn offers, configuration packets, both flushes with and without corrections, predicted lanes, and marked and unmarked checkpoint writes. In most phases fetch restarts from a share of the histories and after flushes, 1 to 3 or 1 to 12 cycles later, and drops its pending restarts at a flush. Seed 2 sends more packets, seed 3 saturates one bank more often
   * - ``test=reset``
     - One-cycle and five-cycle resets in mid-traffic, every port offered from the first cycle after reset, a checkpoint write in the first accepted cycle and a rebuild of its tag (DR-4, DR-6), a history buffer filled with ones before a reset, a reset at every offset of a rebuild in flight, and a checkpoint write whose appended bits reach the buffer stage in a reset cycle
   * - ``test=drain``
     - Lookups to one bank every cycle while reports go to it (DR-1): ``dec_ready`` low for at most 11 cycles, every allocation written. Then bursts behind lookups fill each bank in turn to its credit limit, so that the last group's lanes on the bank find exactly as many free queue entries as there are lanes. Each of the 15 lane patterns is sent this way, and those of two or more lanes again with the highest lane repeating a queued branch. Every branch must then hit with its own target
   * - ``test=chain``
     - Groups of one block across idle and stalled cycles, restarts from the last history of a block, reused tags, a checkpoint write and a group of one tag in one cycle (the write is dropped and the chain goes on), a back-end flush beside a group and beside a marked checkpoint write (DR-2), configuration flushes and key writes between groups of one block (DR-19), and appended bits at every pointer alignment
   * - ``test=rebuild``
     - Two blocks from one checkpoint pointer with a checkpoint write sent before the restart (DR-16), the restart flag against held blocks, groups with no branch and same-cycle writes, a block with predicted and missed branches (DR-17), and back-end corrections beside a group and a checkpoint write of their cycle (DR-18). A block reported in two groups with fetch restarting from each history, for every gap of 2 to 6 cycles between the groups against every restart latency of 1 to 3 cycles, where the first restart appends two not-taken bits and must be dropped. Further cases have restarts 8 to 12 cycles late (so that the first one follows the second history), a second group with no branch (the first restart carries the held pointer and is dropped by the eight-cycle window), blocks in three groups, and restarts 0 to 3 cycles after a back-end flush that hides a group's history. Buffer bits are read back through the fold of table 0, from a checkpoint with cleared folds, and the folds of a probe group behind the last restart are compared exactly
   * - ``test=dup``
     - The same branch reported at every offset around its first report's write (DR-3), duplicates in a group, and duplicates against every queue slot and every recent-write entry of every bank on every lane
   * - ``test=config``
     - Flush and key change with a full queue, two flushes back to back (DR-5, DR-10), two flushes back to back while lookups of the queued branches run every cycle and none may hit afterwards (DR-21), packets with other lanes valid, disable and enable
   * - ``test=replace``
     - Fills from empty, a hit and a write to one set in one cycle, back-to-back allocations to one set, back-to-back lookups that hit both ways and return the way written last (DR-7, DR-20), a fill-and-evict of every set of every bank, then a lookup that loses the port to a write forced by the wait limit or by a full queue, the branch reported again with a new target, and lookups back to back and spread out that must return the new target (DR-20), with the first copy in way 0 and in way 1. Then the age of the bank's record of writes: X, Y and Z of one set written in consecutive cycles after a flush, and X reported again after a lookup misses 100 cycles later, in three rounds 110 cycles apart on three banks (allocated, replacing Y). At the bound, a report enqueued 32 cycles after X's write is dropped, one enqueued 33 cycles after is allocated, and one enqueued in the cycle of X's write is dropped as queued
   * - ``test=latency``
     - Back-to-back lookups to far and near banks (DR-8), a lookup and a write to one bank in one cycle, a lookup of a queued allocation, forced misses

All twelve runs take about 4 s of simulation together. Twelve is the most that sign-off accepts, so a further case must join an existing run.

Results
-------

From ``signoff run --only lock,design,bench,coverage,mutants`` at every level, on the RTL of commit d8ac349 with the superseded-restart and record-age cases of this bench:

.. list-table::
   :header-rows: 1

   * - Check
     - ``longbill_btb``
     - ``btb_bank``
     - ``btb_hist``
   * - Bench
     - 12 of 12 runs pass
     - 12 of 12
     - 12 of 12
   * - Mutants, all modules
     - 30 of 30 caught
     - 28 of 30 (one set aside)
     - 30 of 30
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Line and branch coverage
     - 100%, 99.2%
     - 100%, 97.6%
     - 100%, 100%

The branch that is never taken is the saturation of the write-wait counter in the port arbiter, which the forced write at the wait limit makes unreachable.

Two mutants survive in the bank. The first is the reset value of the response hysteresis register. It differs only in reset and in the first cycle after, when no response can be valid, and data outputs are 0 while their valid is 0. The second holds one lane of the write queue's three-lane gate count at 1 (``arrive_ge3``), so that one clock gate too many opens when exactly two sparse lanes arrive. Under the credit rule that gate opens a valid entry only when the queue holds ``WQ_DEPTH - 2`` entries, and that entry is then the head, which the port arbiter writes out in the same cycle because the queue is over its high-water mark. The overwritten word is never read. The directed case in ``test=drain`` reaches exactly that state for every lane pattern in all four banks, and catches a gate count that opens two entries too many or one too few. The mutation check runs the bank with unconstrained inputs, where the mutant would differ, so it can neither prove it equivalent nor set it aside. The history partition's earlier survivor, its local reset held off at the global history buffer, is now caught by a case in ``test=reset`` in which a marked checkpoint write two cycles ahead of a one-cycle reset must leave no bits in the buffer. That write now follows a redirect, because a restart left pending by the groups ahead would drop it and the case would pass without testing anything.

The cases of the superseded-restart rule and of the record's 32-cycle bound were also run on the RTL of commit 010de1b, before the change. There ``test=rebuild`` fails in every two-group and three-group case on table 0's folds in the history of block 30 (0x030 or 0x0f0 against 0x010), the second-group-with-no-branch cases return a history for the block-41 group that must be dropped, and the flush cases fail only where the restart comes in the flush's own cycle. ``test=replace`` fails in all three rounds (X misses and Y hits) and at 33 cycles.

The testbench does not compare ``scan_out``, which the RTL ties low and the stitched netlists drive from the chains. The whole sign-off runs of all three levels passed their gate-level simulations of the synthesized and final netlists (Third to Seventh full pass), in the fifth and sixth passes on layouts routed without a violation at every level; in the seventh the top's layout has 14 router violations, 5 of them shorts, which the gate-level simulation of its netlist does not see. Those passes ran the earlier bench and RTL, and the gate-level simulation has not been run with this bench.

Known weaknesses
----------------

- The fold arithmetic is checked only against the model, apart from the probes of table 0 in ``test=rebuild``. A misreading shared by the model and the RTL would pass, although the bench checks the pointer, path bits, inserted bits, count, tag and latency on its own.
- The rule that a lookup compared in a flush's cycle misses is covered by the random runs only, not by a directed case.
- The random runs contain no resets, and the bench never drives ``scan_en``. Scan is left to the scan shift simulation of the netlists (``make scan-shift``, described in Sign-off scripts).
- Credits and queue occupancy are checked only through ``dec_ready`` and through whether allocations land.
- A branch held in both ways (DR-20) is checked by the returned way and target, and by the next branch of the set taking the older copy's way. The older copy itself is not visible at the ports.
- The gate-level simulation and equivalence need the routed netlists and run only in the whole sign-off. The four-state reset simulation runs on the RTL (Sign-off scripts).
- Under the restart rule, a group of another block is dropped for at least eight cycles after every rebuilt group, so the random runs now rebuild about 1,900 to 2,600 groups each, against 6,500 to 8,100 under the earlier rule. Coverage and the mutant scores held, but the history path is exercised less than before.
- The bench's fetch always answers a history with that history's own ``hist_data``. A marked write whose data differs from the history it answers, apart from the pointer, is outside the rule and is not tested.
