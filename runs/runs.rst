Runs
====

One row per run that decided something. Slack is at the slow corner, in the func mode before the clock
tree (ideal clocks, placement parasitics) and in the flow's mode after it (propagated clocks, scan_en free
for hold); hold is at the worse corner and is not timed before the clock tree. Overflow comes from global
routing and DRC from detailed routing. Each run has its record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis 1
     - ldpc_partition
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 14,818
     - ldpc_partition/synthesis.rst
   * - floorplan 1
     - ldpc_partition
     - floorplan and grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 16,499 after scan swap
     - ldpc_partition/floorplan.rst
   * - global placement 4
     - ldpc_partition
     - global placement, scan stitched
     - -179.4
     - -33,873
     - not timed
     - not routed
     - not routed
     - 17,529
     - ldpc_partition/placement.rst
   * - floorplan 1
     - ldpc_decoder
     - floorplan, bumps and grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 8,762 (top cells)
     - ldpc_decoder/floorplan.rst
   * - global placement 2
     - ldpc_decoder
     - stopped at the constraint check after global placement
     - -523 (flow mode, during spreading)
     - not recorded
     - not timed
     - not routed
     - not routed
     - not recorded
     - ldpc_decoder/floorplan.rst
   * - global placement 5
     - ldpc_partition
     - global placement, revised RTL
     - +46.0
     - 0
     - not timed
     - not routed
     - not routed
     - 17,413
     - ldpc_partition/detail_place.rst
   * - detail placement 3
     - ldpc_partition
     - repair and legalization
     - +8.9
     - 0
     - not timed
     - not routed
     - not routed
     - not read
     - ldpc_partition/detail_place.rst
   * - clock tree 6
     - ldpc_partition
     - tree, setup and hold repair
     - +0.8
     - 0
     - -204.6
     - not routed
     - not routed
     - not read
     - ldpc_partition/clock_tree.rst
   * - global route 2
     - ldpc_partition
     - global route, setup repair
     - -148.0
     - -1,024
     - -288.9
     - 0
     - not routed
     - not read
     - ldpc_partition/route.rst
   * - placement 2
     - ldpc_decoder
     - detailed placement and repair
     - -901.1
     - -20,566
     - not timed
     - 387 (M3, trial route)
     - not routed
     - not read
     - ldpc_decoder/placement.rst
   * - placement 3
     - ldpc_decoder
     - detailed placement and repair, revised RTL
     - -7.6
     - -18.5
     - not timed
     - not routed
     - not routed
     - not read
     - ldpc_decoder/placement.rst
   * - detail placement 4
     - ldpc_partition
     - detailed placement and repair, outputs reset
     - -0.3
     - -0.3
     - not timed
     - not routed
     - not routed
     - not read
     - ldpc_partition/placement.rst
   * - clock tree 9
     - ldpc_partition
     - tree, balance, scan order, pads, repair
     - -32.0
     - -57.4
     - -130.1
     - not routed
     - not routed
     - not read
     - ldpc_partition/clock_tree.rst
   * - clock tree 4
     - ldpc_decoder
     - trunk, delay lines, leaf trees, repair
     - -305.0
     - -1,001
     - -301.0
     - not routed
     - not routed
     - not read
     - ldpc_decoder/clock_tree.rst
   * - global route 1
     - ldpc_decoder
     - global route
     - -233.7
     - -452
     - -327.2
     - 0
     - not routed
     - not read
     - ldpc_decoder/global_route.rst
   * - global route 5
     - ldpc_partition
     - global route, no repair
     - -324.6
     - -68,003
     - -222.8
     - 705
     - not routed
     - not read
     - ldpc_partition/route.rst
   * - detailed route 5
     - ldpc_partition
     - detailed route, fill, extraction (before the ECO)
     - -287.0
     - -76,552
     - -213.5
     - 705
     - 6
     - 18,496 (sign-off run)
     - ldpc_partition/route.rst
   * - ECO 5
     - ldpc_partition
     - 370 threshold-voltage swaps, fill, extraction, GDS, views
     - -161.3
     - -678
     - -213.5
     - 705
     - 6
     - not read
     - ldpc_partition/route.rst
   * - clock tree 5
     - ldpc_decoder
     - ring trunk, gate moves, repair on the partition's routed views
     - -140.4
     - -8,008
     - -99.2
     - not routed
     - not routed
     - not read
     - ldpc_decoder/clock_tree.rst
   * - global route 2
     - ldpc_decoder
     - global route; stopped in setup repair
     - -823.1 (before repair)
     - -30,761
     - -138.4
     - 0
     - not routed
     - not read
     - ldpc_decoder/global_route.rst
   * - global route 3
     - ldpc_decoder
     - global route, slew repair, setup repair
     - -303.2
     - -4,952
     - -138.4
     - 0
     - see route 1
     - not read
     - ldpc_decoder/global_route.rst
   * - route 1
     - ldpc_decoder
     - detailed route, fill, extraction, GDS
     - -248.9
     - -4,391
     - -142.5
     - 0
     - 3
     - not read
     - ldpc_decoder/route.rst
   * - sign-off 1
     - ldpc_decoder
     - whole sign-off run, stopped in DRC
     - -249.4
     - not read
     - -142.5
     - 0
     - 3 (flow)
     - not read
     - ldpc_decoder/signoff.rst
   * - sign-off 2
     - ldpc_decoder
     - whole sign-off run on route 1, recorded
     - -249.4
     - -4,412
     - -142.5
     - 0
     - 3 (routing), 111 (deck)
     - 14,909
     - ldpc_decoder/signoff.rst
   * - ECO 1
     - ldpc_decoder
     - repair on route 1's wires, detailed route again, fill, GDS
     - -311.2
     - -3,688
     - -58.1
     - 0
     - 0
     - not read
     - ldpc_decoder/eco.rst
   * - sign-off 3
     - ldpc_decoder
     - whole sign-off run after ECO 1, recorded
     - -311.8
     - -3,710
     - -58.1
     - 0
     - 0 (routing), 110 (deck)
     - 15,546
     - ldpc_decoder/signoff.rst
   * - clock tree 13
     - ldpc_partition
     - designed tree, clock stage with repair (placement parasitics)
     - -26.9
     - -26.9
     - +7.6
     - n/a
     - not read
     - not read
     - ldpc_partition/clock_tree.rst
   * - global route 6
     - ldpc_partition
     - global route of clock tree 13, balance on routes stopped
     - not reported
     - not reported
     - not reported
     - 182
     - n/a
     - not read
     - ldpc_partition/route.rst
   * - clock tree 15
     - ldpc_partition
     - taps at their sinks' centre, through global route; not kept
     - -50.0 (clock stage)
     - -382.5 (clock stage)
     - +8.6 (clock stage)
     - 74
     - n/a
     - not read
     - ldpc_partition/clock_tree.rst
   * - detailed route 6
     - ldpc_partition
     - detailed route of global route 6, fill and extraction, no ECO
     - -296.3
     - -13,794
     - -19.7
     - n/a
     - 6 (routing)
     - not read
     - ldpc_partition/route.rst
   * - global route 7
     - ldpc_partition
     - global route, stacked SRAMs 2.16 um apart, new grid (build/p8)
     - -450.1
     - -46,991
     - -76.7
     - 126
     - n/a
     - not read
     - ldpc_partition/route.rst
   * - detailed route 7
     - ldpc_partition
     - detailed route of global route 7, extracted
     - -334.6
     - -36,007
     - -73.7
     - n/a
     - 0
     - not read
     - ldpc_partition/route.rst
   * - ECO trial 3
     - ldpc_partition
     - cell ECO on detailed route 6, stopped in its detailed route (DRT-1231); figures are the repair's estimate
     - +0.5
     - 0
     - +10.0
     - n/a
     - not routed
     - not read
     - ldpc_partition/route.rst
   * - clock tree t8
     - ldpc_decoder
     - clock tree with the load bus copies placed by column and the trunk at minimum width (build/t8)
     - -289.8
     - -76,115
     - -75.1
     - not routed
     - not routed
     - not read
     - ldpc_decoder/closure.rst
   * - ECO route 1
     - ldpc_partition
     - cell ECO on detailed route 7, routed afresh (build/p8e), extracted
     - -266.7
     - -28,084
     - -35.2
     - 170
     - 0
     - not read
     - ldpc_partition/route.rst
   * - ECO repair 2 trial
     - ldpc_partition
     - second repair on ECO route 1 with the changed nets routed globally (build folder p8f); figures are the repair's estimate
     - +2.4
     - 0
     - +10.0
     - not read
     - not routed
     - not read
     - ldpc_partition/route.rst
   * - global route 8
     - ldpc_partition
     - global route with the stacks' first rails fed, taps on the supply pairs and scan_en repaired (run p9)
     - -378.2
     - -28,855
     - -49.1
     - 79
     - n/a
     - not read
     - ldpc_partition/route.rst
   * - detailed route 8
     - ldpc_partition
     - detailed route of global route 8, extracted
     - -497.5
     - -35,209
     - -63.5
     - n/a
     - 0
     - not read
     - ldpc_partition/route.rst
   * - clock tree t9
     - ldpc_decoder
     - clock tree with the load bus copies pulled toward their fan-in, no non-default rule (build/t9)
     - -210.0
     - -3,002
     - -97.3
     - not routed
     - not routed
     - not read
     - ldpc_decoder/closure.rst
   * - global route t9
     - ldpc_decoder
     - global route of clock tree t9, before the stage's repair
     - not read
     - not read
     - not read
     - 0
     - n/a
     - not read
     - ldpc_decoder/closure.rst
   * - ECO route 2
     - ldpc_partition
     - cell ECO on detailed route 8, detailed route along the kept guides, stopped at 2,073 violations after 8 iterations; figures are the repair's estimate
     - +0.4
     - 0
     - +10.0
     - not read
     - 2,073 (stopped)
     - not read
     - ldpc_partition/route.rst
   * - detailed route t9
     - ldpc_decoder
     - detailed route of global route t9 without the stage's repair, filled and extracted (57 minutes, 14.0 GB)
     - -455.7
     - -218,370
     - -234.4
     - n/a
     - 0
     - not read
     - ldpc_decoder/closure.rst
   * - clock tree t10
     - ldpc_decoder
     - clock tree on route 8's partition views, leaf nets split into register groups (110 nets, 332 groups)
     - -159.5
     - -2,185
     - -78.5
     - n/a
     - n/a
     - not read
     - ldpc_decoder/closure.rst
   * - global route t10
     - ldpc_decoder
     - global route with slew repair only, no overflow after 11 extra iterations
     - -233.0
     - -33,412
     - -75.2
     - 0
     - n/a
     - not read
     - ldpc_decoder/closure.rst
   * - detailed route t10
     - ldpc_decoder
     - detailed route (62.5 minutes, 13.3 GB, 6 threads), filled and extracted without the ECO (build t10n)
     - -268.0
     - -73,275
     - -118.3
     - n/a
     - 0
     - not read
     - ldpc_decoder/closure.rst
   * - ECO route 3
     - ldpc_partition
     - ECO on route 8 with the unchanged nets' wires kept; four tries, stopped at 7,413 violations after iteration 7
     - +0.4 (estimate)
     - 0.0 (estimate)
     - +10.0 (estimate)
     - not read
     - 7,413 (stopped)
     - not read
     - ldpc_partition/route.rst
   * - route repair p10, round 1
     - ldpc_partition
     - repair on global routes of three congestion iterations, from route 8's clock tree
     - +3.1 (on the round's SPEF)
     - 0.0
     - -44.9
     - not read
     - not routed
     - not read
     - ldpc_partition/route.rst
   * - route repair p10, round 2
     - ldpc_partition
     - second round, with hold repair and scan pads
     - +3.1 (on the round's SPEF)
     - 0.0
     - +10.0
     - not read
     - not routed
     - not read
     - ldpc_partition/route.rst
   * - global route p10
     - ldpc_partition
     - global route of round 2 with fifteen congestion iterations (the detours come back)
     - -235.8
     - -15,183
     - -54.6
     - 55
     - not routed
     - not read
     - ldpc_partition/route.rst
   * - global route p11
     - ldpc_partition
     - route 8's clock tree, fifteen iterations with -critical_nets_percentage 10 (no route changed)
     - -378.2
     - -28,855
     - -49.1
     - 79
     - not routed
     - not read
     - ldpc_partition/route.rst
   * - global route p13
     - ldpc_partition
     - global route of round 2 with three congestion iterations
     - -24.9
     - -50
     - -19.7
     - 1,587
     - not routed
     - not read
     - ldpc_partition/route.rst
   * - detailed route p13
     - ldpc_partition
     - detailed route (45.8 minutes, 23.5 GB, 8 threads), filled and extracted without the ECO (build p13n); sign-off run 8
     - -65.4
     - -622
     - -15.8
     - n/a
     - 0
     - 17,556
     - ldpc_partition/signoff.rst
   * - clock tree t11
     - ldpc_decoder
     - clock tree with one mg_data copy per column and a reset register per partition
     - -28.8
     - -335
     - -102.0
     - n/a
     - n/a
     - not read
     - ldpc_decoder/closure.rst
   * - global route t11
     - ldpc_decoder
     - stopped: 3,348 overflows in the spine's middle after 15 iterations, then repair stalled on the incremental reroute
     - -324.8 (before repair)
     - -53,109
     - -144.4
     - 3,348
     - not routed
     - not read
     - ldpc_decoder/closure.rst
   * - top t10m
     - ldpc_decoder
     - run t10's route without the ECO with run p13's partition views, signoff --only
     - -260.9
     - not read
     - -118.3
     - n/a
     - 0
     - not read
     - ldpc_decoder/closure.rst
   * - ECO route 4
     - ldpc_partition
     - ECO on run p13 with kept wires; routed clean in one attempt (52.3 minutes, 21.5 GB), but clock nets routed again
     - -1,428.8
     - -202,514
     - -754.7
     - n/a
     - 0
     - not read
     - ldpc_partition/route.rst
   * - ECO route 5
     - ldpc_partition
     - ECO on run p13 without the clock balance, clock tree cells held (run p14); routed clean in 33.6 minutes, no clock net routed again, but repair had timed its new nets with no wire
     - -466.5
     - -9,046
     - +7.3
     - n/a
     - 0
     - not read
     - ldpc_partition/route.rst
   * - ECO route 6
     - ldpc_partition
     - the same with the new nets estimated from their placement (run p15); routed clean in 36.4 minutes; eight endpoints behind one long changed net
     - -214.6
     - -1,704
     - +7.6
     - n/a
     - 0
     - not read
     - ldpc_partition/route.rst
   * - global route t12
     - ldpc_decoder
     - routability-driven placement; stopped after slew repair on the routes' SPEF: 5,733 overflows in the spine's middle after 15 iterations
     - -188.0 (before repair)
     - -20,529
     - -294.3
     - 5,733
     - not routed
     - not read
     - ldpc_decoder/closure.rst
   * - ECO route 7
     - ldpc_partition
     - second ECO round on ECO route 6 (run p16); 50 cells added, routed clean in 25.7 minutes; sign-off run 9
     - -135.4
     - -920
     - +7.0
     - n/a
     - 0
     - not read
     - ldpc_partition/route.rst
   * - ECO route 8
     - ldpc_partition
     - third ECO round on ECO route 7, three slow one-load nets split (run p17); routed clean in 28.2 minutes; sign-off run 10
     - -1.7
     - -2
     - +9.7
     - n/a
     - 0
     - not read
     - ldpc_partition/route.rst
   * - global route t13
     - ldpc_decoder
     - merge bus copies beside their pins, no routability mode; global route without overflow (23.1 minutes); not routed in detail
     - -334.8
     - -151,564
     - -398.6
     - 0
     - not routed
     - not read
     - ldpc_decoder/closure.rst
   * - ECO route 9
     - ldpc_partition
     - fourth ECO round on ECO route 8 (run p18): 12 ports buffered, 4 nets split, 10 clock leaves stepped up; routed clean in 30.9 minutes
     - +6.8
     - 0
     - +10.0
     - n/a
     - 0
     - not read
     - ldpc_partition/route.rst
   * - ECO route 10
     - ldpc_partition
     - fifth ECO round on ECO route 9 (run p19, renamed as p19r): 3 nets split; routed clean in 30.1 minutes; sign-off runs 11 and 12
     - +6.4
     - 0
     - +9.6
     - n/a
     - 0
     - 17,637 (sign-off run 11)
     - ldpc_partition/route.rst
   * - detailed route t13
     - ldpc_decoder
     - run t13's global route routed in detail (94.8 minutes, 16.1 GB), 0 violations; extracted in the flow's view; its ECO was stopped in its global route
     - -369.7
     - -319,002
     - -463.3
     - n/a
     - 0
     - not read
     - ldpc_decoder/closure.rst
   * - placement t14
     - ldpc_decoder
     - LLR FIFOs fixed at the middle of the spine; gate clones in the tree stage; stopped in setup repair after the tree
     - -133.9
     - -483.4
     - -205.2 (before repair)
     - not routed
     - not routed
     - not read
     - ldpc_decoder/closure.rst
   * - global route t15
     - ldpc_decoder
     - registered FIFO heads, gate clones (13 gates, 18 clones); global route without overflow, 3,092,743 um; trunk partly on M2 to M5
     - -240.8
     - -52,603
     - -105.4
     - 0
     - not routed
     - not read
     - ldpc_decoder/closure.rst
   * - detailed route t15
     - ldpc_decoder
     - run t15's global route routed in detail (65.8 minutes on 8 threads, 14.8 GB), 0 violations; filled and streamed without an ECO as build t15n; signoff --only in build/signoff/t15n-checks
     - -313.0
     - -58,626
     - -138.6
     - n/a
     - 0
     - not read
     - ldpc_decoder/closure.rst
   * - ECO t15, round 1
     - ldpc_decoder
     - cell stage on run t15's route: 81 ports buffered, 370 nets split, 2,324 scan pads, 8,335 cells added and 556 resized; 43,446 nets routed again globally in 15 minutes; estimate only; its detailed route did not converge (93,039, 3,740 and 95,457 violations) and was stopped
     - -198.4
     - -13,039
     - +0.3
     - n/a
     - not routed
     - not read
     - ldpc_decoder/closure.rst
   * - run p20
     - ldpc_partition
     - rebuilt from synthesis with the flow of commit ``87e2eca``; route in 52.8 minutes (8 threads, 23.5 GB), 0 violations; ECO routes as rounds 1 to 5 of runs p15 to p19, figure for figure
     - -65.4 (route); -214.6, -135.4, -1.7, +6.8 and +6.4 after rounds 1 to 5
     - -622.1 (route), 0 after round 5
     - -15.8 (route); +7.6, +7.0, +9.7, +10.0 and +9.6 after rounds 1 to 5
     - n/a
     - 0
     - not read
     - ldpc_partition/route.rst
   * - run t16
     - ldpc_decoder
     - mended RTL of commit ``57a1f53`` on the partition's provisional view (6 threads); global route without overflow, 3,045,162 um, 68 trunk guides off M6 and M7; detailed route in 70.9 minutes, 13.7 GB, 0 violations; filled and closed without an ECO
     - -213.1 (final), -131.0 (global route)
     - -18,816
     - -149.2
     - 0
     - 0
     - not read
     - ldpc_decoder/closure.rst
   * - run t17
     - ldpc_decoder
     - mended RTL of commit ``57a1f53`` on run p20's own views, constraints of commit ``b4443a5`` (scan_en timed in the flow and as an input of both clocks in the shift mode; crossing hold repaired in the flow), 8 threads; global route without overflow, 3,370,937 um, 106 trunk guides off M6 and M7; detailed route in 84.5 minutes, 13.8 GB, 0 violations; filled and closed without an ECO (``ECO_ROUNDS = 0``)
     - -363.7 (final, the flow's 5 ns bound on ``scan_en``), -300.8 (global route), -23.4 (clock tree)
     - -111,214
     - -174.7
     - 0
     - 0
     - not read
     - ldpc_decoder/closure.rst
