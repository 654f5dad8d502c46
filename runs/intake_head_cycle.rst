Intake head cycle of the top
============================

The first placement of the top (RTL of 6231f11) missed setup by 197 ps with 5.1 ns of TNS, and trial-1 (994599d, after the flush rework) by 223.5 ps with 9.2 ns, all of it in the intake head cycle: the head group read through the intake buffer's read pointer, compared against the lanes of the two router stages, counted per bank against the credits, and popped.

.. code-block:: none

   Startpoint: u_intake.read_slot[2]$_SDFFE_PN0P_
   Endpoint: u_router.bank[3].taken[0]$_SDFF_PN0_
        6    5.6   79.7   87.1   87.1 ^ u_intake.read_slot[2]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       24   20.1   59.3   59.5  147.3 ^ place6913/Y (BUFx5_ASAP7_75t_L)
        3   10.0   75.4   74.4  223.7 ^ _08467_/Y (OA222x2_ASAP7_75t_L)
   ...
        2   15.9   23.3   41.9 1217.8 ^ wire8554/Y (BUFx12_ASAP7_75t_L)
                            -197.0   slack (VIOLATED)

Two causes showed in the path and in the layout picture. About 300 ps went into the read-pointer fanout and the head read mux, and about 200 ps into wire, because the placer spread the south-spine logic over about 250 um of the 500 um strip.

The first fix was physical. The intake, router and configuration registers were fenced in one rectangle of the south spine around the history partition (``flow/floorplan/longbill_btb.tcl``). On the netlist of 6231f11 this took the worst slack from -197 ps to +2.4 ps.

The second fix was in the RTL, with the behaviour at every port unchanged cycle by cycle (the bench passed before and after, and the partition-port traces of 48 runs were identical). The head decision now reads only flops:

- a head register beside a three-entry ring replaces the read mux,
- the key and the enable are applied when a group loads the head, because only a configuration packet that pops can change them,
- the compare against the broadcast stage is made a cycle early against the router stage and registered,
- each bank's credits are kept as registered thresholds.

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS (ps)
     - Top TNS (ps)
     - Own cells placed
   * - trial-1 (no fence)
     - -223.5
     - -9,216.4
     - 13,417
   * - trial-2 (fence and new head cycle)
     - +133.4
     - 0
     - 12,360

The worst path of trial-2 is ``u_router.popped`` to ``u_router.broadcast_match[1]`` (800 ps of cells in 17 stages and 111 ps of wire). The tightest path of the three levels is now the bank's enqueue duplicate match, at +69.1 ps.
