Runs
====

Every run below used the project's own flow (``make place-all`` or one level of it) at 4 threads (detailed routing in the second and third passes at 4 to 6), at the SS corner with 5% on-chip variation, 33 ps setup uncertainty, ideal clocks, scan flops and clock gates in. The first table ends at placement with ideal clocks. The second follows the partitions through their clock trees and global routing; the third follows the first full pass, the fourth the second, and the fifth the third. The SRAMs have typical-only Liberty views derated by 10%, so every slack here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 10 10 14 9 6 11 10

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
   * - trial-1
     - 994599d
     - ``btb_bank`` (``WQ_DEPTH`` 16)
     - placement
     - +129.3
     - 0
     - +11.5 / not read
     - not run
     - not run
     - 2,366
     - 15,999
   * - trial-1
     - 994599d
     - ``btb_hist``
     - placement
     - +247.6
     - 0
     - +12.4 / not read
     - not run
     - not run
     - 1,748
     - 13,003
   * - trial-1
     - 994599d
     - ``longbill_btb``
     - placement
     - -223.5
     - -9,216.4
     - +12.4 / not read
     - not run
     - not run
     - 2,114
     - 13,417
   * - depth-24
     - 5f69880
     - ``btb_bank`` (``WQ_DEPTH`` 24)
     - placement
     - +69.1
     - 0
     - +11.5 / -2.2
     - not run
     - not run
     - 2,985
     - 19,714
   * - trial-3
     - 0340ec4
     - ``btb_bank`` (``WQ_DEPTH`` 24)
     - placement
     - +117.5
     - 0
     - +11.7 / -0.2
     - not run
     - not run
     - 2,973
     - 19,655
   * - trial-2
     - bf13076
     - ``btb_hist``
     - placement
     - +210.8
     - 0
     - +11.9 / -9.9
     - not run
     - not run
     - 1,720
     - 12,709
   * - trial-2
     - bf13076
     - ``longbill_btb``
     - placement
     - +133.4
     - 0
     - +12.3 / +3.9
     - not run
     - not run
     - 1,955
     - 12,360

Runs after placement, at commit 5ca4683 (SS setup, clocks propagated through the built tree):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 10 10 14 9 6 11 10

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - cts-1
     - 5ca4683
     - ``btb_bank``
     - clock tree
     - +60.2
     - 0
     - +26.1 / +8.7
     - not run
     - not run
     - 3,127
     - 20,761
   * - grt-1
     - 5ca4683
     - ``btb_bank``
     - global route
     - +3.0
     - 0
     - +32.0 / +14.6
     - 0
     - not run
     - 3,128
     - 20,765
   * - cts-1
     - 5ca4683
     - ``btb_hist``
     - clock tree
     - +192.5
     - 0
     - +24.2 / +9.4
     - not run
     - not run
     - 1,831
     - 13,504
   * - grt-1
     - 5ca4683
     - ``btb_hist``
     - global route, failed
     -
     -
     -
     - 153 gcells
     - not run
     -
     -

First full pass, on the frozen RTL of e3aa936 (flow of commits 28b97fd to dd719ef; partitions 58.32 um deep; clocks propagated; the partitions' figures after detailed routing come from sign-off, the others from ``flow/timing.tcl`` on global-route estimates):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 10 10 14 9 6 11 10

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - pass-1
     - 28b97fd
     - ``btb_hist``
     - sign-off
     - +67.0
     - 0
     - +24.4 / +5.3
     - 0
     - 0
     - 2,012.7
     - 15,149
   * - pass-1
     - 28b97fd
     - ``btb_bank``
     - global route (detailed route running)
     - -49.3
     - -492.5
     - +19.3 / +3.1
     - 0
     - not reached
     - 3,377.8
     - 23,094
   * - top-grt-0
     - 7be4007
     - ``longbill_btb`` (first floorplan)
     - global route, stopped
     -
     -
     -
     - 19,133
     - not reached
     -
     -
   * - top-grt-1
     - 28b97fd
     - ``longbill_btb``
     - global route, three iterations
     -
     -
     -
     - 5,702
     - not reached
     -
     -
   * - top-grt-2
     - 9546758
     - ``longbill_btb``
     - global route, ten iterations
     -
     -
     -
     - 73
     - not reached
     -
     -
   * - top-grt-4
     - dd719ef
     - ``longbill_btb``
     - global route
     - +50.5
     - 0
     - not read / -47.8
     - 0
     - not reached
     -
     - 16,915

Second full pass, from an empty build folder on the RTL of 391637a (flow of the commits named; the history partition's figures come from sign-off, the others from ``flow/timing.tcl`` on placement or global-route estimates):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 10 10 14 9 6 11 10

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - pass-2
     - 348cc00
     - ``btb_hist``
     - final, sign-off PASS
     - +174.2
     - 0
     - +24.5 / +5.9
     - 0
     - 0
     - 1,997.0
     - 14,957
   * - pass-2
     - 9fffaad
     - ``btb_bank``
     - global route
     - -19.1
     - -29.1
     - +2.7 / -6.7
     - 0
     - 3,564 after 8 router passes
     - 3,406.5
     - 23,269
   * - pass-2
     - c3932d2
     - ``longbill_btb``
     - clock tree
     - +68.5
     - 0
     - +12.5 / +5.3
     - not run
     - not reached
     - 2,444.3
     - 15,984
   * - pass-2
     - 5a8ca7e
     - ``longbill_btb``
     - global route
     - +31.9
     - 0
     - -21.4 / -47.8
     - 0
     - not reached
     - 2,494.2
     - 16,335

Third full pass, on the RTL of 391637a (every level from sign-off, detailed-routing violations from the router's last pass):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 10 10 14 9 6 11 10

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - pass-3
     - d7aae72
     - ``btb_hist``
     - final, sign-off PASS
     - +165.7
     - 0
     - +26.1 / +5.9
     - 0
     - 0
     - 1,997.0
     - 14,957
   * - pass-3
     - e0fd4a5
     - ``btb_bank``
     - final, sign-off open on six checks
     - -132.1
     - -99,200
     - +0.9 at worst
     - 0
     - 2,978 after 7 router passes
     - 3,363.5
     - 22,848
   * - pass-3
     - e0fd4a5
     - ``longbill_btb``
     - final, sign-off open on nine checks
     - -12.3
     - -20.6
     - -7.8 / -38.3
     - 0
     - 16,311 after 3 router passes
     - 2,494.5
     - 16,340
   * - pass-3-pad
     - 66aca25 and padding, not kept
     - ``btb_bank``
     - global route
     - not read
     - not read
     - not read
     - 1
     - not reached
     - not read
     - not read
   * - pass-3-pad-edge
     - 66aca25 and padding with the south edge, not kept
     - ``btb_bank``
     - global route
     - not read
     - not read
     - not read
     - 7
     - not reached
     - not read
     - not read

Fourth full pass, on the RTL of e553e9c, run as ``make signoff`` (every level from sign-off, detailed-routing violations from the router's last pass, cells at global route without the 669 taps of a bank, 975 of the history partition and 2,418 of the top):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 10 10 14 9 6 11 10

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - pass-4
     - 61d1e52
     - ``btb_hist``
     - final, sign-off PASS
     - +174.2
     - 0
     - +24.5 / +5.9
     - 0
     - 0
     - 1,997.0
     - 14,957
   * - pass-4
     - 61d1e52
     - ``btb_bank``
     - final, sign-off open on four checks
     - -9.5
     - -136.6
     - +18.4 / +3.0
     - 0
     - 18 after 7 router passes
     - 2,752.3
     - 18,481
   * - pass-4
     - 61d1e52
     - ``longbill_btb``
     - final, sign-off open on seven checks
     - -141.8
     - -593.4
     - -7.1 / -14.1
     - 0
     - 12,199 after 3 router passes
     - 2,628.4
     - 17,371
   * - pass-4-probe
     - 2ee1b8a and the grouped queue words, pins three tracks apart
     - ``btb_bank``
     - global route
     - +37.4
     - 0
     - +17.4 / +3.6
     - 2 with M3 at 0.25, 0 at 0.20
     - not reached
     - 2,712.4
     - 18,383

Fifth full pass, on the RTL of e553e9c, every level built with ``make`` at the commits named and signed off with ``make signoff`` (every level from sign-off, detailed-routing violations from the router's last pass, cells at global route without taps):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 10 10 14 9 6 11 10

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS slow / fast (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - pass-5
     - 910df4d
     - ``btb_hist``
     - final, sign-off PASS
     - +174.2
     - 0
     - +24.5 / +5.9
     - 0
     - 0
     - 1,997.0
     - 14,957
   * - pass-5
     - 910df4d
     - ``btb_bank``
     - final, sign-off PASS
     - +11.0
     - 0
     - +16.8 / +2.1
     - 0
     - 0
     - 2,752.7
     - 18,487
   * - pass-5
     - 910df4d
     - ``longbill_btb``
     - final, sign-off open on slews
     - +93.4
     - 0
     - +16.6 / +0.8
     - 0
     - 0
     - 2,363.1
     - 15,550
   * - pass-5-a
     - 83c8033 without the fence
     - ``longbill_btb``
     - global route
     - +99.7
     - 0
     - -31.9 / -72.6
     - 0
     - 10,341 after 1 router pass
     - 2,424.9
     - 16,140
   * - pass-5-b
     - 83c8033 with the cone fence
     - ``longbill_btb``
     - global route
     - +15.8
     - 0
     - -77.8 / -109.7
     - 0
     - not reached
     - 2,493.1
     - 16,659
   * - pass-5-f
     - e16b370 and the 20% slew margin
     - ``longbill_btb``
     - eco stage
     - +78.4
     - 0
     - -0.7 at worst
     - 0
     - 15 after 8 router passes
     - not read
     - not read
   * - pass-5-g
     - e16b370 with the channels' M2 to M6 cut by 95%
     - ``longbill_btb``
     - global route
     - +84.7
     - 0
     - +6.6 / -14.2
     - 0
     - not reached
     - not read
     - not read
   * - pass-5-h
     - e16b370 with the channels closed on every layer
     - ``longbill_btb``
     - global route, no repair
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
     - not read
   * - pass-6-a
     - 6833c32
     - ``longbill_btb``
     - routed ECO and final, not signed off
     - +135.5 (own extraction)
     - 0
     - +19.9 / not read
     - 0
     - 0
     - not read
     - not read
   * - pass-6
     - 910df4d (fifth pass's build)
     - ``btb_hist``
     - final, sign-off PASS
     - +174.2
     - 0
     - +24.5 / +5.9
     - 0
     - 0
     - 1,997.0
     - 14,957
   * - pass-6
     - 910df4d (fifth pass's build)
     - ``btb_bank``
     - final, sign-off PASS
     - +11.0
     - 0
     - +16.8 / +2.1
     - 0
     - 0
     - 2,752.7
     - 18,487
   * - pass-6
     - ca0ea51
     - ``longbill_btb``
     - final after the routed ECO, sign-off open on slews
     - +150.7
     - 0
     - +21.1 / +7.6
     - 0
     - 0
     - 2,461.7
     - 16,250
   * - pass-7
     - 2fa3d20, empty build folder
     - ``btb_hist``
     - final, sign-off PASS
     - +174.2
     - 0
     - +24.5 / +5.9
     - 0
     - 0
     - 1,997.0
     - 14,957
   * - pass-7
     - 2fa3d20, empty build folder
     - ``btb_bank``
     - final, sign-off PASS
     - +11.0
     - 0
     - +16.8 / +2.1
     - 0
     - 0
     - 2,752.7
     - 18,487
   * - pass-7
     - 2fa3d20 (ECO at 24862ff), empty build folder
     - ``longbill_btb``
     - final after the routed ECO, sign-off FAIL
     - +143.6
     - 0
     - +6.7 / -10.3
     - 0
     - 14
     - 2,489.0
     - 16,408
   * - pass-8-a
     - f52ee05, on pass-7's build folder
     - ``longbill_btb``
     - final after the routed ECO with an incremental global route, sign-off stopped after FAIL on slack and electrical
     - -992.2
     - -6,056
     - passed / passed
     - congestion warning
     - 1
     - not read
     - 16,525
   * - pass-8
     - 99b2d7e, on pass-7's build folder
     - ``longbill_btb``
     - final after the routed ECO, SIGNOFF PASS
     - +149.5
     - 0
     - +18.9 / +1.9
     - 0
     - 0
     - 2,497.7
     - 16,525
   * - pass-9
     - d792111, empty build folder, lock applied
     - ``btb_bank``
     - final, SIGNOFF PASS (databases equal to pass-7's)
     - +11.0
     - 0
     - +16.8 / +2.1
     - 0
     - 0
     - 2,752.7
     - 18,487
   * - pass-9
     - d792111, empty build folder, lock applied
     - ``btb_hist``
     - final, SIGNOFF PASS (databases equal to pass-7's)
     - +174.2
     - 0
     - +24.5 / +5.9
     - 0
     - 0
     - 1,997.0
     - 14,957
   * - pass-9
     - d792111, empty build folder, lock applied
     - ``longbill_btb``
     - final, SIGNOFF PASS (databases equal to pass-8's)
     - +149.5
     - 0
     - +18.9 / +1.9
     - 0
     - 0
     - 2,497.7
     - 16,525
   * - b0-2
     - d792111 to fada93c, on pass-7's folder
     - ``btb_hist`` B0
     - final after four ECO rounds, SIGNOFF PASS
     - +173.6
     - 0
     - +21.3 / +2.4 (10 ps uncertainty)
     - 0
     - 0
     - 2,014.6
     - 15,012
   * - b0-2
     - d792111 to cbbc1e8, on pass-9's folder
     - ``btb_bank`` B0
     - final after three ECO rounds, SIGNOFF PASS
     - +13.8
     - 0
     - +13.1 / +1.7 (10 ps uncertainty)
     - 0
     - 0
     - 2,794.8
     - 18,805
   * - b0-2
     - fada93c to cbbc1e8, on pass-8's folder
     - ``longbill_btb`` B0
     - final after four ECO rounds; sign-off cut off before its verdict
     - +149.1
     - 0
     - +14.5 / +1.7 (10 ps uncertainty)
     - 0
     - 0
     - 2,513.4
     - 16,581
   * - rel-2
     - 864a50b, empty build folder, lock applied
     - ``btb_bank``
     - final, SIGNOFF PASS with the release bars
     - +11.0
     - 0
     - +16.8 / +2.1
     - 0
     - 0
     - 2,752.7
     - 18,487
   * - rel-2
     - 864a50b, empty build folder, lock applied
     - ``btb_hist``
     - final, SIGNOFF PASS with the release bars
     - +174.2
     - 0
     - +24.5 / +5.9
     - 0
     - 0
     - 1,997.0
     - 14,957
   * - rel-2
     - 864a50b, empty build folder, lock applied
     - ``longbill_btb``
     - final, SIGNOFF PASS with the release bars
     - +149.5
     - 0
     - +18.9 / +1.9
     - 0
     - 0
     - 2,497.7
     - 16,525
   * - rel-2
     - 864a50b, empty build folder, lock applied
     - ``btb_bank`` B0
     - final after three ECO rounds, SIGNOFF PASS with the release bars
     - +9.9
     - 0
     - +16.1 / +2.0 (10 ps uncertainty)
     - 0
     - 0
     - 2,795.8
     - 18,814
   * - rel-2
     - 864a50b, empty build folder, lock applied
     - ``btb_hist`` B0
     - final after four ECO rounds, SIGNOFF PASS with the release bars
     - +173.6
     - 0
     - +21.3 / +2.3 (10 ps uncertainty)
     - 0
     - 0
     - 2,013.1
     - 15,006
   * - rel-2
     - 864a50b, empty build folder, lock applied
     - ``longbill_btb`` B0
     - final after three ECO rounds, SIGNOFF PASS with the release bars
     - +149.1
     - 0
     - +14.5 / +1.7 (10 ps uncertainty)
     - 0
     - 0
     - 2,513.3
     - 16,581
   * - a0-1ghz
     - c9c8d30, release 1.0's recorded netlist and parasitics
     - ``btb_bank`` A0 timed at 1,000 ps
     - timing only (feasibility)
     - -100.0
     - -126,786.1
     - not read
     - not run
     - not run
     - 2,752.7
     - 18,487
   * - grade-t1
     - c9c8d30 to 5e1d57f, trial work area
     - ``btb_bank`` grade
     - global route
     - +41.0
     - 0
     - not read / +2.2
     - not read
     - not run
     - 2,813.3
     - not read
   * - grade-t2
     - c9c8d30 to 5e1d57f, trial work area
     - ``btb_bank`` grade
     - global route
     - +41.9
     - 0
     - not read / +4.3
     - not read
     - not run
     - 2,795.2
     - not read
   * - grade-1
     - 5e1d57f with patches 55 and 60 as landed in 9decc83, project checkout
     - ``btb_hist`` grade
     - final, SIGNOFF PASS (recorded run)
     - +62.5
     - 0
     - +24.6 / +7.3
     - 0
     - 0
     - 2,027.1
     - 15,247
   * - rel-11
     - 6111f08, empty build folder, lock applied
     - ``btb_hist`` grade
     - final, SIGNOFF PASS with the release bars
     - +62.5
     - 0
     - +24.6 / +7.3
     - 0
     - 0
     - 2,027.1
     - 15,247
   * - rel-11
     - 6111f08, empty build folder, lock applied
     - ``btb_bank`` grade
     - detailed route, stopped on 1 violation after the reroute
     - not read
     - not read
     - not read
     - 0
     - 1
     - not read
     - not read
   * - rel-12
     - 73ea793, empty build folder, lock applied
     - ``btb_hist`` grade
     - final, SIGNOFF PASS with the release bars
     - +62.5
     - 0
     - +24.6 / +7.3
     - 0
     - 0
     - 2,027.1
     - 15,247
   * - rel-12
     - 73ea793, empty build folder, lock applied
     - ``btb_bank`` grade
     - final, SIGNOFF FAIL (IR drop 1.416%, 6 slews over 150 ps)
     - +19.8
     - 0
     - +14.9 / +2.2
     - 0
     - 0
     - 2,795.2
     - 18,721
   * - rel-12
     - 73ea793, empty build folder, lock applied
     - ``longbill_btb`` grade
     - ECO route stopped on DRT-1231
     - +84.7 (routed, flow's timing)
     - 0
     - -1.7 before the ECO (flow's timing)
     - 0
     - 0 before the ECO
     - not read
     - not read
   * - rel-12-b
     - 31ed9a1 to d08ba88, on rel-12's build folder
     - ``btb_bank`` grade
     - final, SIGNOFF FAIL (hold -4.9 ps at FF on one scan hop)
     - +10.1
     - 0
     - +3.1 / -4.9
     - 0
     - 0
     - 2,836.6
     - 19,175
   * - rel-13
     - 929013e (RTL of d8ac349)
     - ``btb_hist``
     - final, SIGNOFF FAIL (ir 0.717%)
     - not read
     - 0
     - not read
     - 0
     - 0
     - not read
     - not read
   * - rel-13
     - 929013e, floorplan of e2b90be
     - ``btb_hist``
     - final, SIGNOFF FAIL (27 slews, hold -22.8 ps at FF)
     - +115.2
     - 0
     - -3.5 / -22.8
     - 0
     - 0
     - 2,023.8
     - 15,237
   * - rel-13h
     - 68f33c6
     - ``btb_hist``
     - final, SIGNOFF PASS
     - +189.0
     - 0
     - +24.9 / +7.6
     - 0
     - 0
     - 1,990.1
     - 14,862
   * - rel-13
     - 929013e
     - ``btb_bank``
     - final, sign-off stopped after 26 checks (ir 1.017%, 5 slews at 151.2 ps)
     - +20.9
     - 0
     - +17.2 / +1.2
     - 0
     - 1
     - not read
     - not read
   * - rel-14
     - 0185b10
     - ``btb_hist``
     - final, SIGNOFF PASS (rel-13h's figures to the digit)
     - +189.0
     - 0
     - +24.9 / +7.6
     - 0
     - 0
     - 1,990.1
     - 14,862
   * - rel-14
     - 0185b10
     - ``btb_hist`` B0
     - final, SIGNOFF FAIL (ir 0.701%)
     - +156.2
     - 0
     - +19.8 / +2.6
     - 0
     - 0
     - 2,001.0
     - 14,906
   * - rel-14
     - 0185b10
     - ``btb_bank``
     - final, SIGNOFF FAIL (hold -1.0 ps at FF on one scan hop)
     - +38.3
     - 0
     - +13.2 / -1.0
     - 0
     - 0
     - 2,787.2
     - 18,731
   * - rel-14
     - 0185b10
     - ``longbill_btb``
     - ECO route stopped on DRT-1231
     - not read
     - not read
     - -2.3 at FF before the ECO (flat check)
     - 0
     - 0 before the ECO
     - not read
     - not read
   * - rel-14h
     - bddef82
     - ``btb_hist``
     - final, SIGNOFF FAIL (9 pins over the slew limit, worst 173.2 ps at SS; IR 0.500%); floorplan taken back
     - +142.7
     - 0
     - +23.9 / +6.1
     - 0
     - 0
     - not read
     - not read
   * - rel-15
     - 34338cf
     - ``btb_hist``
     - final, SIGNOFF PASS (rel-14's database; the hold step changed nothing)
     - +189.0
     - 0
     - +24.9 / +7.6
     - 0
     - 0
     - 1,990.1
     - 14,862
   * - rel-15
     - 34338cf
     - ``btb_bank``
     - final, SIGNOFF PASS (four clock buffers to SLVT for hold)
     - +38.3
     - 0
     - +14.1 / +2.2
     - 0
     - 0
     - 2,787.2
     - 18,731
   * - rel-16
     - b99add2
     - ``btb_hist``
     - final, SIGNOFF PASS against the current lock (28 checks)
     - +189.0
     - 0
     - +24.9 / +7.6
     - 0
     - 0
     - 1,990.1
     - 14,862
   * - rel-16
     - b99add2
     - ``btb_bank``
     - final, SIGNOFF PASS against the current lock (28 checks)
     - +38.3
     - 0
     - +14.1 / +2.2
     - 0
     - 0
     - 2,787.2
     - 18,731
   * - rel-16
     - b99add2
     - ``longbill_btb``
     - final, SIGNOFF FAIL (2 pins at 150.5 ps against 150 at SS); own flat timing misses port registers by 5.4 ps
     - +127.2
     - 0
     - +13.4 / +1.1
     - 0
     - 0
     - 2,514.7
     - 16,566
   * - rel-17
     - 8d448c9
     - ``longbill_btb``
     - final, SIGNOFF PASS (29 checks); own flat timing passes (port registers within 24.1 ps of the top's mean at SS)
     - +127.5
     - 0
     - +13.4 / +1.3
     - 0
     - 0
     - 2,514.5
     - 16,564
   * - rel-17
     - c231ca0
     - ``btb_hist`` B0
     - final, SIGNOFF PASS (29 checks; ir 0.682%)
     - +156.3
     - 0
     - +20.0 / +2.7
     - 0
     - 0
     - 2,001.0
     - 14,906
   * - rel-17
     - 85bbd4c
     - ``btb_bank`` B0
     - final, SIGNOFF PASS (29 checks; 302 cells added or moved against 561)
     - +35.4
     - 0
     - +14.6 / +0.9
     - 0
     - 0
     - 2,824.1
     - 19,009
   * - rel-18
     - 93b2586
     - ``btb_hist``
     - final, SIGNOFF PASS (28 checks), from an empty build folder
     - +189.0
     - 0
     - +24.9 / +7.6
     - 0
     - 0
     - 1,990.1
     - 14,862
   * - rel-18
     - 93b2586
     - ``btb_bank``
     - final, SIGNOFF PASS (28 checks), from an empty build folder
     - +38.3
     - 0
     - +14.1 / +2.2
     - 0
     - 0
     - 2,787.2
     - 18,731
   * - rel-18
     - 93b2586
     - ``longbill_btb``
     - final, SIGNOFF PASS (29 checks); own scripts pass but for starting utilization
     - +127.5
     - 0
     - +13.4 / +1.3
     - 0
     - 0
     - 2,514.5
     - 16,564
   * - rel-18
     - 93b2586
     - ``btb_hist`` B0
     - final, SIGNOFF PASS (29 checks; 78 cells added or moved)
     - +156.3
     - 0
     - +20.0 / +2.7
     - 0
     - 0
     - 2,001.0
     - 14,906
   * - rel-18
     - 93b2586
     - ``btb_bank`` B0
     - final, SIGNOFF PASS (29 checks; 302 cells added or moved against 561)
     - +35.4
     - 0
     - +14.6 / +0.9
     - 0
     - 0
     - 2,824.1
     - 19,009
   * - rel-18
     - 93b2586
     - ``longbill_btb`` B0
     - final, SIGNOFF PASS (30 checks; 165 cells added or moved against 497); own flat timing fails at FF (hold -0.8 ps in ``u_bank1``)
     - +128.3
     - 0
     - +12.3 / +2.1
     - 0
     - 0
     - 2,536.3
     - 16,688

Placed cells exclude tap cells (781 in a bank, 1,027 in the history partition, 2,100 in the top) and macros. Cell area is standard-cell area without taps. trial-2 used the bank of depth-24. trial-3 is the bank again after the flush rule of DR-11 (one gate on the hit), whose placement moved the worst path by 48 ps. Hold is not repaired at placement, and every fast-corner miss lies at an SRAM input.

Records:

- `Trial placement and the write-queue depth <trial_placement.rst>`_
- `Intake head cycle of the top <intake_head_cycle.rst>`_
- `Worst paths at placement <worst_paths.rst>`_
- `Clock tree and global route of the partitions <clock_tree_and_global_route.rst>`_
- `Detailed routing of the partitions <partition_routing.rst>`_
- `Top-level clock tree <top_clock_tree.rst>`_
- `Top-level global route <top_global_route.rst>`_
- `First full pass <first_pass.rst>`_
- `Second full pass <second_pass.rst>`_
- `Third full pass <third_pass.rst>`_
- `Fourth full pass <fourth_pass.rst>`_
- `Fifth full pass <fifth_pass.rst>`_
- `Sixth full pass <sixth_pass.rst>`_
- `Seventh full pass <seventh_pass.rst>`_
- `Eighth full pass <eighth_pass.rst>`_
- `Revision B0 budget on the A0 databases <b0_budget.rst>`_
- `Revision B0 of the partitions, first trial <b0_partitions.rst>`_
- `Ninth full pass <ninth_pass.rst>`_
- `Revision B0 at every level <b0.rst>`_
- `First release attempt <release_attempt.rst>`_
- `Release 1.0 <release.rst>`_
- `Sign-off figures and how the command is called <signoff_calls.rst>`_
- `1 GHz grade: feasibility of the bank <grade_feasibility.rst>`_
- `1 GHz grade: build and release 1.1 <grade_build.rst>`_
- `Restart rule and write record: layout runs rel-13 to rel-18 <restart_rule.rst>`_
