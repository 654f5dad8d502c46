Interface
=========

longbill-btb has one clock port (``clk``) and one synchronous, active-low reset (``rst_n``). The fetch unit uses the north edge for lookups, checkpoint writes and rebuilt history. Decode uses the south edge for branch reports, configuration packets and the back-end flush. Every top port is registered in the top next to its pin, and every output is driven by a register ANDed with the top's out-of-reset flop.

Cycles are counted at the ports. A transfer is accepted in cycle *t* when its valid and ready are both 1 at the rising edge that ends cycle *t*. An offer on ``lkp_req``, ``ckpt_wr`` or ``dec`` may be withdrawn or changed in any cycle before it is accepted. An output "in cycle *t*" is its value between the edges that begin and end cycle *t*.

Ports
-----

Addresses are 48 bits and halfword aligned, so PC and target ports carry bits 47 to 1. The decode buses pack lane *i* at bits ``[47i+46:47i]`` (PC and target) and ``[3i+2:3i]`` (type).

.. list-table:: Fetch side (north edge)
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, in the middle of the north edge
   * - ``lkp_req_valid``
     - in
     - 1
     - Lookup request
   * - ``lkp_req_pc``
     - in
     - [47:1]
     - PC of the fetch block to look up
   * - ``lkp_req_ready``
     - out
     - 1
     - Lookup accepted. 1 whenever the unit is out of reset, except the first cycle after reset ends
   * - ``lkp_rsp_valid``
     - out
     - 1
     - Response, exactly 5 cycles after acceptance
   * - ``lkp_rsp_hit``
     - out
     - 1
     - Entry found
   * - ``lkp_rsp_way``
     - out
     - 1
     - Way that hit
   * - ``lkp_rsp_type``
     - out
     - [2:0]
     - Branch type of the entry
   * - ``lkp_rsp_hyst``
     - out
     - [1:0]
     - Hysteresis of the entry
   * - ``lkp_rsp_target``
     - out
     - [47:1]
     - Target of the entry
   * - ``ckpt_wr_valid``
     - in
     - 1
     - Checkpoint write from the predictor
   * - ``ckpt_wr_tag``
     - in
     - [5:0]
     - Fetch block tag
   * - ``ckpt_wr_data``
     - in
     - [255:0]
     - Checkpoint (layout below)
   * - ``ckpt_wr_bits``
     - in
     - [3:0]
     - History bits the predictor appended for the block, oldest in bit 0
   * - ``ckpt_wr_count``
     - in
     - [2:0]
     - Number of appended bits (0 to 4; larger values count as 4)
   * - ``ckpt_wr_restart``
     - in
     - 1
     - Marks the first checkpoint write after fetch restarts
   * - ``ckpt_wr_ready``
     - out
     - 1
     - Checkpoint write accepted. Same rule as ``lkp_req_ready``
   * - ``hist_valid``
     - out
     - 1
     - Rebuilt history, exactly 7 cycles after the decode group was accepted
   * - ``hist_tag``
     - out
     - [5:0]
     - Fetch block tag of the group
   * - ``hist_data``
     - out
     - [255:0]
     - Corrected folded histories, path history and pointer (checkpoint layout)
   * - ``hist_bits``
     - out
     - [3:0]
     - Corrected history bits inserted by the group, oldest in bit 0. The bits at and above ``hist_count`` are 0
   * - ``hist_count``
     - out
     - [2:0]
     - Number of inserted bits (0 to 4)

.. list-table:: Decode side (south edge)
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dec_valid``
     - in
     - 1
     - Decode group offered
   * - ``dec_lane_valid``
     - in
     - [3:0]
     - Lanes that carry a branch report
   * - ``dec_pc``
     - in
     - [187:0]
     - PC of each lane
   * - ``dec_target``
     - in
     - [187:0]
     - Target of each lane
   * - ``dec_type``
     - in
     - [11:0]
     - Type of each lane (3'b111 is reserved for configuration)
   * - ``dec_dir``
     - in
     - [3:0]
     - Direction of each lane (1 is taken)
   * - ``dec_pred``
     - in
     - [3:0]
     - Lanes that hold a branch the predictor found, reported for history only
   * - ``dec_tag``
     - in
     - [5:0]
     - Fetch block tag (checkpoint index)
   * - ``dec_ready``
     - out
     - 1
     - Group accepted. A register that depends only on the intake buffer
   * - ``be_flush_valid``
     - in
     - 1
     - Back-end flush. It has no ready, is taken in every cycle that the unit is out of reset, and acts only on the history rebuild
   * - ``be_flush_fix``
     - in
     - 1
     - The flush corrects one bit of the global history buffer
   * - ``be_flush_pos``
     - in
     - [8:0]
     - Buffer position of the corrected bit
   * - ``be_flush_dir``
     - in
     - 1
     - Corrected direction (1 is taken)
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional mode
   * - ``scan_in``
     - in
     - [35:0]
     - Scan chain inputs
   * - ``scan_out``
     - out
     - [35:0]
     - Scan chain outputs, undefined in functional mode

Every data output is 0 in a cycle when its valid is 0. ``scan_out`` is the exception: it carries the last register of each chain, and only mode ``shift`` defines it. The RTL ties it to 0 until the chains are stitched in the layout, so the testbench does not compare it. The short edges carry no signals.

Scan chains 0 to 5 belong to ``u_bank0``, 6 to 11 to ``u_bank1``, 12 to 17 to ``u_bank2``, 18 to 23 to ``u_bank3``, 24 to 27 to ``u_hist`` and 28 to 35 to the top's own registers.

Lookup
------

A lookup accepted in cycle *u* answers in cycle *u+5*, whichever bank it reads, and ``lkp_req_ready`` never stalls a lookup outside reset. The set index and partial tag are hashed from the PC with the configured key:

.. code-block:: none

   idx[9:0]  = pc[10:1]  ^ pc[20:11] ^ key[9:0]
   tag[11:0] = pc[32:21] ^ pc[44:33] ^ key[21:10]
   bank      = idx[1:0]
   set       = idx[9:2]

PC bits 47 to 45 take no part, so partial tags can alias. The key and the enable bit are those in force in cycle *u+1*. A lookup while the unit is disabled answers a miss and does not reach a bank.

The bank's SRAM port is the lookup's in cycle *u+2* unless the bank's write queue takes it (see write draining). A lookup that loses the port answers a miss. Otherwise both ways are read, and in cycle *u+3* a way hits when its valid bit (as at the start of *u+3*) is set and its stored tag equals the lookup tag. A lookup whose cycle *u+3* is the cycle in which a flush reaches its bank misses, because the flush wins over the hit (a lookup accepted in the cycle a key write leaves the intake head is hashed with the new key, and must not see an entry from before the flush). A hit sets the set's replacement bit to the way not returned, at the end of *u+3*. A miss answers ``lkp_rsp_hit`` = 0 with all data fields 0.

Both ways hit only when one branch was allocated twice, for example after its lookup lost the port and decode reported it again. The second write left the set's replacement bit naming the first copy, and neither a hit on that branch nor anything else short of another write to the set changes that. When both ways hit, the way that the replacement bit does not name is returned, which is the newer copy. The older copy stays valid until the next write to the set replaces it.

The entry is one 64-bit SRAM word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:52]
     - Partial tag
   * - [51:49]
     - Type
   * - [48:47]
     - Hysteresis
   * - [46:0]
     - Target [47:1]

Hysteresis is written at allocation from the type (type 0 gives 2'b01, types 1 and 2 give 2'b11, any other type gives 2'b10) and is returned unchanged by every lookup.

Decode groups and allocation
----------------------------

A group is accepted when ``dec_valid`` and ``dec_ready`` are both 1. Its *history lanes* are the valid lanes whose type is not 3'b111, in lane order. Its *allocation lanes* are the history lanes whose direction is taken and whose ``dec_pred`` bit is 0, while the unit is enabled. A group with no valid lane is still a group, and it is rebuilt with no branches.

Decode reports the branches of a fetch block in program order. Each missed branch is preceded by the branches that the predictor found ahead of it in the block, marked with ``dec_pred`` = 1, so that the rebuild inserts every branch of the block. A group ends at the block's last missed branch, because fetch predicts again from there.

An accepted group enters the intake port register in cycle *t* and the intake buffer (four groups deep) at the end of *t+1*. ``dec_ready`` in cycle *c+1* is 1 when the buffer count plus the group in the port register, at the start of *c+1*, is at most 3.

The group at the head of the buffer in cycle *H* is hashed with the key in force in *H*. An allocation lane is dropped as a duplicate when an earlier allocation lane of the same group has the same set index and tag, or when the group that left the head in *H-1* sent a lane with the same set index and tag on to its bank. It is also compared with the lanes that the group that left in *H-2* sent on, unless a flush left the head in *H-1* between them. Whether the unit is enabled is decided by the enable bit in force in *H*. The lanes that survive are counted per bank. The group leaves the head at the end of *H* only if every bank has a credit for each of its lanes. Otherwise it stays and is filtered again in the next cycle. Each bank has ``WQ_DEPTH`` credits after reset, one for each write-queue entry.

The surviving lanes reach their bank's allocation input register in cycle *H+3* and are enqueued at its end, in lane order. The bank drops a lane as a duplicate when its set and tag match an entry in the queue that is not stale, or an entry of the bank's record of writes. An entry written in the enqueue cycle is still in the queue, so it counts as queued. The record holds the bank's last four writes of earlier cycles since the last flush, each for the 32 cycles after its write: a write in cycle *W* counts for the lanes enqueued in cycles *W+1* to *W+32*. The record is there for a report made from a lookup that missed before the write. Such a lookup, accepted in *u*, compared in *u+3* ≤ *W* and answered in *u+5* ≤ *W+2*, so the record covers a report that reaches the enqueue up to 30 cycles after that response: a decode group accepted up to 25 cycles after it, with no wait at the intake. A later report is allocated. A dropped lane returns its credit.

Write draining
--------------

Each bank has a write queue of ``WQ_DEPTH`` entries and one SRAM port per way, used by one operation a cycle. In each cycle the bank does exactly one of the following, checked in this order:

#. When the queue head is stale (queued before a flush), it is discarded without an SRAM access, and a lookup in that cycle reads normally.
#. When the queue holds an entry and there is no lookup, or the write is forced, the head is written. A lookup in that cycle answers a miss.
#. When there is a lookup, both ways are read.

The write is forced when the queue holds at least ``WQ_DEPTH - 4`` entries at the start of the cycle, stale ones included, or when the head has waited eight cycles behind lookups. The wait counts each cycle in which a head that is not stale is present and not written, and restarts when an entry leaves the queue.

A write goes to way 0 if its valid bit for that set is clear, else to way 1 if its bit is clear, else to the way named by the set's replacement bit. At the end of the cycle the way's valid bit is set and the replacement bit names the other way. When a hit and a write update one set's replacement bit in the same cycle, the write wins. An allocation never reads the SRAM. Each entry that leaves the queue, written or discarded, returns a credit, and so does each lane dropped at the enqueue. A credit returned in cycle *E* can be used by a pop in cycle *E+2*. A bank returns at most five credits in one cycle (one leaving entry and four dropped lanes).

Configuration
-------------

In this section and in the allocation rules, a flush is a configuration flush: a packet with the flush bit or with a key write. The back-end flush acts only on the history rebuild.

A group whose lane 0 is valid with type 3'b111 is a configuration packet. Lanes 1 to 3 of such a group are ignored. A packet produces no allocation and no rebuilt history. It changes the configuration registers at the end of the cycle in which it leaves the intake buffer head, so it takes effect behind every older group and needs no credit.

.. list-table:: Configuration packet fields (lane 0)
   :header-rows: 1

   * - Field
     - Bit
     - Effect
   * - Write key
     - ``dec_target`` bit 1
     - Load the key from PC bits 22 to 1, and flush
   * - Write enable
     - ``dec_target`` bit 2
     - Load the enable bit from ``dec_target`` bit 3
   * - Enable value
     - ``dec_target`` bit 3
     - New enable bit
   * - Flush
     - ``dec_target`` bit 4
     - Flush

.. list-table:: Configuration registers
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Meaning
   * - ``key``
     - 22
     - 0
     - Hash key for the set index (bits 9 to 0) and the partial tag (bits 21 to 10)
   * - ``enable``
     - 1
     - 1
     - 0 makes every lookup miss and allocates nothing. Entries queued before a disable are still written. Rebuilds go on

A flush travels from the intake head to every bank behind the allocations that left the head before it. When it reaches a bank (in cycle *H+3*) it clears every valid bit, and the clear wins over a write in that cycle. Every entry then in the bank's queue becomes stale, and the bank's record of its last writes empties, a write in that same cycle included. Stale entries are discarded one a cycle from the head, each returning its credit, so nothing hashed before a flush or key change is written after it, however close together the flushes come. Replacement bits are kept. A configuration packet never touches the history rebuild, because it does not change the program's branch history.

History rebuild
---------------

The checkpoint and ``hist_data`` share one layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [29k+9:29k]
     - Index fold of table *k* (10 bits), *k* = 0 to 7
   * - [29k+19:29k+10]
     - Tag fold A of table *k* (10 bits)
   * - [29k+28:29k+20]
     - Tag fold B of table *k* (9 bits)
   * - [246:232]
     - Path history (15 bits)
   * - [255:247]
     - Pointer to the newest bit in the global history buffer (9 bits)

The history lengths of tables 0 to 7 are 5, 9, 15, 26, 44, 76, 130 and 223. The unit keeps its own 512-bit global history buffer, cleared by reset.

A checkpoint is the history state before the first branch of its fetch block. The bits that the predictor appended for its own predictions in the block are sent apart, as ``ckpt_wr_bits``.

Events take effect in the order of their acceptance cycles, and within one cycle in this order: the decode group, then the checkpoint write, then the back-end flush.

A group of tag *T* starts from the held result if the chain is valid and holds *T*, and from checkpoint *T* otherwise. Then, for each history lane in order, with *b* its direction and *p* the XOR of its PC bits 8 to 1:

.. code-block:: none

   pointer = pointer + 1 (mod 512)
   for each table k, with o = buffer[pointer - L(k)] (mod 512):
       for each fold f of width W:  f = {f[W-2:0], f[W-1]} ^ b ^ (o << (L(k) mod W))
   buffer[pointer] = b
   path = {path[13:0], p}

The result is held with tag *T* and the chain becomes valid. In cycle *t+7* the unit outputs ``hist_valid`` with the tag, the result, the inserted bits and their count. A group with no history lane is rebuilt in the same way. The checkpoint store has no reset, so a rebuild of a tag not written since reset returns an undefined result.

Fetch restarts after every history that the unit returns, except one returned in the seven cycles after a back-end flush (cycles *f+1* to *f+7* for a flush accepted in cycle *f*): such a history is of a group accepted in or before cycle *f*, whose block the flush has squashed. Fetch also restarts after every back-end flush, and takes the flush's redirect in cycle *f*, so that every checkpoint write accepted after *f* was made after the redirect. The first checkpoint write after each restart is marked with ``ckpt_wr_restart`` and carries as its checkpoint the history that fetch restarted from: after a history, that history's ``hist_data``, pointer included.

Until the predictor has seen the newest rebuilt history, its groups and checkpoint writes for other blocks rest on history that the rebuild has since changed, and would overwrite the rebuilt bits. The unit therefore keeps a *restart pending* flag, which every rebuilt group and every back-end flush set, and which the marked checkpoint write that answers the newest history clears. Reset clears it. A block reported in several groups returns a history for each, and fetch restarts after each of them, so only the last of those restarts may clear the flag.

A marked checkpoint write accepted in cycle *w* answers a history returned before *w*. While a restart is pending it *answers a superseded history*, and is dropped whole, in either of two cases:

- a group was rebuilt in one of the cycles *w-7* to *w*, with no back-end flush accepted from that group's cycle to *w-1*. That group's history had not reached fetch before *w*.
- the chain is valid, and the write's pointer (``ckpt_wr_data[255:247]``) is not the held result's pointer. A group of the held block has been rebuilt after the history that the write answers.

Every other marked write is stored and clears the flag. A group with no history lane leaves the held result as it was, so a write that answers the history before it carries that same result. Pointers repeat every 512 bits, so the rule tells histories apart while the groups between them insert fewer than 512 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Event
     - Restart pending clear
     - Restart pending set
   * - Group of the tag held by a valid chain
     - Rebuilt
     - Rebuilt
   * - Any other group
     - Rebuilt
     - Dropped: no buffer write, no ``hist_valid``, chain unchanged. Its allocation lanes are not affected
   * - Checkpoint write with ``ckpt_wr_restart`` = 1
     - Stored
     - Stored, and the flag clears, unless it answers a superseded history. Then dropped whole, and the flag stays set
   * - Checkpoint write with ``ckpt_wr_restart`` = 0
     - Stored
     - Dropped whole: no checkpoint store, no buffer bits, chain unchanged

A stored checkpoint write stores the checkpoint for its tag, writes its ``count`` appended bits into the buffer just after the checkpoint's pointer (bit *i-1* at pointer + *i*), and ends the chain if the chain holds that tag. A back-end flush ends the chain. With ``be_flush_fix`` = 1 it also writes ``be_flush_dir`` into the buffer at ``be_flush_pos``, after the group and the checkpoint write of its cycle, so every later rebuild reads the corrected bit. Configuration packets never rebuild, end the chain or set the flag, so fetch does not restart after them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Lookup and queue write to one bank in one cycle
     - The lookup reads, unless the write is forced (queue at ``WQ_DEPTH - 4`` or head waited eight cycles). A forced write takes the port and the lookup misses
   * - Lookup of a set whose allocation is still queued
     - Misses unless the SRAM already holds a matching valid entry. Queued entries are not forwarded
   * - Allocation written to a set hit in the same cycle
     - The write sets the replacement bit (to the way not written)
   * - Two allocations to one set back to back
     - The second sees the first's valid and replacement bits, so it fills the other way when that way is free
   * - Lookup that hits both ways
     - The way not named by the replacement bit (the newer copy) is returned, and the replacement bit keeps naming the older copy. A flush in *u+3* forces a miss and clears both ways
   * - Lookup that loses the port to a forced write, then a report of the same branch
     - The report is allocated unless the branch is still queued or in the bank's record of writes (its last four writes since the last flush, each for 32 cycles). The next lookup hits both ways if the first copy is still valid, and returns the new entry
   * - Duplicate reports in one group
     - The lowest lane is allocated, the others are dropped
   * - Report duplicating an allocation in flight
     - Dropped at the intake head (the two groups behind it, back to the last flush) or at the bank's enqueue (its queue, and its last four writes since the last flush for 32 cycles after each)
   * - Report of a branch written more than 32 cycles before its enqueue, or before four later writes to the bank
     - Allocated, even if the branch was since replaced in its set and the bank took no other write
   * - Checkpoint write and rebuild of one tag in one cycle
     - The group is rebuilt from the old checkpoint. The write answers a history from before the group, so it is dropped whole, marked or not
   * - Marked checkpoint write beside a group of another block while a restart is pending
     - The group is dropped, then the write clears the flag unless it answers a superseded history
   * - Marked checkpoint write beside a back-end flush
     - The write is taken as in any other cycle, then the flush sets the flag again
   * - Marked checkpoint write that answers the history of an earlier group of the held block, or of a group whose history is still on its way
     - Dropped whole: no checkpoint store, no buffer bits, chain unchanged, and the flag stays set until the write that answers the block's newest history
   * - Group, checkpoint write and back-end correction on one buffer bit in one cycle
     - The correction is kept, then the checkpoint write's bit, then the group's
   * - Back-to-back or separated groups of one fetch block
     - Each continues from the held result while the chain holds its tag, however far apart, and whether or not a restart is pending. Each returns a history, and only the restart after the newest one clears the flag
   * - Reused checkpoint tag
     - The checkpoint write to that tag ends the chain, so the new block starts from its checkpoint
   * - Configuration packet with other lanes valid
     - Lanes 1 to 3 are ignored
   * - Flush or key change with allocations queued
     - Queued entries become stale and are discarded with their credits returned. Valid bits clear
   * - Back-end flush in the cycle a group arrives
     - The group is rebuilt first (it may continue the chain), then the chain ends and a restart is pending. Its history reaches the ports in cycle *f+7*, and fetch does not restart after it. The banks and the intake are not affected
   * - Configuration flush or key write between groups of one fetch block
     - The chain goes on, and no restart becomes pending
   * - Lookup compared in the cycle a flush reaches its bank
     - Misses, and the replacement bit is not changed
   * - Reset in mid-traffic
     - Every register of every level is reset in the same cycles, so no credit, queue entry or response crosses the reset

Reset
-----

``rst_n`` is sampled at every rising edge. The top registers it twice and sends the second stage to every partition, and every level registers it once more before its fanout. Every register of the unit is therefore in reset in cycle *c* exactly when ``rst_n`` was 0 at the edge that ends cycle *c-3*, and the shortest reset pulse is one cycle. While the unit is in reset, every ready and every valid output is 0, and the ``be_flush_*`` inputs are ignored. In the first cycle out of reset the ready outputs are still 0, so the first transfer on each port is accepted in the second cycle out of reset. Reset clears the queues, the intake buffer, the valid and replacement bits, the global history buffer, the chain and the restart flag, and sets the credits to ``WQ_DEPTH``, the key to 0 and the enable bit to 1. SRAM contents are kept, but entries become invisible because their valid bits clear. There is only one clock domain, so no part of the unit is reset alone.

Scan
----

In mode ``shift`` the clock is ``scan_clk`` (10 ns) and ``scan_en`` is 1. Every flip-flop is a mux-D scan flop on one of the 36 chains, and clock gates pass the clock while ``scan_en`` is 1. In mode ``func`` ``scan_en`` must be 0 and ``scan_in`` is ignored.
