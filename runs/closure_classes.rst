Closure by class: trees, grid, views and the slice on RV-19
============================================================

These runs take the open classes of the first pass one at a time at their causes.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and propagated clocks, and hold at FF, unless a row says otherwise.
Every trial below started from a saved database of an earlier run and ran at a fixed thread count.

Clock-gate clones, trials G1 to G5
----------------------------------

S18's tree clocks each clock gate up to 180 ps ahead of its registers, because the tree builder balances the gate's clock pin to the free registers and the gate's own subtree comes on top.
Thirty gates drive more than 128 registers each, spread over up to 156 x 86 um, and their enables lose that part of the cycle (the worst path of S18's tree stage runs from ``t3_valid_reg`` into gate ``_84412_``, whose clock pin sees the clock 171 ps before the launching register).
The trials cloned every gate once for each group of its registers, placed each copy in the middle of its group with the same clock, enable and test inputs, and legalised before the tree was built.
Groups were halved along the longer side of their box until each held at most the given number of registers within the given half perimeter.
From G3 on, the copies were ``ICGx4`` and the tree builder was given the root net only (``-clk_nets clk_rb``), so that every copy drives its registers directly.
G4 and G5 also fed the SRAM clock buffers again from measured arrivals (below).
G5 added one buffer for each group of eight copies on every enable net.
All started from S18's placed database at 4 threads; the procedures are kept in ``runs/trials/gate_clones.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - groups (registers, um)
     - gates after cloning
     - tree stage, setup (ps, ns)
     - registers' clock at SS (ps)
     - global route before repair (ps, ns)
     - hold at global route (ps)
   * - S18
     - none
     - 263
     - -182.2, -57.9
     - 301.8 to 434.0 (132.2)
     - -239.1, -149.0
     - -40.8, 246 endpoints
   * - G1
     - 32, 20
     - 1,601
     - stopped: legal placement failed after the tree (DPL-0036, 28 cells in ``u_test``'s skid and wait registers)
     -
     -
     -
   * - G2
     - 48, 36
     - 942
     - stopped: legal placement failed after hold repair (DPL-0036, 31 cells, same region)
     - 285.0 to 358.2 (73.3), before repair
     -
     -
   * - G3
     - 16, 16
     - 2,020
     - -281.5, -64.3
     - 256.5 to 301.9 (45.3)
     - -309.4, -148.4
     - +5.4
   * - G4
     - 24, 24
     - 1,415
     - -207.9, -49.8
     - 257.6 to 353.3 (95.7)
     - -256.1, -152.1; -240.3 when timing repair started (S18: -220.3)
     - -59.0, 95 endpoints
   * - G5
     - 24, 24, enable buffers
     - 1,415 and 438 buffers
     - -231.2, -52.5
     - 257.6 to 352.7 (95.1)
     - not run
     -

The clones narrow the registers' spread from 132 to 45 ps (G3), and the worst gate's clock pin comes about 100 ps later against its launching register.
The enables pay it back: each now reaches up to 42 copies, and the design repair strings buffers along them in a chain (G3: 290 ps from ``rb1_rsp_grant`` to the last copy of ``_84441_``).
A copy that drives 24 registers directly is about 60 ps slower than the free registers' leaves, so the gate advancement of the tree stage moves it that much earlier again (G4: 413 gates moved).
G5's buffers added a stage behind the enable's last gate, which still drove eight of them across the slice (``_82172_``, an ``OR2x2`` with 27.3 fF and 217 ps of slew).
None of the trials reached S18's figures at global route, so the flow keeps one gate for each enable.
The next attempt at this class is a tree whose gated branches the tree builder balances with a deliberate early clock on the gates of the slowest enables only, measured path by path.

SRAM clocks fed from measured arrivals, trial G6
------------------------------------------------

``hang_sram_clocks`` picks, for each SRAM clock pin, the free-tree net whose arrival plus an Elmore guess of the new wire best matches the registers' mean.
The guess misses the slow edges of long feeds, and the SRAM clock pins came 57 to 60 ps after the registers' mean at SS in S18 (413.6 against 353.5 ps).
That is the cause of S18's FF hold misses into counter macro 1 (write data launched at 199.5 ps at FF, macro clock at 309.9 ps, 50 ps hold time) and of hold buffers that the repair put on shared nets of the counter macros' setup paths.
``retune_sram_clocks`` now measures each SRAM clock pin after the buffers are placed and feeds the buffer again from the free-tree net whose arrival best takes the error off, in two rounds.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock pins at SS (ps)
     - registers' mean at SS (ps)
     - tree stage setup (ps, ns)
     - cell area (um2)
   * - S18
     - 396.6 to 423.1, mean 413.6
     - 352.3
     - -182.2, -57.9
     - 9,980
   * - G6
     - 344.8 to 365.8, mean 357.0
     - 353.5
     - -182.2, -60.1
     - 9,954

The first round moved all twelve pins (51 to 72 ps late), the second two of them.
At the end of the global-route stage (4 threads, 4,579 s), G6 meets hold everywhere and loses setup on the fill engine's writes into the bank macros, which S18's late bank clocks had helped.

.. list-table::
   :header-rows: 1

   * - end of global route
     - S18
     - G6
   * - setup at SS (ps, ns, endpoints)
     - -75.0, -9.2, 581
     - -114.8, -13.7, 520
   * - hold at FF (ps, endpoints)
     - -37.6, 4 (counter macro 0's write data into counter macro 1)
     - +8.9, 0
   * - SRAM clock pins at SS (ps)
     - 406.1 to 464.8, mean 433.4
     - 353.3 to 399.2, mean 369.3
   * - registers' mean at SS (ps)
     - 376.0
     - 377.8
   * - worst setup path
     - ``rb1_req_valid`` into lane 1's ``queue_room``
     - ``u_fill.head[0]`` into ``_84426_`` and into the bank macros' write inputs

The two sides of the bank macros' skew are the fill engine's write data into them, which the late clock helps (G6 loses 40 ps there), and their read data into the lanes, which it delays, although no read path is among the 20 worst of either run.
The counter macros have no such write path, and their late clock only took hold margin.
The flow now feeds only the counter macros' clock buffers from measured arrivals and leaves the bank macros late (trial G7).
G7 ran that flow from S18's placed database (tree 9 min 24 s, global-route stage 1 h 8 min at 4 threads), and it did not bear the split out.

.. list-table::
   :header-rows: 1

   * - end of global route
     - S18
     - G6 (every SRAM on the mean)
     - G7 (counter macros on the mean)
   * - setup at SS (ps, ns, endpoints)
     - -75.0, -9.2, 581
     - -114.8, -13.7, 520
     - -129.4, -16.7, 871
   * - hold at FF (ps, endpoints)
     - -37.6, 4
     - +8.9, 0
     - -14.2, 20 (lane 0's T5 depth registers into bank 0's depth macro)
   * - SRAM clock pins at SS (ps)
     - 406.1 to 464.8
     - 353.3 to 399.2
     - 376.7 to 472.1

G7's tree differs from S18's in the feeds of four SRAM clock pins only, yet its worst path, the fill engine's ``head`` into clock gate ``_84426_``, reads 56 ps worse than in S18 (-73.1 ps there), so the global-route stage's repair moves these figures by about 50 ps on small changes of the tree.
G6 is the only variant with no hold miss, and it keeps every SRAM on the registers' mean as the plan asks; its setup loss sits on the fill engine's writes into the bank macros, which a measured skew on those macros alone would have to recover.
The comparison is judged on routed runs, not at global route, and the flow's default for the next slice run is to be set from S19's route.

Power grid: rows whose outer rail has no via, trial T23
-------------------------------------------------------

T21's sign-off put the top's VSS drop at 3.17% and its VDD drop at 2.28%.
Reading its voltage files row by row shows four rails far above the rest.

.. list-table::
   :header-rows: 1

   * - rail (T21)
     - worst drop
     - cells on it
   * - VSS at y 364.770 um (the core's north edge)
     - 22.19 mV, mean 6.73 mV
     - 2,785
   * - VSS at y 0.270 um (the core's south edge)
     - 22.09 mV
     - 2,785
   * - VDD at y 216.540 um (the spine's row along the north partitions' halo)
     - 15.98 mV (root gate 0)
     - 1,344
   * - VDD at y 148.500 um (the spine's row along the south partitions' halo)
     - 12.38 mV
     - 1,442
   * - every other row
     - at most 4.2 mV
     -
   * - the partitions' supply pins
     - VDD 10.4 mV, VSS 11.3 mV
     -

Each of these is the outer rail of an edge row, and the M5 straps end on it.
The straps' via stacks reach it only where they fit: 35 of the 67 VSS straps have one at each core edge, and pdngen removed the other 66 stacks (PDN-0195, "Removing 7 via(s) between M2 and M5" at y 364.765 and 0.275 um in T23's first floorplan).
Those rails are fed along M1 and M2 from the nearest stack, so the drop peaks midway between two of them, in the middle of a partition's width.
The floorplan now removes the four edge rows, and the rows beside them draw from rails that every strap reaches.
A placement blockage over the rows served less well, since the tap cells stayed in them and legal placement then rejected them (T23's first placement, DPL-0033 on 118 tap cells).
With the rows removed, pdngen removes no via, and T23 placed at +7.0 ps (T21: +1.1 ps).
T23 then ran to GDS at 4 threads beside the slice's route and the trials (floorplan to final database in 2 h 40 min, the detailed route 1 h 37 min, 0 markers after eight iterations), against S17's final views with their old driving cells.
The top's sign-off checks ``ir``, ``clocks``, ``electrical`` and ``slack`` ran on it at 6 cores (``--only``, so no sign-off verdict; 1,571 s).

.. list-table::
   :header-rows: 1

   * - top, routed and extracted
     - T21
     - T23
   * - static drop, VDD
     - 2.28% (16.0 mV at root gate 0)
     - 1.48% (10.4 mV at u_slice7's supply pin), passes
   * - static drop, VSS
     - 3.17% (22.2 mV on the core's north edge)
     - 1.62% (11.3 mV at u_slice3's supply pin), passes
   * - summed with S17's 0.42% (own check)
     - VDD 2.70%, VSS 3.59%
     - VDD 1.900%, VSS 2.036%
   * - setup at SS (ps, endpoints, ns)
     - -166.3, 1,866, -100.4
     - -138.7, 1,707, -79.0
   * - hold at FF (ps, endpoints)
     - +3.0
     - -1.6, 3 (an AHB event counter bit into a scan input of ``u_regs.bundle_dst``, both modes)
   * - clock-pin slew at TT
     - 202.7 ps at 4 pins
     - 160.8 ps at 3 pins (``u_regs.u_ahb.error_second_q``)
   * - max slew at SS
     - 47 pins, worst 514.5 ps
     - 45 pins, worst 496.9 ps

The ``ir`` check failed only because its pending row had nothing left to hold, and the row is removed.
The own summed check passes both rails but still fails on T23, because a partial run's report holds no macro power figure for the top to compare with the partitions' SRAM power.
The worst setup paths are now the partitions' evict outputs into the evict arbiter (``u_slice0``'s ``evict_last`` into ``line_in_q``, ``u_slice3``'s into ``select_q``).

The clock slew at ``error_second_q`` survived the finer split of the ``clk_fab`` leaves: the clock-net repair of the tree builder had put a wire buffer at x 585 um that drove the reset synchronizer at 636 um and ``error_second_q`` at 724 um, and the split only looked at the tree builder's own leaf nets.
The split now takes such wire buffers as leaf drivers too.
On T23's placed database (trial T23c, the tree stage alone at 4 threads) ``error_second_q`` gets its own buffer beside it, the worst clock-pin slew at the tree stage falls from 148.1 to 45.2 ps, and setup (-98.9 ps) and skew (49.4 ps) are unchanged.

DRC at bank 3's depth macro, diagnostic D1
------------------------------------------

T21's sign-off found 44 markers of M4.S.2 inside the partitions, at the west pin edge of bank 3's depth macro, and the slice's own sign-off had drawn no window there.
The flow's KLayout deck, cut to its layer definitions and M4 rules in a run-time copy, ran over S17's whole slice GDS in 5 min 28 s at 2 threads (the whole deck had not passed its gate rules after two hours at the lowest priority and was left running).

.. list-table::
   :header-rows: 1

   * - rule (S17, whole slice)
     - markers
     - where
   * - M4.S.2
     - 66
     - all at x 147.9 um, the west pin column of bank 3's depth macro
   * - M4.S.3
     - 131
     - 66 at x 147.9 um, the rest scattered
   * - M4.S.4
     - 55
     - scattered
   * - M4.S.5
     - 10,312
     - everywhere (a class that the sign-off's deck reports for stock blocks too)

At each marker the router's M4 wire to a signal pin (``addr_in[4]`` and others at a 2.304 um pitch) ends at x 147.884 um, inside the 24 nm pin, and an M4 via pad of the supply grid starts at 147.923 um, 39 nm away.
The pad belongs to a via from an M5 strap pair of the slice's grid (147.660 to 147.972 um), which stood over the pin column and dropped vias onto the macro's M4 supply bar, whose own LEF starts it 24 nm beyond each pin.
Bank 1's depth macro had 104 such vias near its pins but no marker, and bank 3's had 318.
The slice's grid now takes the first M5 strap offset on the track pitch at which every strap pair keeps 0.4 um from every SRAM pin column (0.924 um on S18's floorplan, against 0.3 um).
On S18's floorplan that leaves no supply via within 0.1 um of a pin column, and both nets stay connected.
The change reaches the layout with the next slice run, and the top's sign-off is the check that confirms it.

Flat and hierarchical hold at the rasterizer inputs, analysis H1
----------------------------------------------------------------

F6 failed hold by 58.7 ps at SS and 34.8 ps at FF on the rasterizer inputs into lane 0's skid registers, while T21's sign-off met the same pins by +92.4 ps and +29.1 ps against S17's views.
Single-corner sessions on S17's and T21's final databases (one thread each, about 70 s a session, 15 min for a flat corner) took one path apart, ``rz3_quad_data[155]`` into ``u_slice3`` lane 0's ``skid_cover[5]`` at SS.

.. list-table::
   :header-rows: 1

   * - analysis (SS)
     - launch reference (ps)
     - data (ps)
     - capture clock (ps)
     - slack (ps)
   * - flat, as F6
     - 494.6
     - 53.3
     - 592.6
     - -58.7
   * - flat, boundary nets joined
     - 516.8
     - 134.1
     - 617.1
     - +21.5
   * - top against S17's view
     - 528.2
     - 63.9 to the pin, 111.2 inside the arc
     - 281.4 at the pin, 313.8 inside the arc
     - +95.6
   * - top against a view without driving cells
     - 528.2
     - 63.9 to the pin, 71.9 inside the arc
     - as above
     - +56.3
   * - the slice's own sign-off
     - 322.5
     - 105.6
     - 386.4
     - +29.2

Two faults make the gap.
The flat check read the top's SPEF a second time after the SDC, so that loads set there were seen, and that read replaced every boundary net by its top half: ``rz3_quad_data[155]``'s net carried 14.20 fF of wire after the first reads and 0.00 fF after the second, and the slew at the slice's first buffer fell from 158.3 to 10.5 ps.
That is 80.2 ps of the gap, and it made the flat check pessimistic for hold and optimistic for setup on every long boundary wire.
Reading each partition's SPEF under its instance path also drops the slice side's coupling capacitance of boundary nets (7.1 fF on ``evict_data[1901]``, 207 of 396 sampled boundary nets).
The slice's views counted the SDC's ``BUFx2`` driving cell into every arc from a data input (52.8 ps in this arc), while the top times its own driver into the pin again, which made the views 39.3 ps optimistic for hold here and pessimistic for setup by as much.
The rest is the reference register (11.4 ps, the top's own mean against the chip's) and the view's nominal clock latency and ideal clock edge (about 22 ps).
No hold repair is called for at either level on these pins.

The constraints now leave every input undriven when a view is written, at both levels, and S17's SS view written that way is identical to the one of the analysis.
The flat check now joins both levels' parasitics into one SPEF a corner (``scripts/stitch_spef.py``, 33 s and 167 MB for S17 and T21, a 543 MB file) and reads only that, before and after the SDC.
Run F7 is the flat check on S17's and T21's final databases with it, in the functional mode at SS and FF (2 threads, 10.5 min a corner, 6.8 GB).

.. list-table::
   :header-rows: 1

   * - func
     - F6, SS
     - F7, SS
     - F6, FF
     - F7, FF
   * - setup (ps, ns, endpoints)
     - -141.2, -280.3, 8,904
     - -143.1, -382.9, 10,830
     - +120.1
     - +112.5
   * - hold (ps, endpoints)
     - -58.7, 25
     - +16.2, 0
     - -34.8, 48
     - -2.6, 16
   * - clk_rb insertion and skew (ps)
     - 663.1, 152.7
     - 685.3, 150.4
     - 438.7, 113.8
     - 453.5, 113.9
   * - the slices' registers, latest clock (ps)
     - 510.4 to 660.9
     - 534.9 to 685.3
     - 324.8 to 438.7
     - 339.5 to 453.5

.. list-table::
   :header-rows: 1

   * - hold (ps)
     - F6, SS
     - F7, SS
     - top against a view without driving cells, SS
     - F6, FF
     - F7, FF
     - top against a view without driving cells, FF
   * - ``rz3_quad_data[155]``
     - -58.7
     - +21.5
     - +56.3
     - -34.8
     - +11.7
     - +12.6
   * - ``rz3_quad_data[154]``
     - -58.5
     - +49.5
     - +80.4
     - -34.7
     - +21.8
     - +24.2
   * - ``rz7_quad_data[155]``
     - -58.4
     - +21.9
     - +56.6
     - -34.6
     - +12.1
     -

At FF the top's analysis against the new views agrees with flat timing within 2.4 ps on these pins.
At SS it stays 31 to 35 ps more optimistic, of which the reference register (the top's mean against the chip's) and the view's nominal clock latency are the known parts; an early derate on the partitions' check arcs in the top's constraints takes about 13 ps of it (measured in H1, not adopted).
The flat FF hold miss of -2.6 ps over 16 endpoints is inside the slices (counter macro 0's write data into counter macro 1, 50 ps of library hold), the same family as S17's own -2.6 ps.
F7's shift-mode sessions ran afterwards, each corner in a make run of its own (3 threads, about 10 min): setup +7,258.3 ps at SS and +7,532.4 ps at FF, hold +18.2 ps at SS and +3.0 ps at FF, as in F6, so each of those runs judged only its own session and reported the other three as missing. The flat setup figure now includes the slice side of every boundary net, which F6 left out.

S18's detailed route
--------------------

S18 (RTL of RV-19) was routed from its saved global-route database at 10 threads, started at 02:05.

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - markers after it
   * - 0
     - 36 min 3 s
     - 32,224 (S17: 33,943)
   * - 1
     - 58 min 12 s
     - 7,738
   * - 2
     - 50 min 54 s
     - 7,014
   * - 3
     - 32 min 19 s
     - 646
   * - 4 to 8
     - 31 min 25 s in all
     - 77, 29, 28, 26, 26

In its ninth iteration, after 3 h 55 min, the kernel's out-of-memory killer stopped it (23.9 GB resident), because the full KLayout deck of diagnostic D1 had grown to 17.6 GB beside it and the top's route of T23.
No routed database was written, so S18 has no final database, views or sign-off, and the slice on the current RTL is still unrouted.
Later diagnostics run with a raised OOM score, so that the kernel takes them first.

The route's time is in its first four iterations (2 h 58 min of 3 h 55 min), which repair the markers that iteration 0 leaves, most of them on M2.

.. list-table::
   :header-rows: 1

   * - markers after iteration 0 (S18)
     - M2
     - M3
     - M4
     - M5
     - M6
   * - end-of-line keep-out
     - 7,494
     - 1,407
     - 1,499
     - 360
     - 48
   * - recheck
     - 4,114
     - 2,781
     - 1,051
     - 257
     - 27
   * - short
     - 2,290
     - 940
     - 966
     - 618
     - 236
   * - metal spacing
     - 667
     - 2,360
     - 940
     - 377
     - 67
   * - end of line
     - 1,314
     - 427
     - 331
     - 59
     - 8

The cut-spacing markers are 517 on V3, 544 on V4 and 126 on V5.
M2 carries 49% of them (15,879) at 63.0% of its global-route capacity, with cells at 66% of the free core area.
This pass did not reach the cause, because the router writes no marker report after iteration 0 and the markers' places are not known. That report (``-drc_report_iter_step 1``) is the next step.

CI trial C15
------------

C15 is a clean clone of commit a6f3f4b, which holds the bench additions, the views without driving cells, the top's floorplan without its edge rows and the slice's new grid offset, run with an empty home at the lowest CPU priority beside T23, S19 and G7.
It passed 9 of 9 steps in 3,647 s, with the slice placed at -49.8 ps (as S19) and the top at -8.9 ps, and the mutants and coverage checks passing at both levels.

Slice run S19
-------------

S19 is the slice with this pass's grid and tree (commit 94c0fc8's flow) on S18's synthesis and floorplan, which the RTL and those stages' scripts leave unchanged, at 6 threads.
The new strap offset (0.924 um) moved the straps' via rows and with them the global placement, which places at -49.8 ps against S18's -20.3 ps (C15's clean clone places at exactly -49.8 ps too).

.. list-table::
   :header-rows: 1

   * - stage
     - S18
     - S19
   * - placed (ps, ns)
     - -20.3, -0.11
     - -49.8, -0.80
   * - tree (ps, ns)
     - -182.2, -57.9
     - -167.9, -73.5
   * - SRAM clock pins at SS after the tree (ps)
     - 396.6 to 423.1
     - 351.7 to 425.7
   * - global route before repair (ps, ns; hold)
     - -239.1, -149.0; -40.8 at 246 endpoints
     - -240.5, -155.2; -15.5 at 10 endpoints
   * - end of the global-route stage (ps, ns; hold at FF)
     - -75.0, -9.2; -37.6 at 4 endpoints (counter macro 1)
     - -84.7, -16.3; -15.1 at 6 endpoints (lane 0's T5 stencil registers into bank 3's stencil macro)
   * - overflow
     - 0
     - 0

S19's global-route stage took 3,352 s at 6 threads.
Its worst setup paths are ``rb0_rsp_grant`` into lane 0's response entries and ``rb1_rsp_grant`` into clock gate ``_84441_``, the shader ports' grants that the plan's half-cycle budget gives 570 ps.
S19 is the next slice to route, from its saved global-route database.
