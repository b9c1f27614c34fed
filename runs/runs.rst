.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

Runs
====

Each row is one run of the project's flow. Slack is at the slow corner in
functional mode, from the stage's own timing report. A dash marks a figure
that the stage does not produce. Records of the runs that decided something
are listed below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - lane
     - 02cc0a3
     - synthesis at 4, 5 and 6 taps
     - --
     - --
     - --
     - --
     - --
     - 30,868 / 36,453 / 40,947
     - 5,346 / 6,041 / 6,670
   * - 002a
     - lane
     - first RTL, 5 taps
     - placement, core aspect 0.68
     - -4.9
     - -26.6
     - +18.2
     - --
     - --
     - 36,261
     - 13,430 core
   * - 002b
     - lane
     - first RTL, 5 taps
     - placement, core aspect 0.86
     - -22.3
     - -700
     - +21.8
     - --
     - --
     - 36,219
     - 12,475 core
   * - 002c
     - lane
     - b75eb02
     - placement, 4 taps
     - +174.5
     - 0
     - +20.1
     - 0
     - --
     - 30,796
     - 11,022 core
   * - 003a
     - top
     - first RTL, 5 taps
     - placement, no repair
     - -772
     - -2,688,827
     - +31.7
     - --
     - --
     - 71,211
     - 96,820 core
   * - 003b
     - top
     - f7e7a4c
     - placement, no repair
     - -32.4 (-1,318 after global route)
     - -201,835 after global route
     - +31.9
     - 55,365
     - --
     - 42,132
     - 94,716 core
   * - 003c
     - top
     - e42d82c
     - placement, u_lane2 moved east
     - -75.0 (scan_out), +79.5 otherwise
     - --
     - +29.5
     - 0
     - --
     - 41,513
     - 94,716 core
   * - 003d
     - top
     - e42d82c
     - placement, chains end by their pins
     - +3.0 (-120.1 after global route)
     - 0 (-1,698 after global route)
     - +31.4
     - 0
     - --
     - 41,583
     - 94,716 core
   * - 004
     - lane
     - placement of 002c, back end of 609833d
     - routed, GDS, sign-off timing and layout
     - +113.2 (SS, extracted)
     - 0
     - -4.1 (FF, 2 endpoints)
     - 0
     - 0
     - 32,950
     - 11,022 core
   * - 004b
     - lane
     - placement of 002c, back end of e222a5a
     - routed, GDS, sign-off timing and layout
     - +31.3 (SS, extracted)
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - --
     - 11,022 core
   * - 005a
     - lane
     - placement of 002c, back end of dff5806 (run 004b's scripts)
     - routed, GDS, sign-off timing and layout, 1,572 hold buffers
     - +31.3 (SS, extracted)
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 33,207
     - 11,022 core
   * - 005b
     - lane
     - frozen RTL 5a92b68, new tree and margins without gate delay buffers
     - routed, views, sign-off timing and layout (die 11,544 um2)
     - +126.7 (SS, extracted)
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 33,191
     - 11,084 core
   * - 005c
     - lane
     - ba00dac, clean build from synthesis
     - routed, GDS, views, sign-off timing and layout, 1,420 hold buffers
     - +145.4 (SS, extracted)
     - 0
     - +0.8 (FF, obs_data input)
     - 0
     - 0
     - 33,137
     - 11,022 core
   * - 005d
     - lane
     - 7896876, placement of 005c, make from the clock tree
     - routed, GDS, views, sign-off timing and layout, 1,541 hold buffers
     - +127.6 (SS, extracted)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 33,258
     - 11,022 core
   * - 006a
     - top
     - e2f0761 scripts, RTL before 231b115, lane views of 004b
     - routed, GDS with the four lanes, final report
     - -340.2 (SS, extracted; -315.6 at placement's global route)
     - -3,746
     - -29.8 (FF, obs into u_lane3)
     - 0
     - 3 (pin at the notch corner)
     - 44,180 after the tree
     - 94,716 core
   * - 006b
     - top
     - RTL 7bd495c, lane of 005, row on the core's south edge
     - placement, stopped
     - +11.7 (-417.9 at its global route)
     - -14,514 at global route
     - +34.9 (SS, ideal clocks)
     - 3,135
     - --
     - 43,108
     - 94,716 core
   * - 006c
     - top
     - RTL 7bd495c, lane of 005, row at the edge margin
     - clock tree; routing stage stopped in repair (GRT-0232)
     - -2.1 after the tree (-589.7 at placement's global route, -75.3 at routing's)
     - -2.5 after the tree
     - +5.2 (FF, after the tree)
     - 0 at 15% reserve (41 at 25%)
     - --
     - 45,148 after the tree
     - 94,716 core
   * - 006d
     - top
     - clock tree database of 006c, incremental reroute allowed congestion
     - routing stage stopped by hand in repair_design after 20 min 47 s
     - -75.3 (global route)
     - --
     - -3.9 (FF, global route)
     - 0 at 15% reserve
     - --
     - 45,148
     - 94,716 core
   * - 007a
     - lane
     - database of run 004b's folder (second pass), checks of run 007
     - whole sign-off, SIGNOFF FAIL (gatesim, rtl, structure, slack, record)
     - +113.2 (SS, extracted)
     - 0
     - -4.1 (FF, 2 endpoints)
     - --
     - 0 judged (10,574 stock markers)
     - 32,950
     - 11,022 core
   * - 007b
     - lane
     - same database, feed points of run 007
     - sign-off IR at the top's M7 crossings: 0.89% VDD, 0.87% VSS (0.55% before)
     - --
     - --
     - --
     - --
     - --
     - 32,950
     - 11,022 core
   * - 007c
     - lane
     - 7da7339 (final lane), sources of ace34e6
     - whole sign-off, SIGNOFF FAIL (record only)
     - +127.6 (SS, extracted)
     - 0
     - +6.6 (FF)
     - --
     - 0 judged (10,892 stock markers)
     - 33,258
     - 11,022 core
   * - 007d
     - lane
     - 7da7339 (final lane), sources of 81557c0
     - whole sign-off with --record, SIGNOFF PASS
     - +127.6 (SS, extracted)
     - 0
     - +6.6 (FF)
     - --
     - 0 judged (10,892 stock markers)
     - 33,258
     - 11,022 core
   * - 007e
     - lane
     - 7da7339 (final lane), sources of 3cd4296 (tone run's range abort, coverage exclusions)
     - whole sign-off with --record, -j 4, 22 min 29 s, SIGNOFF PASS
     - +127.6 (SS, extracted)
     - 0
     - +6.6 (FF)
     - --
     - 0 judged (10,892 stock markers)
     - 33,258
     - 11,022 core
   * - 008a
     - lane
     - 2a457ee, routed lane of 005d, revision B SDC at 986.426 ps
     - ECO round 1 (no failing path, nothing touched), sign-off timing and layout, power FAIL (workload at revision A's period)
     - +96.8 (SS, extracted)
     - 0
     - +6.6 (FF)
     - --
     - --
     - 33,258
     - 11,022 core
   * - 008b
     - lane
     - 0ee2fc8, same database, workload at revision B's period
     - whole sign-off of revision B with --record, SIGNOFF FAIL (frozen, goals on an unchanged database)
     - +96.8 (SS, extracted)
     - 0
     - +6.6 (FF)
     - --
     - 0 judged (10,892 stock markers)
     - 33,258
     - 11,022 core
   * - 008c
     - lane
     - a35de82, database rebuilt by make revb, pending rows of 0f0f95a
     - whole sign-off of revision B with --record, 24 min, SIGNOFF OPEN (frozen, goals pending)
     - +96.8 (SS, extracted)
     - 0
     - +6.6 (FF)
     - --
     - 0 judged (10,892 stock markers)
     - 33,258
     - 11,022 core
   * - 009a
     - top
     - 563a226, clock tree database of 006c
     - routed without repair before detailed routing, finish, GDS; whole sign-off -j 4, 45 min 37 s, SIGNOFF FAIL
     - -271.6 (SS, extracted)
     - -2,452.8
     - -6.4 (FF)
     - 0
     - 0 router; 0 judged (59,010 stock markers)
     - --
     - 94,716 core
   * - 009b
     - top
     - 563a226
     - repair on the extracted routes of 009a: 514 cells changed, 996 nets to reroute; incremental global route stopped after 45 min
     - -266.4 before repair
     - --
     - -6.4 (FF) before repair
     - --
     - --
     - --
     - 94,716 core
   * - 009c
     - top
     - 0ae4046 (first version), power grid of 006c
     - placement, repeaters to the port buffer where placement left it
     - -35.9 placed, -614.5 global route
     - -21,162
     - --
     - 9
     - --
     - --
     - 94,716 core
   * - 009d1
     - top
     - 0ae4046 (second version)
     - placement, port buffers at ports, margin by port height
     - +13.1 placed, -509.6 global route
     - -13,775
     - --
     - 1,298
     - --
     - --
     - 94,716 core
   * - 009d2
     - top
     - 0ae4046 (third version)
     - placement, every net below the lane row; stopped before its global route
     - -150.4 placed
     - --
     - --
     - --
     - --
     - --
     - 94,716 core
   * - 009e
     - top
     - 0ae4046
     - placement, port bands by lane, u_lane0 above the row
     - +3.5 placed, -255.1 global route
     - -1,325
     - +33.1 (SS, ideal clocks)
     - 122 at 25%
     - --
     - 43,174
     - 94,716 core
   * - 009f
     - top
     - 43630de, from synthesis
     - placement to GDS with the fixes (nofsm, SRAM grid, port bands and repeaters), no repair after routing; sign-off --only: 9 passed
     - -117.0 (SS, extracted)
     - -628.7
     - -4.8 (FF)
     - 0 at 12%
     - 2 router; 1 in sign-off
     - 43,063 placed
     - 94,716 core
   * - 009g
     - top
     - as 009f
     - 009f repaired on its extracted routes (postroute), finish, GDS; sign-off --only: 12 passed
     - -35.8 (SS, extracted)
     - -91.3
     - +2.9 (FF)
     - 0
     - 2 router; 1 in sign-off
     - --
     - 94,716 core
   * - 010
     - top
     - 334e425
     - synthesis with -nordff and named register outputs, floorplan; sign-off --only rtl: passed
     - --
     - --
     - --
     - --
     - --
     - 41,477
     - 5,526.4 cells
   * - 011a
     - top
     - 479525f
     - 009g through a second repair round on its extracted routes, finish, GDS; sign-off --only: 12 passed
     - -0.7 (SS, extracted)
     - -0.7
     - +2.9 (FF)
     - 0
     - 0 router
     - --
     - 94,716 core
   * - 011b
     - top
     - 446e664
     - 011a through a third round with repeaters along long routes, finish, GDS; sign-off --only: slew and routing pass
     - -12.9 (SS, extracted)
     - -12.9
     - +2.7 (FF)
     - 0
     - 0 router
     - --
     - 94,716 core
   * - 011c
     - top
     - f1e00a2, from synthesis
     - placement to GDS with the fixes of runs 010 and 011, two repair rounds on extracted routes
     - +26.2 (SS, extracted)
     - 0.0
     - +4.5 (FF)
     - 0 at 12%
     - 0 router
     - 42,488 placed
     - 94,716 core
   * - 011d
     - top, revision B
     - ea71166
     - ECO round 1 on 011c at 986.43 ps: 45 Vt swaps, no reroute; sign-off OPEN on levels only
     - +7.0 (SS, extracted)
     - 0.0
     - +4.5 (FF)
     - --
     - 0 router
     - 45 touched
     - 94,716 core
   * - 012
     - top
     - c13b90b with the joined lane views, from 011c's grid
     - placement and tree on the lane views with the slew limit, 6 threads; cut off in routing when the machine stopped
     - -35.8 (SS, tree)
     - -176
     - +4.3 (FF, tree)
     - 71 at placement
     - --
     - 45,166 after the tree
     - 94,716 core
   * - 012a
     - lane and top
     - a4fd772, clean clone, ``make signoff THREADS=8``
     - lane to GDS and views, its sign-off PASS (27 passed); top through the tree, stopped at the routing stage's global route (GRT-0116)
     - +127.6 lane; -35.8 top (SS, tree)
     - 0.0 lane; -176 top
     - +6.6 lane (FF)
     - 1 on M6 at 12%
     - 0 lane router
     - 33,258 lane; 45,166 top after the tree
     - 11,022 / 94,716 core
   * - 012c
     - top
     - 5b7c7e6, from 012a's tree
     - routing at 10%, two repair rounds on extracted routes, finish and GDS; sign-off FAIL on slack and electrical (27 passed)
     - -30.8 (SS, extracted)
     - -115.8
     - +6.0 (FF)
     - 0 at 10%
     - 0 router
     - --
     - 94,716 core
   * - 012d
     - top
     - 97e6c9c, from 012c's second round
     - third round: u_lane0 and u_lane3 clocked two delay buffers later, repair, finish and GDS; sign-off PASS (29 passed); flat timing fails
     - +6.0 (SS, extracted)
     - 0.0
     - +6.0 (FF)
     - --
     - 0 router
     - 45,967 logic cells
     - 94,716 core
   * - 012b
     - top
     - a4fd772, trunk buffers 50 um apart (not committed)
     - tree stage from 012a's placement, 6 threads: lane balance across the corners
     - -58.2 (SS, tree)
     - -619.3
     - +4.3 (FF, tree)
     - --
     - --
     - 45,180 after the tree
     - 94,716 core
   * - 013a
     - lane
     - a4fd772, HB delay cells for hold (not committed)
     - tree stage from 012a's placement, 6 threads: utilization 54.2%
     - +37.2 (SS, tree)
     - 0.0
     - +10.9 (FF, tree)
     - --
     - --
     - 32,749
     - 11,022 core
   * - 013b
     - lane
     - a4fd772, area recovery after hold repair (not committed)
     - tree stage from 012a's placement, 6 threads: utilization 54.1%
     - +60.1 (SS, tree)
     - 0.0
     - +10.1 (FF, tree)
     - --
     - --
     - 33,191
     - 11,022 core
   * - 013c
     - lane
     - a4fd772, 013a and 013b together (not committed)
     - tree stage from 012a's placement, 6 threads: utilization 54.2%
     - +15.7 (SS, tree)
     - 0.0
     - +10.9 (FF, tree)
     - --
     - --
     - 32,749
     - 11,022 core
   * - 014
     - lane
     - 372ac99, ``make signoff`` from a clean checkout
     - GDS and views, then sign-off PASS (28 passed)
     - +127.6 (SS, sign-off)
     - 0.0
     - +6.6 (FF)
     - --
     - 0 router
     - --
     - 11,022 core
   * - 014
     - top
     - 372ac99, ``make signoff`` from a clean checkout
     - three repair rounds, finish and GDS; sign-off FAIL on slack (28 passed)
     - -3.1 (SS, sign-off)
     - -3.1
     - +5.7 (FF)
     - 0
     - 0 router
     - 46,018 placed
     - 94,716 core
   * - 014a
     - top
     - d343477, from 014's third round (reverted)
     - fourth repair round, finish and GDS
     - -16.0 (SS, final report)
     - --
     - +6.0 (FF)
     - --
     - 0 router
     - --
     - 94,716 core
   * - 014b
     - top
     - 0d1bbcd, from 014's second round
     - third repair round without long-wire buffering of routed nets, finish and GDS; sign-off PASS (29 passed)
     - +4.5 (SS, final report)
     - 0.0
     - +5.8 (FF)
     - --
     - 0 router
     - --
     - 94,716 core
   * - 015
     - top, revision B
     - 453346c, on 012d and 012a's lane
     - ECO round 1 with sizing after the swaps, round 2 empty; sign-off OPEN on levels (29 passed)
     - +6.8 (SS, sign-off, 986.43 ps)
     - 0.0
     - +4.0 (FF)
     - --
     - 0 router
     - 144 touched (0.31%)
     - 94,716 core
   * - 016
     - lane
     - 2ace454, ``make signoff`` from a clean checkout
     - GDS and views, then sign-off PASS (28 passed); revision B round touches nothing, OPEN on the ``tool:`` row
     - +127.6 (SS, sign-off)
     - 0.0
     - +6.6 (FF)
     - --
     - 0 router
     - 33,258 placed
     - 11,022 core
   * - 016
     - top
     - 2ace454, ``make signoff`` from a clean checkout
     - three repair rounds without long-wire buffering, finish and GDS; sign-off PASS (29 passed)
     - +3.1 (SS, sign-off)
     - 0.0
     - +6.0 (FF)
     - 0
     - 0 router
     - 45,781 placed
     - 94,716 core
   * - 017
     - lane
     - 27823b8, ``make signoff`` from a clean checkout
     - GDS and views, byte for byte run 016's database; sign-off PASS (28 passed); revision B round touches nothing, OPEN on the ``tool:`` row
     - +127.6 (SS, sign-off)
     - 0.0
     - +6.6 (FF)
     - --
     - 0 router
     - 33,258 placed
     - 11,022 core
   * - 017
     - top
     - 27823b8, ``make signoff`` from a clean checkout
     - fixed RTL: three repair rounds, finish and GDS; sign-off PASS (29 passed); pin order moved
     - +5.9 (SS, sign-off)
     - 0.0
     - +5.9 (FF)
     - 0
     - 0 router
     - 46,065 placed
     - 94,716 core
   * - 017
     - top, revision B
     - 27823b8, ``make signoff`` from a clean checkout
     - ECO rounds 1 and 2 on 017's top; sign-off FAIL on setup (28 passed), ``din_data[86]`` into ``u_lane3``
     - -15.3 (SS, sign-off, 986.43 ps)
     - -20.6
     - +5.8 (FF)
     - --
     - 0 router
     - 201 touched (0.44%)
     - 94,716 core
   * - 018
     - top, revision B
     - 80c4c24, make on copies of run 017's databases
     - ECO round 1 with series buffers taken out, round 2 touches nothing; sign-off OPEN (29 passed; open: levels, from the lane's ``tool:`` row)
     - +12.3 (SS, sign-off, 986.43 ps)
     - 0.0
     - +5.7 (FF)
     - --
     - 0 router
     - 171 touched (0.37%)
     - 94,716 core
   * - 019
     - lane
     - 9767bb6, ``make signoff`` from a clean checkout (release 1.0)
     - GDS and views, byte for byte run 017's database; sign-off PASS (28 passed); revision B round touches nothing, OPEN on the ``tool:`` rows (27 passed)
     - +127.6 (SS, sign-off)
     - 0.0
     - +6.6 (FF)
     - --
     - 0 router
     - 33,258 placed
     - 11,022 core
   * - 019
     - top
     - 9767bb6, ``make signoff`` from a clean checkout (release 1.0)
     - three repair rounds, finish and GDS, byte for byte run 017's database; sign-off PASS (29 passed); pin order passes
     - +5.9 (SS, sign-off)
     - 0.0
     - +5.9 (FF)
     - 0
     - 0 router
     - 46,065 placed
     - 94,716 core
   * - 019
     - top, revision B
     - 9767bb6, ``make signoff`` from a clean checkout (release 1.0)
     - ECO round 1 with series buffers taken out, round 2 touches nothing, byte for byte run 018's database; sign-off OPEN (29 passed; open: levels, from the lane's ``tool:`` row)
     - +12.3 (SS, sign-off, 986.43 ps)
     - 0.0
     - +5.7 (FF)
     - --
     - 0 router
     - 171 touched (0.37%)
     - 94,716 core
   * - 020a
     - top, revision B
     - scratch clone on run 019's databases, first round only
     - clock balance, series buffers, repeaters on long routes; flat timing fails at SS, port registers within 30 ps
     - -92.6 (SS, flat, 986.43 ps)
     - -1,157.7
     - +6.4 (FF, flat)
     - --
     - 0 router
     - 296 touched
     - 94,716 core
   * - 020d
     - top, revision B
     - scratch clone on run 019's databases, first round only
     - clock balance with the last delay buffer of each chain kept, series buffers, 8 channel buffers moved; best flat setup of run 020
     - -36.1 (SS, flat, 986.43 ps)
     - -301.7
     - +6.3 (FF, flat)
     - --
     - 0 router
     - 236 touched
     - 94,716 core
   * - 020g
     - top, revision B
     - scratch clone on run 019's databases, the committed first round
     - clock balance and series buffers
     - -36.1 (SS, flat, 986.43 ps)
     - -352.0
     - +6.3 (FF, flat)
     - --
     - 0 router
     - 232 touched
     - 94,716 core
   * - 021
     - lane
     - 130c890, ``make signoff`` from a clean checkout (release 1.1)
     - GDS and views, byte for byte run 019's database; sign-off PASS (28 passed); revision B round touches nothing, OPEN on the ``tool:`` rows (27 passed)
     - +127.6 (SS, sign-off)
     - 0.0
     - +6.6 (FF)
     - --
     - 0 router
     - 33,258 placed
     - 11,022 core
   * - 021
     - top
     - 130c890, ``make signoff`` from a clean checkout (release 1.1)
     - three repair rounds, finish and GDS, byte for byte run 019's database; sign-off PASS (29 passed); pin order passes
     - +5.9 (SS, sign-off)
     - 0.0
     - +5.9 (FF)
     - 0
     - 0 router
     - 46,065 placed
     - 94,716 core
   * - 021
     - top, revision B
     - 130c890, ``make signoff`` from a clean checkout (release 1.1)
     - one ECO round with the clock balance, byte for byte 020g's; sign-off OPEN (28 passed; open: slack on setup at SS, levels); flat timing -36.1 ps at SS, port registers within 30 ps; hand-off of revision B
     - -28.8 (SS, sign-off, 986.43 ps)
     - -246.9
     - +5.7 (FF)
     - --
     - 0 router
     - 232 touched (0.50%)
     - 94,716 core
   * - 022
     - lane, revision B
     - commits da15841 and a604b36, copies of run 021's databases
     - budgets from the routed top; ECO round takes 105 hold buffers off, 17 resized, 102 Vt swaps; trial sign-off PASS (29 passed)
     - +16.8 (SS, sign-off, 986.43 ps)
     - 0.0
     - +6.5 (FF)
     - --
     - 283 router, checker as revision A; DRC pass
     - 224 touched (0.68%)
     - 11,022 core
   * - 022
     - top, revision B
     - commits da15841 and a604b36, copies of run 021's databases
     - one ECO round on the lane's new views (clock balance, 20 series buffers, 14 hold buffers, Vt); flat timing passes, func SS +4.9 ps
     - +18.7 (SS, round's own, 986.43 ps)
     - 0.0
     - +5.7 (FF)
     - --
     - 0 router
     - 60 touched (0.13%)
     - 94,716 core
   * - 023
     - top, revision A
     - 0d6e742, ``make signoff`` from a clean checkout
     - the solver's per-chain swap wait; SIGNOFF PASS txeq_top, 29 passed; flat timing and the pin order fail
     - +5.6 (SS)
     - 0.0
     - +6.0 (FF)
     - --
     - DRC pass
     - --
     - 94,716 core
   * - 023
     - top, revision B
     - 0d6e742, ``make signoff`` from a clean checkout
     - one round on the new top (clock balance, 26 series buffers, Vt); lane master from revision B's LEF, macros pass; SIGNOFF FAIL on slack; flat func SS -26.1 ps
     - -10.4 (SS, sign-off, 986.43 ps)
     - -10.4
     - +6.1 (FF)
     - --
     - DRC pass
     - 67 touched (0.14%)
     - 94,716 core
   * - 024
     - lane, both revisions
     - 0def156, ``make signoff`` from a clean checkout
     - databases and views byte for byte as runs 017 to 023; SIGNOFF PASS txeq_lane, 28 passed; SIGNOFF PASS txeq_lane_revb, 29 passed (one round, 224 instances)
     - +127.6 (SS); revision B +16.8 (SS, 986.43 ps)
     - 0.0
     - +6.6 (FF)
     - --
     - DRC pass
     - revision B 224 touched (0.67%)
     - 11,022 core
   * - 024
     - top, revision A
     - 0def156, ``make signoff`` from a clean checkout
     - first layout of the current RTL; SIGNOFF OPEN txeq_top, 28 passed, open goals (update time); flat timing fails (-38.0 ps); pin order and md5 sums written again from it
     - +1.0 (SS)
     - 0.0
     - +6.0 (FF)
     - --
     - DRC pass
     - --
     - 94,716 core
   * - 024
     - top, revision B
     - 0def156, ``make signoff`` from a clean checkout
     - one round (clock balance, 48 series buffers, sizing, Vt); SIGNOFF OPEN on slack (din_data[87] into u_lane3) and goals; flat func SS -14.0 ps; a second round of 2 Vt swaps at eec3933 on a copy of the build left -15.2 ps
     - -15.2 (SS, sign-off, 986.43 ps)
     - -15.2
     - +6.0 (FF)
     - --
     - DRC pass
     - 97 touched (0.21%)
     - 94,716 core
   * - 025
     - top, revision A
     - 5dd6a1a, trial on run 024's ``postroute3.odb`` at 8 threads
     - clock balance round (``u_lane3`` -15 ps, ``u_lane2`` +10 ps at SS, 13 series buffers); flat func SS -15.7 ps, port registers 48.1 / 40.9 ps; a second trial with four shifts read -17.7 ps and 54.6 ps
     - +13.8 (SS)
     - 0.0
     - +6.1 (FF)
     - --
     - 0 router violations
     - 39 touched
     - 94,716 core
   * - 025
     - top, revision B
     - 5dd6a1a, ``make LEVEL=txeq_top eco`` on the trial's finished database
     - two rounds; flat func SS -1.9 ps, port registers 23.2 / 27.1 ps
     - -2.3 (SS, rounds' own timing, 986.43 ps)
     - --
     - +5.8 (FF)
     - --
     - 0 router violations
     - 100 touched (0.21%)
     - 94,716 core
   * - 026
     - both levels
     - 350a0cc, ``make signoff`` from a clean checkout
     - stopped in the top's second repair round; lane PASS at both revisions, byte for byte as run 024; the top's tree differs from run 024's in two cells' orientation
     - +127.6 (lane, SS); top first repair round -63.7 (SS)
     - --
     - +6.6 (lane, FF)
     - --
     - lane DRC pass
     - --
     - --
   * - 027
     - lane, both revisions
     - 3c03571, ``make signoff`` from a clean checkout
     - databases and views byte for byte as runs 017 to 026; SIGNOFF PASS txeq_lane, 28 passed; SIGNOFF PASS txeq_lane_revb, 29 passed
     - +127.6 (SS); revision B +16.8 (SS, 986.43 ps)
     - 0.0
     - +6.6 (FF)
     - --
     - DRC pass
     - revision B 224 touched (0.67%)
     - 11,022 core
   * - 027
     - top, revision A
     - 3c03571, ``make signoff`` from a clean checkout
     - tree as run 026 (two cells flipped against run 024); three repair rounds and the balance round (32 instances); SIGNOFF OPEN txeq_top, 28 passed, open goals (update time); flat func SS -12.6 ps, port registers 50.0 / 40.2 ps; md5 sums written again from it
     - +8.8 (SS)
     - 0.0
     - +6.0 (FF)
     - --
     - DRC pass
     - 32 touched by the balance round
     - 94,716 core
   * - 027
     - top, revision B
     - 3c03571, ``make signoff`` from a clean checkout
     - two rounds (clock balance, 28 series buffers, 5 added, sizing, Vt; the second touched nothing); setup met; SIGNOFF FAIL only on the pending row of run 024's miss (removed at 57699ea) and open on goals; flat func SS -1.6 ps, port registers 24.8 / 26.9 ps
     - +12.1 (SS, sign-off, 986.43 ps)
     - 0.0
     - +6.0 (FF)
     - --
     - DRC pass
     - 57 touched (0.12%)
     - 94,716 core

The records:

- ``001-first-synthesis.rst``: cell counts at each tap count and the choice of four taps.
- ``002-lane-placement.rst``: the lane's din port fix and its placement at four taps.
- ``003-top-placement.rst``: the accumulator's size, the top's floorplans and placements.
- ``004-lane-backend.rst``: the lane's clock tree, routing, GDS and sign-off of timing and layout.
- ``005-lane-backend-second-pass.rst``: the lane's planned SRAM clock, split clock gates, repair margins, final report and views.
- ``006-top-backend.rst``: the top's lane trunk and clock balance, placement on the global route, routing and GDS.
- ``007-integration-checks.rst``: the first whole sign-off of the lane, its IR feed points and the own checks.
- ``008-revb-eco-lane.rst``: revision B of the lane by ECO round, its sign-off and the touched-share check.
- ``009-top-routed.rst``: the routed top, its first whole sign-off run, the causes of its failures, repair on extracted routes and the repeaters on the samples out.
- ``010-top-register-names.rst``: where synthesis hid the names of 38 solver registers, and the fix that lets the rtl check pass.
- ``011-top-closure.rst``: repair rounds on the routed top, repeaters along long routes, port register clocks, the banks' grid and the rebuilt top.
- ``012-lane-view-slew.rst``: the lane views' input slew behind the flat miss into ``u_lane3``, the joined views, the lane trunk across the corners and the rebuild of both levels by ``make signoff``.
- ``013-lane-utilization.rst``: three attempts at the lane's utilization band on the tree stage.
- ``014-clean-signoff.rst``: ``make signoff`` from a clean checkout, the bound on flat timing, a fourth repair round and the repair rounds without long-wire buffering.
- ``015-revb-sizing.rst``: the top's revision B round with sizing after Vt swaps, and its sign-off.
- ``016-clean-signoff-revb.rst``: ``make signoff`` with revision B from a clean checkout, the solver fix found beside it and the routing stage's rip-up rounds.
- ``017-release-signoff.rst``: ``make signoff`` of the fixed RTL from a clean checkout, the top's moved pin order and revision B's miss on the inputs into ``u_lane3``.
- ``018-revb-series-buffers.rst``: the top's revision B round with series buffers taken out, its sign-off, checks and the hand-off of revision B.
- ``019-release-signoff.rst``: ``make signoff`` of release 1.0 from a clean checkout, compared with the README.
- ``020-revb-flat-balance.rst``: revision B's rounds judged by flat timing, the clock balance of the lanes and the top, and the bound on the din bus into ``u_lane3``.
- ``021-release-signoff.rst``: ``make signoff`` of release 1.1 from a clean checkout, revision B's clock insertion and its hand-off.
- ``022-revb-lane-budgets.rst``: the lane's revision B budgets from the routed top, the lane's ECO round, the top's round on its views, flat timing passing, the crossings' wires and the views' clock arcs.
- ``023-swap-wait-signoff.rst``: ``make signoff`` of the solver's swap-wait repair from a clean checkout, the lane master in the top's round and revision B's miss into ``u_lane3``.
- ``024-wait-records-signoff.rst``: ``make signoff`` of the current RTL from a clean checkout, revision A's pin order and sums written again, the cause of run 023's revision B miss and the top's second ECO round, and the hand-offs.
- ``025-reva-balance.rst``: the clock balance round of the top's revision A, its two trials on run 024's routes and revision B after it.
- ``026-balance-signoff-partial.rst``: ``make signoff`` with the balance round, stopped in the top's build, and the top's tree that differed from run 024's.
- ``027-balance-signoff.rst``: ``make signoff`` with the top's revision A balance round from a clean checkout: flat timing of revision A back within its listed figures, revision B of the top, the hand-offs and revision A's sums.

Runs 002a, 002b and 003a were made on the RTL before commit 81070c8 and
before the tap count was set, so their commit is given as the first RTL.
Area is the core area of the floorplan, or the synthesized cell area for
run 001.
