Runs
====

Each row is one run of the flow. Slacks are at SS from estimated placement
wires with ideal clocks up to detailed placement, and from extracted wires
with the clock trees after it, by the sign-off where the stage says so and
by the flow's own timer where it says flow. Overflow is the global router's count of congested
cells. DRC counts are the router's violations after detailed routing.
Area is the standard-cell area without taps or fill, except for record 001,
which gives the synthesized area with the macros. Hold is with ideal clocks
before a clock tree, and the sign-off's figure at FF after it. Overflow is
zero where global routing ran, and n/a before it.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Run
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Commit
   * - 001
     - tex_bank
     - sizing, 8 to 16 entries
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,783 to 10,544
     - 8f9619c
   * - 002
     - tex_bank
     - 8 entries, 72.0 um outline
     - detail place
     - -0.4
     - -0.4
     - +27.8
     - 0
     - n/a
     - 3,353
     - 2225964
   * - 002
     - tex_bank
     - 13 entries, 75.6 um outline
     - detail place
     - 0.0
     - 0.0
     - +20.6
     - 0
     - n/a
     - 4,671
     - see README
   * - 003
     - tex_l1
     - run 1, first floorplan
     - detail place
     - -122.9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not committed
   * - 003
     - tex_l1
     - run 4, 13-entry bank view
     - detail place
     - -65.1
     - -146.9
     - -6.5
     - 0
     - n/a
     - 4,754
     - not committed
   * - 003
     - tex_l1
     - run 5, miss request slots
     - detail place
     - 0.0
     - 0.0
     - -6.5
     - 0
     - n/a
     - 4,837
     - see README
   * - 004
     - tex_bank
     - run 1, first routed layout
     - sign-off
     - +11.8
     - 0
     - +6.3
     - 0
     - 0
     - 4,919
     - a00d131
   * - 004
     - tex_bank
     - run 2, straps 2.7 um, input buffers
     - sign-off, partial
     - -10.7
     - n/a
     - pass
     - 0
     - 0
     - 5,029
     - a00d131
   * - 004
     - tex_bank
     - try 3, texel registers 10 ps early
     - sign-off, timing only
     - +7.4
     - 0
     - +5.9
     - 0
     - not run
     - 5,093
     - a00d131
   * - 005
     - tex_l1
     - 32 scan ports, 450 ps scan pins
     - detail place
     - -119.7
     - -784.9
     - +12.0
     - 0
     - n/a
     - 4,871
     - f95b43d
   * - 005
     - tex_l1
     - 32 scan ports, 100 ps scan pins
     - detail place
     - 0.0
     - 0.0
     - +11.9
     - 0
     - n/a
     - 4,867
     - f95b43d
   * - 006
     - tex_bank
     - run 1, try 3 rebuilt from committed flow
     - sign-off, no bench
     - +7.4
     - 0
     - +5.9
     - 0
     - 0
     - 5,093
     - 6159eea
   * - 006
     - tex_bank
     - run 2, port buffers kept
     - sign-off, timing
     - -20.8
     - -41.3
     - pass
     - 0
     - 0
     - 5,097
     - not committed
   * - 006
     - tex_bank
     - run 3, eco with threshold swaps
     - sign-off, timing
     - -0.5
     - -0.6
     - pass
     - 0
     - 0
     - 5,097
     - not committed
   * - 006
     - tex_bank
     - run 4, eco takes out hold buffers
     - sign-off, whole: PASS
     - +6.7
     - 0
     - +6.5
     - 0
     - 0
     - 5,094
     - 2eb34f1
   * - 007
     - tex_l1
     - run 1, bank views without wires
     - final (flow)
     - +11.2
     - 0
     - +8.7
     - 0
     - 0
     - 5,893
     - not committed
   * - 007
     - tex_l1
     - run 2, views fixed
     - final (flow)
     - -6.8
     - -6.8
     - +6.0
     - 0
     - 0
     - 5,450
     - not committed
   * - 007
     - tex_l1
     - run 3, repair margin 25 ps
     - final (flow); sign-off in record 007
     - +15.7
     - 0
     - +5.3
     - 0
     - 0
     - 5,517
     - see README
   * - 006
     - tex_bank
     - run 5, whole sign-off repeated on the same layout
     - sign-off, whole: PASS
     - +6.7
     - 0
     - +6.5
     - 0
     - 0
     - 5,094
     - 4817304
   * - 007
     - tex_l1
     - sign-off run 1 on run 3
     - sign-off, whole: FAIL, 9 items
     - +18.8
     - 0
     - -32.2
     - 0
     - 0
     - 5,517
     - b3bef68
   * - 007
     - tex_l1
     - run 4, reset gate registered, port fixes, denser grid
     - final (flow)
     - +1.3
     - 0
     - +5.5
     - 0
     - 0
     - 5,447
     - 4817304
   * - 007
     - tex_l1
     - sign-off run 2 on run 4
     - sign-off, all but levels and record; open: ir
     - +13.4
     - 0
     - +5.5
     - 0
     - 0
     - 5,447
     - 4817304
   * - 008
     - tex_bank
     - hold on the global routes, eco screen of every hold buffer
     - sign-off, clean run 3
     - +6.1
     - 0
     - +4.0
     - 0
     - 0
     - 4,937
     - de432d0
   * - 008
     - tex_l1
     - one clock trunk, balance at SS and FF, denser M8 and M9
     - sign-off slack on the working layout
     - +31.8
     - 0
     - +1.8
     - 0
     - 0
     - 5,390
     - d3017c5
   * - 008
     - tex_l1
     - clean run 1
     - sign-off; failed: ir (2.81% VDD, 2.64% VSS over the banks)
     - +31.8
     - 0
     - +1.8
     - 0
     - 0
     - 5,390
     - d3017c5
   * - 008
     - tex_l1
     - M6 at 5.4 um on the banks' feed points, balance after the last repairs
     - sign-off slack on the working layout; electrical failed (scan enable slew)
     - +20.7
     - 0
     - +10.0
     - 0
     - 0
     - 5,436
     - 8145122 with the second balance of de432d0
   * - 008
     - tex_l1
     - clean run 3
     - sign-off, 28 passed; failed: electrical (slew, scan enable tree)
     - +19.5
     - 0
     - +8.0
     - 0
     - 0
     - 5,434
     - de432d0
   * - 009
     - tex_bank final
     - first layout on the base's floorplan
     - final (flow)
     - -44.7
     - -11,135
     - +6.5
     - 0
     - 0
     - n/a
     - f119dce
   * - 009
     - tex_l1 final
     - first layout on the base's floorplan
     - final (flow)
     - -58.6
     - -1,117
     - +11.8
     - 0
     - 0
     - n/a
     - f119dce
   * - 008
     - tex_bank
     - clean run 4
     - sign-off PASS, 28 checks
     - +6.3
     - 0
     - +4.0
     - 0
     - 0
     - 4,938
     - 1cdd358
   * - 008
     - tex_l1
     - clean run 4, slew sizing in the eco stage
     - sign-off PASS, 29 checks
     - +17.7
     - 0
     - +6.1
     - 0
     - 0
     - 5,464
     - 1cdd358
   * - 010
     - tex_bank final
     - word select before the arrival test
     - sign-off slack and electrical on the working layout
     - +18.0
     - 0
     - +5.6
     - 0
     - 0
     - 5,138
     - 2940779
   * - 010
     - tex_l1 final
     - top eco sizes up
     - sign-off slack on the working layout; whole run failed ir (VDD 2.0037%)
     - +23.5
     - 0
     - +3.5
     - 0
     - 0
     - 5,541
     - 2940779
   * - 010
     - tex_bank
     - clean run 6, same layout as clean run 4
     - sign-off PASS, 28 checks
     - +6.3
     - 0
     - +4.0
     - 0
     - 0
     - 4,938
     - 520365d
   * - 010
     - tex_l1
     - clean run 6, same layout as clean run 4
     - sign-off PASS, 29 checks
     - +17.7
     - 0
     - +6.1
     - 0
     - 0
     - 5,464
     - 520365d
   * - 010
     - tex_bank final
     - clean run 6, power recovery
     - sign-off PASS, 29 checks
     - +18.3
     - 0
     - +5.6
     - 0
     - 0
     - 5,123
     - 520365d
   * - 010
     - tex_l1 final
     - clean run 6, on the recovered bank
     - flow's final stage; stopped at the balance bound (-11.6 ps at SS)
     - -7.6 (flow)
     - -20.8
     - +9.3 (flow)
     - 0
     - 0
     - 5,600
     - 520365d
   * - 011
     - tex_bank final
     - working 09aa2f9 and clean run 7, no power recovery, the top's fill bus still between beats
     - sign-off PASS, 29 checks
     - +17.7
     - 0
     - +5.6
     - 0
     - 0
     - 5,138
     - 98fdb51
   * - 011
     - tex_l1 final
     - working 09aa2f9 and clean run 7, fill bus load enable, bank clocks sized on the routed wires
     - sign-off PASS, 30 checks
     - +17.4
     - 0
     - +5.6
     - 0
     - 0
     - 5,584
     - 98fdb51
   * - 011
     - tex_bank and tex_l1 base
     - clean run 7, the layouts of clean runs 4 and 6
     - sign-off PASS, 28 and 29 checks
     - +6.3, +17.7
     - 0
     - +4.0, +6.1
     - 0
     - 0
     - 4,937, 5,464
     - 98fdb51
   * - 012
     - tex_bank base and final, tex_l1 base
     - clean run 8, trees by levels, hold repaired once on the routed wires
     - sign-off PASS, 28, 29 and 29 checks; the final top stopped at global route
     - +22.2, +31.8, +14.6
     - 0
     - +7.8, +1.0, +11.8
     - 0
     - 0
     - 4,918, 5,153, 5,716
     - 80216c2
   * - 012
     - tex_bank base and final, tex_l1 base and final
     - clean run 10, the same flow at commit 1843182
     - sign-off PASS, 28, 29, 29 and 30 checks
     - +22.2, +31.8, +52.5, +11.8
     - 0
     - +7.8, +1.0, +8.9, +3.6
     - 0
     - 0
     - 4,918, 5,153, 5,662, 5,578
     - 1843182
   * - 012
     - tex_bank base and final, tex_l1 base and final
     - clean run 11, hold repaired to the margin alone, bank margin 8 ps
     - sign-off PASS for both banks and the base top, 28, 29 and 29 checks; the final top stopped at global route (bank balance at FF)
     - +19.9, +31.7, +28.4
     - 0
     - +5.4, +8.0, +7.6
     - 0
     - 0
     - 4,900, 5,137, 5,391
     - db9aed0
   * - 012
     - tex_l1 final and base
     - working builds from clean run 11's placements, bank balance tuned at each chain length (fd2fbb2)
     - routed; final top sign-off --only slack,ir passed (partial, not signed off)
     - +23.6 (final, sign-off), +29.0 (base, flow)
     - 0
     - +7.1 (final, sign-off), +9.0 (base, flow)
     - 0
     - 0
     - 5,424, 5,448
     - fd2fbb2
   * - 012
     - tex_bank base and final, tex_l1 base and final
     - clean run 12, the bank balance of fd2fbb2; release 1.1
     - sign-off PASS, 28, 29, 29 and 30 checks
     - +19.9, +31.7, +34.0, +23.6
     - 0
     - +5.4, +8.0, +8.0, +7.1
     - 0
     - 0
     - 4,900, 5,137, 5,448, 5,424
     - 761cbdf
   * - 013
     - tex_bank base and final, tex_l1 base and final
     - clean run 14, the four-state reset check on both revisions' sources, the capture-mode crossing taken by its synchronizer entry
     - sign-off PASS, 28, 29, 29 and 30 checks
     - +19.9, +31.7, +34.0, +23.6
     - 0
     - +5.4, +8.0, +8.0, +7.1
     - 0
     - 0
     - 4,900, 5,137, 5,448, 5,424
     - 8eb069a
