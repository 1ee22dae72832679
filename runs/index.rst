Runs
====

Each run that decided something has a record beside this page.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty, with ideal clocks up to placement and propagated clocks from the clock tree on; hold is at FF where a run has a tree.
Parasitics are estimated from placement or taken from the global router up to S8 and T8, and extracted from the routed wires from S9 and T9 on.
Overflow is the global router's congestion figure, and the DRC column gives the detailed router's markers.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - S1
     - ``zrb_slice``
     - work tree of 20:59, RBQ_DEPTH 16
     - placement
     - -565
     - -1,034
     - +18.7
     - not measured
     - not routed
     - die 167.1 x 145.5 um, 52,780 cells
   * - S2
     - ``zrb_slice``
     - work tree of 22:55, RBQ_DEPTH 16
     - placement
     - -61.6
     - -3.7
     - +21.0
     - 519 (H 7, V 8 on the worst edge)
     - not routed
     - die 163.9 x 142.0 um, 58,951 placed cells
   * - S3
     - ``zrb_slice``
     - commit a630950, RBQ_DEPTH 8, clean checkout through CI
     - placement
     - -39.8
     - -3.9
     - +19.8
     - not measured
     - not routed
     - die 162.1 x 140.1 um, 45,826 cells synthesized, 56,006 placed
   * - S7
     - ``zrb_slice``
     - commit 7042c12, clean checkout through the CI steps
     - placement
     - -44.8
     - -2.2
     - +19.7
     - not measured
     - not routed
     - 45,798 cells synthesized
   * - T1
     - ``zrb_top``
     - work tree of 22:30, placeholder slice views
     - placement
     - -50 (top logic)
     - not recorded
     - not recorded
     - not measured
     - not routed
     - die 734.4 x 367.2 um
   * - T2
     - ``zrb_top``
     - work tree of 22:40, views of slice S1
     - placement
     - -421 (into slice pins); -83 inside the top
     - -123
     - +20.7
     - not measured
     - not routed
     - die 734.4 x 367.2 um
   * - T3
     - ``zrb_top``
     - commit a630950, views of slice S3, clean checkout through CI
     - placement
     - -3,242 (view fault, not a timing result)
     - -13,754
     - -2,884 (same fault)
     - not measured
     - not routed
     - die 717.1 x 358.6 um, 30,554 placed cells
   * - B1
     - bench
     - commit de9c1a6 less two slice fixes
     - RTL simulation
     - 1 of 9 runs passed
     -
     -
     -
     -
     -
   * - B2
     - bench
     - commit 4c01d25
     - RTL simulation
     - 10 of 10 runs pass
     -
     -
     -
     -
     -
   * - S4
     - ``zrb_slice``
     - commit 4e74806 (slice RTL), flow of 97b90c3
     - clock tree
     - -226.6
     - -69.9
     - +8.0 (FF)
     -
     - not routed
     - 62,642 cells, 77.5% of the core
   * - S5
     - ``zrb_slice``
     - as S4
     - global route
     - -234.7
     - -125.8
     - -1.0 (FF, one endpoint)
     - 0
     - not routed
     - 63,406 cells, 77.8% of the core
   * - S6
     - ``zrb_slice``
     - as S4
     - detailed route, stopped in iteration 1
     - not timed
     -
     -
     - 0
     - 32,883 after iteration 0
     - as S5
   * - T4
     - ``zrb_top``
     - commit 775da23, views of S3
     - placement
     - -84.5
     - -0.41
     - +19.5 (SS)
     - not measured
     - not routed
     - die 717.1 x 358.6 um, 29,441 cells
   * - T5
     - ``zrb_top``
     - as T4, views of S5
     - clock tree
     - -303.9
     - -49.7
     - +4.8 (FF)
     -
     - not routed
     - 33,960 cells
   * - T6
     - ``zrb_top``
     - as T5
     - global route, stopped in repair, database not saved
     - -340.2 before repair
     - -118.7
     - -47.8 (FF, before repair)
     - 735 (M3 only)
     - not routed
     - as T5
   * - F1
     - both, flat
     - S3 and T4
     - placement, ideal clocks
     - -61.1
     - -0.64
     - -4.2 (FF)
     -
     -
     -
   * - F2
     - both, flat
     - S5 and T5
     - clock trees
     - -397.4
     - not recorded
     - -134.2 (FF)
     -
     -
     - insertion 974.8 ps, skew 242.1 ps
   * - M1
     - bench
     - commit b733420
     - RTL simulation, mutants, coverage
     - 11 of 11 runs pass
     -
     -
     -
     -
     - mutants top 29/30 and 16/20, slice 28/30 and 16/20
   * - S8
     - ``zrb_slice``
     - commit d59a61b (RTL freeze), flow of 673fc57 and later
     - detailed route: 2 markers at the end of the bounded run (3 h 53 min), then the stage stopped in fill placement (DPL-0050) without saving
     - -129.9 placed; -225.7 tree; -261.6 global route
     - -49.4; -128.6; not recorded
     - +6.9 (FF, tree); -32.0 (FF, global route)
     - 0
     - 31,601 / 6,970 / 6,146 / 436 / 106 after iterations 0 to 4; 2 at the end
     - 52,164 placed cells, 56,297 at global route, 63.6% of the free core
   * - T7
     - ``zrb_top``
     - commit d59a61b, views of S5
     - clock tree
     - -113.2 placed; -266.2 tree
     - -0.73; -42.8
     - +10.0 (FF)
     -
     - not routed
     - 33,300 cells
   * - T8
     - ``zrb_top``
     - as T7, flow of 673fc57 and later
     - detailed route (iteration 1 running at the last record)
     - -400.3 (global route)
     - -109.4
     - -36.1 (FF, one endpoint)
     - 528 (M3 245, M6 241, M7 42)
     - 16,601 after iteration 0
     - 33,390 cells
   * - F3
     - flat
     - S8 and T8 at global route
     - flat timing, global-route parasitics
     - -237.6
     - -705.9
     - -106.4 (SS), -82.9 (FF)
     -
     -
     - insertion 920.2 ps, skew 196.9 ps
   * - M2
     - bench
     - commit d59a61b
     - RTL simulation, mutants, coverage
     - every item passes at both levels
     -
     -
     -
     -
     - four-state reset check 26 of 26
   * - C3
     - CI
     - clean clone of d59a61b, 4 threads a stage
     - ``make ci``
     - 9 of 9 steps pass
     -
     -
     -
     -
     - 3,014 s
   * - S9
     - ``zrb_slice``
     - commit d59a61b, flow of 5429748 to b75d788
     - detailed route, VT-swap ECO, final database and GDS; routed timing ECO unfinished
     - -233.9 (func SS, extracted)
     - -170.3
     - -24.2 (FF, 13 endpoints)
     - 0
     - 2 (one clock net)
     - 118,177 cells with fill, 20,131 LVT
   * - T9
     - ``zrb_top``
     - commit d59a61b, views of S5, flow of 5429748 to 865a38a
     - detailed route, reroute ECO, final database and GDS with the slice's layout
     - -366.9 (SS, extracted)
     - -89.7
     - -14.7 (FF, one endpoint)
     - 528 (T8)
     - 45 after the route, 44 after the ECO (one net over ``u_slice2``)
     - 282,663 cells with fill

   * - S10
     - ``zrb_slice``
     - commit d59a61b, flow of b04d199, clean build folder
     - detailed route, VT-swap ECO, final database and GDS, full sign-off (FAIL: clocks, structure's stale row; open: slack, electrical)
     - -211.6 (global route); -191.5 (func SS, extracted)
     - -80.0
     - -8.2 (FF, 6 endpoints)
     - 0
     - 0 after iteration 13 (1 h 39 min)
     - 121,937 cells with fill, 20,522 LVT
   * - T10a
     - ``zrb_top``
     - commit b04d199, views of S10's tree database
     - global route
     - -29.0 placed; -349.5 tree; -440.2 global route
     -
     - -30.0 (FF, global route)
     -
     - not routed
     -
   * - T10
     - ``zrb_top``
     - commit b04d199, views of S10's global route, flow of e930b4e and later
     - detailed route, ECO (extraction only), final database and GDS with S10's layout, full sign-off (FAIL: routing, ir, lvs, slack, clocks, electrical, levels)
     - -71.0 placed; -382.6 global route; -359.8 (SS, extracted)
     - -99.1
     - -29.9 (FF, 72 endpoints)
     - 0
     - 30 (three nets across partitions)
     - 299,645 cells with fill, 8,104 LVT
   * - F4
     - flat
     - S10 and T10, routed and extracted
     - flat timing
     - -302.1
     - -392.1
     - -115.5 (SS), -76.6 (FF)
     -
     -
     - insertion 819.4 ps, skew 318.9 ps
   * - C4
     - CI
     - clean clone of 170d645, 8 threads a stage
     - ``bash .ci/run``
     - 9 of 9 steps pass
     -
     -
     -
     -
     - 1,534 s
   * - M3
     - bench
     - commits 3351974 and fddcf71
     - RTL simulation, mutants, coverage
     - 11 of 11 runs pass at both levels
     -
     -
     -
     -
     - mutants top 29/30 and 19/20, slice 28/30 and 20/20
   * - T11
     - ``zrb_top``
     - commit b04d199, views of S10's global route, flow of 36c55cf
     - detailed route, ECO (extraction only), final database and GDS, full sign-off
     - -30.1 placed; -379.0 global route; -371.3 (SS, extracted); -354.8 (sign-off)
     - -95.2
     - -0.7 (FF, 3 endpoints); met in sign-off
     - 0
     - 0
     - cells 283,481 with fill; static drop 2.39% VDD, 1.49% VSS
   * - S11
     - ``zrb_slice``
     - commit d59a61b, S10's VT-swap database, flow of 8c197b0
     - routed ECO: repairs, useful skew (334 clock buffers) and 556 hold buffers; incremental route stopped with DRT-1231, full reroute stopped after 1 h 35 min
     - -156.6 (global-route estimate, before routing)
     -
     - -27.1 (FF, estimate, one endpoint after the scan-port buffers)
     -
     - 12,357 in the third pass when stopped
     - no final database
   * - F5
     - flat
     - S10 and T11, routed and extracted
     - flat timing
     - -294.2
     - -361.1
     - -86.4 (SS), -57.2 (FF)
     -
     -
     - insertion 717.7 ps, skew 211.0 ps
   * - C5
     - CI
     - clean clone of df0d236, 8 threads a stage
     - ``bash .ci/run``
     - 9 of 9 steps pass
     -
     -
     -
     -
     - 1,552 s
   * - C6
     - CI
     - clean clone of ba2de04, 8 threads a stage
     - ``bash .ci/run``
     - 9 of 9 steps pass
     -
     -
     -
     -
     - 1,308 s
   * - S12
     - ``zrb_slice``
     - commit c113734 (RTL fixes of RV-13), flow of 0cfe2da, empty build folder
     - global route (not routed)
     - -127.8 placed; -166.2 tree; -348.1 global route before repair, -153.0 at the end of the global-route stage
     - -22.8 placed; -111.6 tree; -42.2 global route
     - +17.8 (FF, tree); -17.2 (FF, global route, 3 endpoints)
     - 0
     - not routed
     - 50,695 cells synthesized, 57,621 placed, 76% of the core
   * - T12a
     - ``zrb_top``
     - commit c113734 (RTL fixes of RV-14), views of S12's placement
     - placement
     - -50.6
     - -0.5
     - +21.0
     -
     - not routed
     - 31,193 placed cells
   * - T12
     - ``zrb_top``
     - commit c113734, views of S12's tree database
     - global route (not routed)
     - -38.2 placed (8 endpoints, into the slices' fill and request pins); -192.6 tree; -358.8 global route
     - -0.2 placed; -14.5 tree; -99.3 global route
     - +20.7 placed; +5.0 (FF, global route)
     - 0
     - not routed
     - 31,083 placed cells
   * - C7
     - CI
     - clean clone of 0cfe2da, 8 threads a stage
     - ``bash .ci/run``
     - 9 of 9 steps pass, beside the S12 and T12 runs
     -
     -
     -
     -
     - 4,057 s
   * - T12 route
     - ``zrb_top``
     - T12's global-route database, flow of 0cfe2da
     - detailed route and extraction (no final database: it waits for S12's GDS)
     - -192.4 extracted (1,995 endpoints, the fill id broadcast into ``u_slice4``)
     - -90.8 extracted
     - -1.8 (FF, extracted, 6 endpoints)
     - 0
     - 0 after 7 iterations, 2 h 13 min at 4 threads
     - 286,491 cells with fill
   * - T13a, T13b
     - ``zrb_top``
     - T12's inputs, copies at the channel mouths
     - tree (T13a); global route stopped (T13b)
     - -195.2 tree (copy clocked at 820.2 ps); T13b's global router dropped the clock rule net by net
     - -6.7 tree
     - -21.2 (FF, T13a tree)
     -
     - not routed
     -
   * - T13
     - ``zrb_top``
     - T12's inputs, copies at the mouths with own clock branches, commit 47800f3
     - global route
     - -171.5 tree; -240.6 global route
     - -6.4 tree; -71.1 global route
     - +9.0 (FF, tree); -9.4 (FF, global route, 1 endpoint)
     - 1,013
     - not routed
     - 35,625 cells at the tree, 35,868 at global route
   * - T13c
     - ``zrb_top``
     - T13 with a buffer on each copy's D at its channel's spine end
     - global route (stopped in repair)
     - -171.5 tree
     - -5.9 tree
     - +9.0 (FF, tree)
     - 1,038
     - not routed
     -
   * - T13d
     - ``zrb_top``
     - T13c with chain heads near their ``scan_in`` ports, commit 1134e5b
     - global route; detailed route stopped with the session in iteration 1
     - -171.5 tree; -296.2 global route (``rb_rst_n`` into the copies' reset)
     - -6.1 tree; -69.9 global route
     - -9.1 (FF, global route, 1 endpoint)
     - 0
     - 19,104 after iteration 0 (37 min 53 s at 4 threads), then stopped
     - 35,980 cells at global route
   * - C8
     - CI
     - clean clone of 1134e5b, 8 threads a stage, at the lowest CPU priority
     - ``bash .ci/run``
     - 9 of 9 steps pass, beside the S12, T13c and T13d runs
     -
     -
     -
     -
     - 4,441 s
   * - S12 route
     - ``zrb_slice``
     - S12's global-route database, flow of 0cfe2da, 11 threads
     - detailed route stopped with the session in iteration 9
     - -153.0 (global route)
     - -42.2 (global route)
     - -17.2 (FF, global route)
     - 0
     - 47,515 / 14,852 / 13,125 / 2,074 / 702 / 385 / 299 / 278 / 266 after iterations 0 to 8, 220 at 70% of iteration 9 (5 h 40 min)
     - 65,544 cells, 80.7% of the core
   * - S13
     - ``zrb_slice``
     - commit f8e15cd (RTL of c113734, outline derived at 52%), empty build folder
     - global route; detailed route stopped in iteration 1
     - -124.2 placed; -231.2 tree; -324.7 global route before repair, -110.0 at the end of the global-route stage
     - -22.7 placed; -107.4 tree; -22.0 global route
     - +17.5 (FF, tree); -15.0 (FF, global route, 3 endpoints)
     - 0
     - 39,682 after iteration 0, then stopped
     - 57,649 placed cells; 65,138 at global route, 77.1% of the core
   * - T14
     - ``zrb_top``
     - commit f8e15cd (die 730.08 x 365.04 um), views of S13's tree database, 4 threads
     - detailed route and extraction (no final database: it waits for the slice's GDS)
     - -35.9 placed; -158.1 tree; -260.5 global route; -212.4 extracted (2,044 endpoints, the fill id broadcast into ``u_slice4``)
     - -0.1 placed; -47.3 tree; -134.0 global route; -129.8 extracted
     - +7.3 (FF, global route); +21.1 SS and +1.3 FF extracted
     - 0
     - 0 after 7 iterations, 2 h 7 min
     - 290,317 cells with fill, 10,307 LVT
   * - M4
     - both levels
     - commit e57c446 (RTL of RV-15 and RV-16)
     - ``signoff run --only lock,design,bench,mutants,coverage`` at each level
     - bench passes at both levels; 8.000 test and 2.000 readback quads a cycle, hit latency 9 cycles
     -
     -
     -
     -
     - mutants: slice 27 of 30, top 29 of 30; coverage 100% of lines at both levels
   * - C9
     - CI
     - clean clone of adc9c2c (RTL of RV-15 and RV-16), 8 threads a stage
     - ``bash .ci/run``
     - 9 of 9 steps pass
     -
     -
     -
     -
     - 4,073 s
   * - S14
     - ``zrb_slice``
     - C9's placement (commit adc9c2c)
     - placement
     - -125.4 (the victim choice)
     - -0.17 (7 endpoints)
     - +19.8
     -
     - not routed
     - 51,122 cells synthesized, 57,541 placed; starting utilization 52.8%
   * - T15
     - ``zrb_top``
     - commit adc9c2c, views of S13's tree database, 4 threads
     - global route (not routed)
     - +2.2 placed; -127.6 tree; -295.3 global route (the port copy ``slice_accept[4]`` into ``u_slice4``)
     - 0 placed; -48.9 tree; -131.4 global route
     - +20.7 placed; -7.0 (FF, tree); -3.3 (FF, global route)
     - 0
     - not routed
     - 22,219 cells synthesized, 34,140 placed
   * - M5
     - both levels
     - commit bd99fe0 (RTL of b31a41a, the misses run's bank-conflict step)
     - ``signoff run --only lock,design,bench,mutants,coverage`` at each level
     - bench passes at both levels; 8.000 test and 2.000 readback quads a cycle, hit latency 9 cycles
     -
     -
     -
     -
     - mutants: slice 28 of 30, top 29 of 30; coverage 100% of lines at both levels
   * - S15
     - ``zrb_slice``
     - commit b31a41a (victim_found from an OR), layer adjustment of e9a4b46, 8 threads, 11 for the detailed route
     - detailed route, not ended at the landing
     - -69.9 placed; -188.9 tree; -302.4 global route before repair, -157.5 at the end of the global-route stage
     - -4.7 placed; -59.7 tree; -12.2 global route
     - +17.9 (FF, tree); +2.3 (FF, global route)
     - 0
     - 35,040 / 8,511 / 7,693 / 560 after iterations 0 to 3, still routing
     - 57,541 placed cells; 64,461 at global route, 76.8% of the core
   * - T16
     - ``zrb_top``
     - commit a515637 (stage registers fixed mid-half), views of S13's tree database, 4 threads
     - placement, then stopped
     - -67.7 placed (root gate enable into ``u_slice4``)
     - -0.17 placed
     - +20.7 placed
     -
     - not routed
     - 34,275 placed cells
   * - T17
     - ``zrb_top``
     - commit 46da089 (and the root gate enable copies), views of S13's tree database, 4 threads
     - first global route, then stopped in its repairs
     - +0.3 placed; -157.7 tree; -300.2 first global route, before repair
     - 0 placed; -36.6 tree; -50.7 first global route
     - -56.3 (first global route, before repair)
     - 2,465 at the first global route (1,732 on M6), around the fixed stage blocks
     - not routed
     - 34,299 placed cells
   * - S16
     - ``zrb_slice``
     - commit 0af656f (RV-17), 2 threads
     - placement
     - -44.0 (T1's loop from ``counter_address``)
     - -1.2 (134 endpoints)
     - +19.9
     -
     - not routed
     - 51,017 cells synthesized, 57,491 placed; 91.5% of flops behind clock gates
   * - M6
     - ``zrb_top``
     - commit 65f0a8f (enable copies)
     - ``signoff run --only lock,design,bench,mutants,coverage``
     - bench passes; 8 test and 2 readback quads a cycle, hit latency 9 cycles
     -
     -
     -
     -
     - mutants 29 of 30, control 19 of 20; lines 100%, branches 99.85%
   * - C10
     - CI
     - clean clone of 09eba36 (RTL of RV-17 and the enable copies), 8 threads a stage
     - ``bash .ci/run``, stopped in the top's placement
     - function checks of both levels, slice placement (-44.0), flow check and early sign-off of the slice pass
     -
     -
     -
     -
     - function slice 1,689 s, top 2,312 s; slice placement 3,567 s
   * - C11
     - CI
     - clean clone of ac3f521, 8 threads a stage
     - ``bash .ci/run``
     - 9 of 9 steps pass; top placed -111.4 (``u_clock.open_copy[0]`` into ``u_slice0``)
     - top placed -1.4
     -
     -
     -
     - 5,261 s
   * - T18
     - ``zrb_top``
     - work tree on db2b215 (copies fixed in the edge band, not committed), views of C11's slice placement, 4 threads
     - placement
     - -403.3 (``u_slice3`` into ``u_clock.open_copy[5]``)
     - -35.3
     - +20.8
     -
     - not routed
     - 34,698 placed cells
   * - T19
     - ``zrb_top``
     - commit fec6072 (channel repeaters on the copies' mask paths), views of C11's slice placement, 4 threads
     - tree, then stopped
     - -49.5 placed (``u_slice3`` into ``u_evict.u_arbiter.above_q[7]``); -97.8 tree
     - -1.06 placed (69 endpoints); -42.7 tree
     - +20.7 placed; -90.1 (FF, tree, after 9,541 hold buffers against the placement views)
     -
     - not routed
     - 34,432 placed cells
   * - T20
     - ``zrb_top``
     - commit fec6072, views of S17's global-route database, 4 threads
     - global route, then stopped
     - -0.0 placed; -103.0 tree; -243.6 at the end of the global-route stage (``slice_accept[4]`` into ``u_slice4``)
     - 0 placed; -59.4 tree; -101.5 global route
     - +9.4 (FF, tree); -6.8 (FF, global route, 31 endpoints)
     - 0
     - not routed
     - 38,740 cells after the tree, 39,095 at global route
   * - S17
     - ``zrb_slice``
     - commit db2b215 (RTL of RV-17), 10 threads, 11 for the detailed route
     - final database, extraction, GDS, views and sign-off (OPEN on slack, clocks and electrical; route 13,806 s)
     - -44.0 placed; -269.2 tree; -295.9 global route before repair, -173.2 at the end of the global-route stage; -146.0 routed and extracted, after the VT-swap ECO
     - -1.16 placed; -132.8 tree; -18.6 global route; -29.4 extracted (1,004 endpoints)
     - +14.5 (FF, tree); +6.0 (FF, global route); -2.6 (FF, extracted, 2 endpoints)
     - 0
     - 0 after iteration 9 (33,943 after iteration 0)
     - 57,491 placed cells; 64,352 at global route, 76.9% of the core
   * - C12
     - CI
     - clean clone of fec6072, 8 threads a stage, lowest CPU priority beside S17's route
     - ``bash .ci/run``
     - 9 of 9 steps pass; slice placed -44.0, top placed -49.5 (``u_slice3`` into ``u_evict.u_arbiter.above_q[7]``)
     - slice -1.16, top -1.06 placed
     -
     -
     -
     - 4,229 s; mutants 28 of 30 (slice), 29 of 30 (top)
   * - T21
     - ``zrb_top``
     - commit fec6072, views of S17's final database, 8 threads
     - final database, GDS and sign-off (OPEN on slack, electrical, IR drop and clocks)
     - +1.1 placed; -103.1 tree; -188.2 at the end of the global-route stage; -161.8 routed and extracted (``fill_id[1]`` into ``u_slice4``); -166.3 in sign-off
     - 0 placed; -59.5 tree; -121.4 global route; -96.4 extracted (1,802 endpoints)
     - +7.4 (FF, tree); +6.2 (FF, global route); +3.2 (FF, extracted)
     - 0
     - 0 after iteration 7 (22,291 after iteration 0)
     - 38,040 cells at global route; 292,261 instances with fill
   * - F6
     - flat
     - S17 and T21, routed and extracted
     - flat timing
     - -141.2
     - -280.3
     - -58.7 (SS), -34.8 (FF)
     -
     -
     - insertion 663.1 ps, skew 152.7 ps
   * - S18
     - ``zrb_slice``
     - RTL of RV-19 (commit cf34c3d; built from an export of b546562 with the change, whose comment differed), 4 threads
     - detailed route, stopped in iteration 1; routed again at 10 threads, killed by the kernel's out-of-memory killer in iteration 9 after 3 h 55 min, no routed database
     - -20.3 placed; -182.2 tree; -75.0 at the end of the global-route stage
     - -0.11 placed; -57.9 tree; -9.2 global route
     - +14.9 (FF, tree); -37.6 (FF, global route, 4 endpoints)
     - 0
     - 32,224 after iteration 0 (6 and 10 threads), 26 after iteration 8
     - 57,461 placed cells; 64,626 at global route, 77.1% of the core
   * - C13
     - CI
     - clean clone of b546562 with the RTL change of RV-19, lowest CPU priority beside T21's sign-off
     - ``bash .ci/run``
     - 9 of 9 steps pass; slice placed -20.3, top placed -15.4
     - slice -0.11, top -0.11 placed
     -
     -
     -
     - 2,807 s; mutants 28 of 30 (slice), 29 of 30 (top)
   * - C14
     - CI
     - clean clone of 5d2b4e8 (RTL of RV-19 and this pass's records), lowest CPU priority beside a DRC draw and S18's route
     - ``bash .ci/run``
     - 9 of 9 steps pass; slice placed -20.3, top placed -15.4
     - slice -0.11, top -0.11 placed
     -
     -
     -
     - 2,997 s; mutants 28 of 30 (slice), 29 of 30 (top)

   * - G1 to G5
     - ``zrb_slice``
     - S18's placed database; clock gates cloned to their registers (``runs/trials/gate_clones.tcl``), 4 threads
     - tree (G1, G2, G5), global route (G3, G4)
     - tree -281.5 (G3), -207.9 (G4), -231.2 (G5); -309.4 (G3) and -256.1 (G4) at global route before repair
     - tree -64.3 (G3), -49.8 (G4); -148.4 (G3), -152.1 (G4) before repair
     - +15.8 to +18.8 (tree); -59.0 (G4, global route before repair)
     - 0
     - not routed
     - G1 and G2 failed legal placement (DPL-0036); 1,415 to 2,020 clock gates
   * - G6
     - ``zrb_slice``
     - S18's placed database; every SRAM clock buffer fed again from measured arrivals, 4 threads
     - global route
     - -182.2 tree; -114.8 at the end of the global-route stage
     - -60.1 tree; -13.7 global route
     - +8.9 (FF, global route, none failing)
     - 0
     - not routed
     - SRAM clock pins at SS 353.3 to 399.2 ps against the registers' mean of 377.8 ps
   * - G7
     - ``zrb_slice``
     - S18's placed database; only the counter macros' clock buffers fed again (commit 94c0fc8's tree), 4 threads
     - global route
     - -182.2 tree (as S18); -129.4 at the end of the global-route stage
     - -16.7 global route
     - -14.2 (FF, global route, 20 endpoints into bank 0's depth macro)
     - 0
     - not routed
     - bank macros' clock pins 376.7 to 472.1 ps at SS
   * - T23
     - ``zrb_top``
     - commit 3dff040's flow (edge rows removed, clk_fab leaves split) against S17's final views, 4 threads
     - GDS; the top's sign-off checks ir, clocks, electrical and slack (1,571 s at 6 cores)
     - +7.0 placed; -98.9 tree; -231.5 at the end of the global-route stage
     - 0.0 placed; -40.4 tree; -65.7 global route
     - +0.6 (FF, tree); -2.7 (FF, global route, 2 endpoints)
     - 0
     - 0 after iteration 8 (22,333 after iteration 0)
     - floorplan to final database in 2 h 40 min; IR 1.48% VDD, 1.62% VSS; sign-off setup -138.7 SS, hold -1.6 FF (3 endpoints); clock-pin slew 160.8 ps at TT
   * - D1
     - ``zrb_slice``
     - S17's final GDS; the flow's KLayout deck cut to its M4 rules (run-time copy), 2 threads
     - DRC diagnostic, 5 min 28 s
     -
     -
     -
     -
     - M4.S.2 66 (all at bank 3's depth macro), M4.S.3 131, M4.S.4 55, M4.S.5 10,312
     -
   * - H1
     - both
     - S17's and T21's final databases; single-corner sessions, 1 thread
     - analysis of F6's hold at the rasterizer inputs
     -
     -
     - ``rz3_quad_data[155]``: flat -58.7, joined +21.5, top against the view +95.6, without driving cells +56.3 (SS)
     -
     -
     -
   * - T23c
     - ``zrb_top``
     - T23's placed database, the clock-leaf split at the clock-net repair's wire buffers (commit 1040baf), 4 threads
     - tree
     - -98.9 tree
     - -40.4 tree
     -
     -
     - not routed
     - worst clock-pin slew at the tree stage 45.2 ps (T23: 148.1 ps); 22 split buffers
   * - F7
     - flat
     - S17's and T21's final netlists and sign-off parasitics, stitched into one SPEF a corner (commit 3800f2f), 2 threads
     - func and shift at SS and FF, 10.5 min a corner and mode
     - -143.1 (SS, 10,830 endpoints); +112.5 (FF)
     - -382.9 (SS)
     - +16.2 (SS); -2.6 (FF, 16 endpoints, counter macros)
     -
     -
     - clk_rb insertion 685.3 ps and skew 150.4 ps at SS; shift passes (hold +18.2 SS, +3.0 FF)
   * - S19
     - ``zrb_slice``
     - RTL of RV-19; S18's synthesis and floorplan, commit 94c0fc8's grid and tree, 6 threads
     - global route (3,352 s), saved for the detailed route
     - -49.8 placed; -167.9 tree; -84.7 at the end of the global-route stage
     - -0.80 placed; -73.5 tree; -16.3 global route
     - +17.4 (FF, tree); -15.1 (FF, global route, 6 endpoints into bank 3's stencil macro)
     - 0
     - not routed
     - grid offset 0.924 um; counter macros' clock on the registers' mean
   * - C15
     - CI
     - clean clone of a6f3f4b, lowest CPU priority beside T23, S19 and G7
     - ``bash .ci/run``
     - 9 of 9 steps pass; slice placed -49.8, top placed -8.9
     -
     -
     -
     -
     - 3,647 s; mutants and coverage pass at both levels
   * - M7
     - both
     - RV-25 to RV-27 (commit 34aa365)
     - ``signoff run --only lock,design,bench,mutants,coverage``, 3 and 2 jobs
     - all pass; bench 12 runs at each level
     -
     -
     -
     -
     - mutants: top 29 of 30 (control 19 of 20), slice 28 of 30 (control 20 of 20)
   * - S20
     - ``zrb_slice``
     - RTL of RV-19, commit 61ff05a's flow from an empty folder, 8 threads
     - global route (1 h 10 min from synthesis)
     - -49.8 placed; -167.9 tree; -84.7 at the end of the global-route stage
     - -0.80 placed; -73.5 tree; -16.3 global route
     - -15.1 (FF, 6 endpoints)
     - 0
     - not routed
     - equal to S19 at every stage
   * - P1
     - ``zrb_slice``
     - S20's global-route database, detailed route iterations 0 and 1 with the marker report, 10 threads
     - detailed route, two iterations (1 h 5 min with pin access)
     -
     -
     -
     -
     - 32,211 after iteration 0, 7,576 after iteration 1
     - 22% of the markers after iteration 1 in 30 x 15 um at the mouth of bank 1's channel
   * - S21
     - ``zrb_slice``
     - RV-25 to RV-27 (commit 21650d1), 4 threads
     - global route (1 h 58 min from synthesis)
     - -67.8 placed; -239.9 tree; -142.5 at the end of the global-route stage
     - -8.06 placed; -83.8 tree; -33.3 global route
     - +18.6 (FF, global route)
     - 0
     - not routed
     - 64,313 cells; worst paths in the test pipe and tag store loops
   * - R1, R2
     - ``zrb_slice``
     - S20's tree database, global-route capacity cut in a region at bank 1's channel mouth, 5 and 6 threads
     - global route, stopped
     - R2: -659.5 before repair (S20: -240.5)
     - R2: -806.7 before repair
     -
     - 0 (R2)
     - not routed
     - R1: capacity underflow at a macro corner; R2: detours, not in the flow
   * - C16
     - CI
     - clean clone of fbe801c on a new machine, lowest CPU priority beside S20
     - ``bash .ci/run``
     - 9 of 9 steps pass
     -
     -
     -
     -
     - 2,756 s
   * - C17
     - CI
     - clean clone of 34aa365 (RV-25 to RV-27), lowest CPU priority beside R2 and P2
     - ``bash .ci/run``
     - 9 of 9 steps pass; slice placed -67.8, top placed -47.2
     -
     -
     -
     -
     - 2,494 s; mutants and coverage pass at both levels
   * - P1b, P2
     - ``zrb_slice``
     - P1b: S20's global-route database, iteration 0 only, 7 threads; P2: S20's grid database with a soft placement blockage at bank 1's channel mouth, flow from global placement and iteration 0, 8 threads
     - detailed route, iteration 0
     - P2: -41.3 placed; -216.6 tree; -247.1 at the end of the global-route stage
     - P2: -16.1 global route
     - P2: -61.9 (FF, 23 endpoints into bank 3's stencil macro)
     - 0
     - P1b 32,211; P2 33,394 after iteration 0
     - window markers 2,524 (P1b) and 550 (P2); not in the flow

   * - S21 routed
     - ``zrb_slice``
     - RV-25 to RV-27 (commit 21650d1), S21's global-route database, 10 threads
     - final, signed off (SIGNOFF OPEN: slack, clocks, electrical)
     - -137.1 (routed, extracted, after the VT-swap ECO)
     - -37.1, 1,286 endpoints
     - -1.7 (FF, 1 endpoint)
     - 0
     - 0 after 16 iterations (2 h 40 min)
     - 64,313 cells; max slew at 230 pins, port-register skew 76.0 ps
   * - T24
     - ``zrb_top``
     - commit 2af6675, views of S21's global-route database, 4 threads; ECO stage of commit 742aa3c
     - final with S21's GDS merged in
     - +2.8 placed; -101.5 tree; -235.5 global route; -185.1 routed; -121.2 after the VT-swap ECO
     - -47.1, 1,337 endpoints (after the ECO)
     - -10.4 (FF, 9 endpoints)
     - 0
     - 0
     - 6,313 cells to LVT in the ECO
   * - E1
     - ``zrb_slice``
     - S21's final database, VT swap on the extracted parasitics, 2 threads
     - ECO trial, not saved
     - -117.6
     - -19.1, 552 endpoints
     - -1.7 (FF)
     -
     -
     - 1,761 more cells to LVT; not in the flow
   * - F8
     - flat
     - S21 and T24, stitched parasitics, 2 threads
     - flat timing, both modes, SS and FF
     - -271.7 (``slice_rst_n`` into the slices' reset fanout)
     - -393.7, 9,417 endpoints
     - -11.9 (SS), -2.9 (FF)
     -
     -
     - ``clk_rb`` 696.5 ps, skew 176.8 ps; ``clk_fab`` 389.8 ps, skew 121.9 ps

   * - T24 sign-off
     - ``zrb_top``
     - T24's final database against S21's final views, commit 742aa3c
     - sign-off (SIGNOFF FAIL: rtl, and drc and clocks on stale rows of the pending list; open: slack, electrical, levels)
     - -162.0
     - -47.9, 1,389 endpoints
     - -2.9 (FF, 3 endpoints)
     - 0
     - 0 in 548 of 2,738 windows
     - max slew at 86 pins; IR 1.49% and 1.62%
   * - C18
     - CI
     - clean clone of ad8b718, lowest CPU priority beside the top's sign-off and T25
     - ``bash .ci/run``
     - 9 of 9 steps pass
     -
     -
     -
     -
     - 2,723 s
   * - C19
     - CI
     - clean clone of db512e1, lowest CPU priority beside T25
     - ``bash .ci/run``
     - 9 of 9 steps pass
     -
     -
     -
     -
     - 2,245 s
   * - S22
     - ``zrb_slice``
     - commit 8ac624f (slice flow of 742aa3c), empty build folder, 8 threads
     - final and views
     - -137.1 (as S21)
     - -37.1, 1,286 endpoints
     - +20.1 in the flow; sign-off -1.7 (FF, 1 endpoint)
     - 0
     - 0 (same counts as S21 after every iteration)
     - sign-off OPEN with S21's figures
   * - T26a
     - ``zrb_top``
     - flow of afcc50b, views of S22's global-route database, 4 threads
     - final without the slice's GDS
     - -97.6 tree; -235.3 global route; -127.7 after the VT-swap ECO
     - 1,510 endpoints (after the ECO)
     - -8.4 (FF, flow)
     - 0
     - 0
     - clock-pin slew 63.1 ps at SS at global route, 52.0 ps at TT in sign-off (``--only clocks``)
   * - T26b
     - ``zrb_top``
     - T26a with the tree and clock-slew changes of commit 8ac624f, 4 threads
     - final without the slice's GDS
     - -97.8 tree; -221.6 global route; -136.5 after the VT-swap ECO
     - 1,192 endpoints (after the ECO)
     - -9.9 (FF, flow)
     - 0
     - 0
     - clock-pin slew 46.9 ps at SS at global route, 42.2 ps at TT in sign-off (``--only clocks``)
   * - T26c
     - ``zrb_top``
     - T26b's global-route stage with a 40 ps clock-slew target, 2 threads
     - global route
     - -221.9
     -
     - -6.5 (FF, flow)
     - not read
     - not routed
     - three rounds of clock-slew repair: two upsized drivers, two buffers, one upsized driver
   * - T27
     - ``zrb_top``
     - flow of afcc50b, S22's final views, 4 threads (the build that a clean ``make signoff`` of afcc50b makes)
     - final with S22's GDS merged in
     - see :doc:`clock_slew`
     -
     -
     -
     -
     - flow -150.3 after the VT-swap ECO; sign-off ``--only clocks``: clock-pin slew 68.847 ps at TT at ``evict_credit[1]`` (1 of 5,721 pins over 60 ps)
   * - T28
     - ``zrb_top``
     - commit 8ac624f, S22's final views, 8 threads
     - final with S22's GDS merged in
     - -83.3 tree; -202.6 global route; -139.3 routed; -139.8 after the VT-swap ECO; sign-off -137.4
     - -45.2, 1,096 endpoints (sign-off)
     - -9.8 (FF, 2 endpoints, sign-off)
     - 0
     - 0
     - 5,797 cells to LVT in the ECO; sign-off clocks pass (clock-pin slew 35.0 ps at TT)
   * - C20
     - CI
     - clean clone of 8ac624f, lowest CPU priority beside T28's sign-off
     - ``bash .ci/run``
     - 9 of 9 steps pass
     -
     -
     -
     -
     - 1,916 s

Records: :doc:`slice_placement`, :doc:`top_placement`, :doc:`bench`, :doc:`backend` (S4 to S6, T4 to T6), :doc:`checks` (F1, F2, M1 and the own checks), :doc:`freeze` (S8, T7, T8, F3, M2, C3), :doc:`routed` (S9, T9 and the first sign-off run), :doc:`closure` (S10, T10, F4, M3 and the full sign-off runs), :doc:`grid_and_crossings` (T11, S11, F5, C5, C6 and their sign-off runs), :doc:`rtl_fixes` (S12, T12a, T12, C7), :doc:`fixes_routed` (S12's route, T12's route, T13, C8), :doc:`outline` (S13, T14, M4, S14, T15, C9, M5), :doc:`victim_choice` (S15, S16, T16, T17, M6, C10, C11), :doc:`port_masks` (T18, T19, T20, S17, C12), :doc:`first_pass` (S17's sign-off, T21, F6, S18, T22, C13, C14), :doc:`closure_classes` (G1 to G7, T23, T23c, D1, H1, F7, S18's route, S19, C15), :doc:`repairs` (M7, S20, P1, S21, R1, R2, P1b, P2, C16, C17), :doc:`repaired_layout` (S21's route and sign-off, T24 and its sign-off, E1, F8, C18, C19), :doc:`clock_slew` (T26a to T26c, S22, T27, T28, C20).
