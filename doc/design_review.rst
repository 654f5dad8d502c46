Design review
=============

The architecture was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below came with a failing case, and the plan was fixed for each before the RTL was written (DR-1 to DR-9). DR-10 was found while the bank was written, and the change it caused was reviewed again in the same way against the specification alone (DR-11 to DR-15). A second review of the plan, made without running anything, gave DR-16 to DR-21, each checked against the design as built before anything was changed. The last column names the bench run (``+test=`` of the top-level testbench) or run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lookups go to bank 2 every cycle. Its queue fills because the lookup always wins the SRAM port, its credits reach zero, and a group with one bank-2 lane holds ``dec_ready`` low for as long as the lookups go on, stopping every allocation and rebuild.
     - high
     - A write is forced when the queue reaches ``WQ_DEPTH - 4`` entries or its head has waited eight cycles, and the lookup that loses the port answers a miss.
     - ``test=drain``
   * - DR-2
     - Block tag 5 sends two branches, then a second group after an idle cycle. Chaining only from the previous cycle restarts the second group from the checkpoint (pointer 101 instead of 103). Chaining by tag alone continues a later block that reuses tag 5.
     - high
     - The last result is held with its tag and continued on a tag match, adjacent or not. A checkpoint write to the held tag, a back-end flush or reset ends the chain. (A configuration flush ended it too until DR-19.)
     - ``test=chain``
   * - DR-3
     - Report R1 is filtered in cycle 1, enqueued in cycle 4 and written in cycle 5. The same branch R2 arrives in cycle 3, after R1 has left the top and before it is written, and is allocated to the other way.
     - high
     - The intake head compares against the two groups behind it up to the banks' input registers, and each bank's enqueue compares against its queue and its last four writes.
     - ``test=dup``
   * - DR-4
     - ``rst_n`` rises in cycle 10 and the predictor writes tag 0 in cycle 10 while the unit is still in reset. The write is lost with no way to refuse it.
     - high
     - ``ckpt_wr_ready`` is 0 while the unit is in reset and in the first cycle after.
     - ``test=reset``
   * - DR-5
     - Bank 2 holds 16 allocations hashed with key K0. A packet sets key K1 and flushes. The old entries are written afterwards and a K1 lookup hits a target from before the flush.
     - high
     - A flush reaches each bank behind every allocation hashed before it, clears the valid bits, and marks every queued entry stale. Stale entries are discarded with their credits returned. (The plan's one-bit epoch was replaced, see DR-10.)
     - ``test=config``
   * - DR-6
     - ``rst_n`` is low for one cycle. The top's credit counter leaves reset a cycle before bank 0, counts a credit that bank 0 returns afterwards, and reads 17 against a 16-entry queue.
     - medium
     - The reset is pipelined so that every register of every level is in reset in the same cycles. The shortest pulse is one cycle.
     - ``test=reset``
   * - DR-7
     - From reset, X fills way 1, the toggle names way 1, A fills way 0, and B evicts A, the newest entry. A hit and a write to one set in one cycle leave a bit that depends on statement order.
     - medium
     - Invalid ways fill first (way 0 first). After a write the bit names the way not written, after a hit the way not hit, and the write wins in the same cycle.
     - ``test=replace``
   * - DR-8
     - A return stage on the far banks only makes a bank-0 lookup in cycle *t* and a bank-1 lookup in *t+1* answer in one cycle on a port with no ready.
     - medium
     - Every lookup takes exactly 5 cycles, whichever bank it reads. An added stage would go on every bank.
     - ``test=latency``
   * - DR-9
     - About 13,450 flip-flops bring 6,000 to 10,000 scan, hold, clock and port buffers, so a synthesized total of 112,000 places at 118,000 or more.
     - medium
     - ``WQ_DEPTH`` is set from the first synthesis and the growth to placed cells that the trial placement measures.
     - trial placement run record
   * - DR-10
     - Found while the bank was written, against the plan's fix for DR-5. Two flushes reach bank 2 in consecutive cycles while its queue holds entries from before the first. The one-bit epoch toggles twice, so the old entries count as current again and are written as valid, and recent writes from before both flushes match again and drop new allocations.
     - high
     - The epoch is removed. Flushes and allocations reach a bank in the order they left the intake head, so a flush marks every entry then queued as stale and empties the record of recent writes. The intake filter does not compare across a flush that lies between two router stages.
     - ``test=config``
   * - DR-11
     - A branch Y is written under key 0. A key-write packet to K1 leaves the intake head in cycle 12, and a lookup accepted in cycle 12 for a PC that hashes under K1 to Y's set and tag compares in cycle 15, the cycle the flush reaches the bank, while Y's valid bit is still set. It returns Y's target from before the flush.
     - medium
     - A flush in a lookup's compare cycle wins over the hit, so the lookup misses and leaves the replacement bit alone.
     - ``test=random`` (seeds 1 to 3, every cycle against the model); no directed case yet
   * - DR-12
     - Whether ``be_flush_valid`` clears the banks, empties the record of recent writes or cuts the intake compare was not stated, because "flush" named both kinds.
     - low
     - The interface names configuration flushes apart and states that the back-end flush acts only on the history rebuild.
     - ``test=chain`` and ``test=random``
   * - DR-13
     - Read literally, the intake filter dropped a taken report of PC Y behind a group that held Y as a not-taken lane, which never went to a bank.
     - low
     - The rule compares only with the lanes that the two groups ahead sent on to their banks, with the enable bit in force in the head cycle.
     - ``test=random``
   * - DR-14
     - The cycle in which a lane dropped at the enqueue returns its credit was not stated, so ``dec_ready`` could not be checked cycle by cycle when credits run short.
     - low
     - Every returned credit, from a leaving entry or a dropped lane, is usable by a pop two cycles later, and a bank returns at most five in one cycle.
     - ``test=drain`` and ``test=random``
   * - DR-15
     - A flush that reaches a bank in a lookup's read cycle was cleared at the start of the compare cycle in the interface, but the pipeline table had the valid bits registered in the read cycle, which could keep them.
     - low
     - The valid bits registered in the read cycle include that cycle's flush clear, as the interface states.
     - ``test=random``
   * - DR-16
     - Blocks 10 and 11 both hold checkpoint pointer 100. A missed not-taken branch in block 10 writes 0 at position 101, and a cycle later a missed taken branch in block 11, rebuilt from its own checkpoint, writes 1 at the same position. A checkpoint write that fetch sent before it saw block 10's result does the same. The buffer keeps 1 where the program holds 0.
     - high
     - Fetch restarts after every rebuilt history and marks its first checkpoint write (``ckpt_wr_restart``). Every rebuild and back-end flush sets a restart flag. While it is set, groups of any block but the held one and unmarked checkpoint writes are dropped.
     - ``test=rebuild``
   * - DR-17
     - A block holds a predicted not-taken branch and then a missed taken one. Decode reports only the missed branch, so the rebuild puts its 1 over the predicted branch's 0 and the history lacks a bit. Taking the checkpoint after the block's own predicted bits fails the other way round.
     - high
     - The checkpoint is the state before the block. Decode reports the predicted branches ahead of each missed one in program order, marked with ``dec_pred``, which makes them history lanes that never allocate.
     - ``test=rebuild``
   * - DR-18
     - The predictor appends 1 at position 101 and the back end finds the branch not taken. Only fetch's own copy is corrected, so a later rebuild that moves position 101 out of a table's window removes a 1 that the predictor never folded in.
     - medium
     - The back-end flush carries the corrected position and direction (``be_flush_fix``, ``be_flush_pos``, ``be_flush_dir``) and writes the bit in the stage of every other buffer write, after the group and checkpoint write of its cycle.
     - ``test=rebuild``
   * - DR-19
     - Block 5 comes in two groups with a configuration flush between them. The flush ended the chain, so the second group restarted from the checkpoint, returned one branch where three belonged and wrote its bit over the first group's.
     - medium
     - A configuration packet no longer touches the history rebuild. The back-end flush, reset and a checkpoint write to the held tag still end the chain.
     - ``test=chain``
   * - DR-20
     - Way 0 of a set holds indirect branch X with target T1 and way 1 is free. A lookup of X loses the SRAM port to a forced write and misses, so decode reports X again with target T2. X is no longer queued or among the last four writes, so T2 is written to way 1. Both ways now hit, the select took way 0, and every later lookup returned T1. Those lookups hit, so decode never reported X again.
     - high
     - After the second write the set's replacement bit names the older copy, and only another write to the set changes that. When both ways hit, the way that the replacement bit does not name is returned. The next write to the set replaces the older copy. A last-written bit for each set was considered and not needed, since the replacement bit already holds it, and it would have cost 256 flops a bank.
     - ``test=replace``, whose forced-miss cases fail on the design before the fix (way 0 and T1 returned)
   * - DR-21
     - Bank 0 holds several allocations behind lookups when two flush packets leave the intake head in consecutive cycles. A bank that checks a one-bit epoch at the queue head sees it return to its old value, and writes the entries still queued after both flushes.
     - high
     - None needed. The epoch was already removed (DR-10). Each flush marks every entry then queued as stale, and stale entries leave without a write. A directed case with lookups of the queued branches in every cycle found none of them visible after the flushes.
     - ``test=config``

Speed grade at 1 GHz
--------------------

The plan for the 1 GHz grade (A0's frozen RTL at a 1,000 ps core clock, with A0's outlines, pins, grid and scan) was reviewed against the budgets, with release 1.0's records as the measured facts. It gave GR-1 to GR-4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - A0's routed bank meets 1,111 ps by +11.0 ps, so it misses 1,000 ps by about 100 ps on every write-queue entry word, and routing took 34 to 37 ps of its global-route slack. SLVT is 16 to 18% faster than LVT at SS, so threshold swaps alone recover 100 ps only if most cells on every failing path swap.
     - high
     - A feasibility step before the first full build: A0's routed bank timed at 1,000 ps, then a trial of the grade's bank with SLVT in setup repair from placement on and useful skew on the entries' clock gates, judged at global route against the 35 ps that routing takes. A same-cycle restructure of the enqueue was held ready if the trial fell short.
     - `1 GHz grade: feasibility of the bank <../runs/grade_feasibility.rst>`_ (-100.0 ps on A0's routed bank, +41.9 ps at global route in the trial); the grade's routed bank met setup at +19.8 ps in run rel-12 (`1 GHz grade: build and release 1.1 <../runs/grade_build.rst>`_), whose sign-off failed on IR drop and slew, so the sign-off of ``btb_bank_1ghz`` is still open
   * - GR-2
     - An enqueue stage added to the path from ``alloc_lane[1].tag_q[7]`` to ``entry_word[1023]`` lets a duplicate in the next group enqueue a second time and moves the SRAM write a cycle later, so a lookup that hits in A0 misses and ``test=dup`` and ``test=replace`` fail.
     - medium
     - No stage is added. Only a restructure within the cycle that keeps every A0 register would be allowed, as the grade's own patch to a copy of the RTL, proved equivalent to A0's RTL at the level's ports and passing the locked bench.
     - Not needed: the trial reached the margin with A0's RTL, and the grade's design files list A0's RTL files unchanged. The locked bench passes on them at 1.000 ns in CI (``make test-1ghz``), and sign-off's equivalence check compares each level's netlist with that RTL.
   * - GR-3
     - The lock check needs a project copy of every locked file. Release 1.0's commit holds only the 900 MHz limits, so once the grade's limits are locked, ``make release`` at that commit fails ``lock`` at every configuration, and CI fails until the copies land.
     - medium
     - The copies land in the grade's first commit (64f8a18), and the README states that release 1.0 was run against the lock as it stood at its commit.
     - CI at commit 64f8a18 and after
   * - GR-4
     - ``flow/settings.tcl`` sets the synthesis period for every stage, and ``design.json`` gives the bench and the power run 1.111 ns. A grade that reuses them runs its workload at 1.111 ns against a 1,000 ps clock, and a grade that edits them reruns every A0 and B0 stage.
     - low
     - The grade has its own design files at 1.000 ns (``designs/LEVEL_1ghz.json``), its own constraints and a synthesis period given by its make target (``GRADE_PERIOD_PS`` in ``flow/grade.mk``, written into the work area's settings by ``flow/1ghz/work.sh``). A0's make rules build it in a work area of its own, so no file that A0 or B0 builds from changes.
     - ``make release-inputs``, which compares every file, rule and recipe that A0's and B0's builds read with commit 864a50b, and ``make release-inputs-demo``, in which a changed setting, a changed recipe and an unknown commit each fail it
