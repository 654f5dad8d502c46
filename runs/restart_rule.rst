Restart rule and write record: layout runs rel-13
==================================================

The third RTL change (commit d8ac349) touches the history partition and the bank. ``hist_chain`` drops a marked checkpoint write that answers a superseded history, and the bank's record of writes keeps each entry for 32 cycles (interface specification, History rebuild, and Decode groups and allocation). It adds six flops and a 9-bit compare to the chain, and four 5-bit counters to the record. The top's RTL is unchanged. The floorplan step now measures the starting utilization on the netlist that placement starts from, and both partitions keep A0's outlines (commit 929013e).

Run
---

rel-13 is ``make -j4 signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the project's checkout at commit 929013e, with an empty build folder and the lock applied, started at 23:06 UTC. At 23:38, before any sign-off run, the clone took the reference model and bench of commits 7415198 and 9b33229, which change neither the design nor the flow. The machine had 15 cores at 2.0 GHz, and each level's detailed route took two to three times as long as in release 1.0: the history partition's first route took 53 minutes, and the bank's 3 hours, from 23:13 to about 02:45, down from 13,615 violations through 694, 155, 73, 62, 57 and 7.

Floorplans
----------

The scanned netlists start at 2,414.6 um2 of standard cells in the bank and 1,780.6 um2 in the history partition, against 1,404.5 and 936.3 um2 of macros in cores of 5,585.0 and 4,541.1 um2:

.. list-table::
   :header-rows: 1

   * - Partition
     - Starting utilization, scanned netlist
     - Target
     - Synthesized area alone (release 1.0)
   * - ``btb_bank``
     - 57.76%
     - 52%
     - 51.9%
   * - ``btb_hist``
     - 49.40%
     - 46%
     - 45.5%

Both are misses and stand in the pending list. The shares script's bad input, the bank measured against the history partition's floorplan, still fails (49.40% against 52%).

History partition
-----------------

The first build routed without a violation and failed its sign-off on IR drop alone (26 checks passed):

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 622 s
           fail drop/VDD: 0.71729 % (at most 0.7), 5.02 mV at clkbuf_sram_u_ckpt0.u_sram3394 (13.23, 38.34)

The worst VSS drop, 0.66%, stood at the same place. The core's M5 straps are 4.32 um apart (VSS and VDD at 9.99 and 10.18 um), and the next pair would fall inside u_ckpt0's halo, which starts at 13.78 um, so the rails there are fed from the west only. The clock tree puts each SRAM's clock buffer, a ``BUFx12_ASAP7_75t_L``, at the register nearest to the SRAM's clock pin, and that register (``ckpt_data_q[6]``) had been placed at the row's end against the halo. Release 1.0's history partition read 0.550%.

The second build (commits 76448f2 and e2b90be) kept every cell from the rows between the last strap and a pair's halo and from the row under each pair. With placement blockages alone, detailed placement stopped on 362 taps and end caps that it counted as off their rows (DPL-0004). With the rows cut, the build routed clean and passed IR drop (0.500%), but every cell of the partition had moved. Setup at SS fell to +115.2 ps, 27 pins were over the 150 ps slew limit at SS (worst ``u_ckpt2.u_sram/wdata_in[60]`` at 207.2 ps) and hold missed by 22.8 ps at FF on a scan hop (``hist_data[180]`` to ``hist_data[178]/SI``).

The third build (commit 68f33c6, run rel-13h in a second clone, since the change reaches ``flow/cts.tcl`` and rel-13's bank was still routing) has A0's floorplan again and moves only the SRAMs' clock buffers: a level setting puts each within 1 um of the nearest core strap outside the halos. ``clkbuf_sram_u_ckpt0`` moved from 12.80 um to 11.18 um and ``clkbuf_sram_u_ckpt2`` from 64.15 um to 63.02 um; the other two already stood there.
