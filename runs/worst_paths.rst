Worst paths at placement
========================

The worst setup path of each level at SS, with ideal clocks, 5% on-chip variation and 33 ps uncertainty, from ``build/LEVEL/reports/4_place_slow.setup.rpt``. The bank is from run trial-3 (commit 0340ec4), the other two from trial-2 (commit bf13076).

``btb_bank``: the enqueue duplicate match. An allocation lane's tag is compared with the 24 queue entries and four recent writes, the survivors are placed, and the queue entry's data register loads.

.. code-block:: none

   Startpoint: alloc_lane[0].tag_q[9]$_DFF_P_
   Endpoint: u_write_queue.entry_word[423]$_DFF_P_
                                936.3   data arrival time
                         -33.0 1078.0   clock uncertainty
                         -24.2 1053.8   library setup time
                                117.5   slack (MET)

``btb_hist``: the outgoing-bit selection behind a checkpoint SRAM. One read-data bit gives the pointer, and five buffers spread it to the 19-candidate selection.

.. code-block:: none

   Startpoint: u_ckpt3.u_sram (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: s4_coarse[112]$_DFF_P_
        2    4.1    8.6  239.8  239.8 ^ u_ckpt3.u_sram/rdata_out[63] (fakeregfile_64x64)
       27   23.9   53.9   53.2  313.3 v place1681/Y (BUFx5_ASAP7_75t_L)
       18   19.1   49.1   53.6  376.9 v place1680/Y (BUFx5_ASAP7_75t_L)
       14   12.1   42.8   49.5  439.2 v place1679/Y (BUFx3_ASAP7_75t_L)
       35   26.1   55.0   59.8  502.5 v place1678/Y (BUFx5_ASAP7_75t_L)
       15   11.1   54.2   57.0  562.7 v place1677/Y (BUFx2_ASAP7_75t_L)
                                829.2   data arrival time
                                210.8   slack (MET)

``longbill_btb``: the registered broadcast match of the intake head, after the head-cycle restructuring (see the record of the intake head cycle).

.. code-block:: none

   Startpoint: u_router.popped$_SDFF_PN0_
   Endpoint: u_router.broadcast_match[1]$_SDFF_PN0_
                                911.4   data arrival time
                         -33.0 1078.0   clock uncertainty
                         -33.2 1044.8   library setup time
                                133.4   slack (MET)

Pictures of the partitions at placement (``make pictures``, trial-3 bank and trial-2 history partition):

.. image:: pictures/btb_bank_4_place.png

.. image:: pictures/btb_hist_4_place.png
