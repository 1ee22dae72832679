Port mask paths at the top, and the slice of RV-17 routed
=========================================================

The runs below take the top's rasterizer port masks to within 5% of the period at placement with the default flow, and the slice with the RTL of RV-17 from synthesis through detailed routing.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty, with ideal clocks at placement and propagated clocks from the tree on.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - check
   * - fec6072
     - top placement: each copy of a root gate enable (``u_clock.open_copy``) reaches its port mask gates in the edge band through two fixed repeaters, one in the spine at the foot of the channel beside its partition, on the side of the copy, and one at the channel's mouth in the band. The mask gate after the copy stays where global placement put it; the band pins move onto the mouth's net, and the buffers of global placement left without loads are removed. ``TOP_OPEN_COPIES=channel`` is the default, ``free`` leaves the path to repair.
     - trial T19 (below); the top's CI steps on T19's placement: floorplan and scan targets 19 of 19, the damaged copy fails on all four required items, ``signoff run --early`` passes 5 of 5

Where the copy of a root gate enable can sit
--------------------------------------------

Each rasterizer port mask is ``open_copy[s] & raster_mask_n[s]``, and it gates ``rz_quad_valid`` and ``rz_pass_ready`` into partition ``s``, ``rz_quad_ready`` and ``rz_pass_valid`` out of it.
The copy's next value is the root gate's: it takes the partitions' work signals (``evict_req`` through the evict arbiter's wake, the crossbars' next grants, ``stat_busy``) in the middle of the die.
The copy thus ends one path that starts at a partition's spine outputs and starts another that ends at a partition's edge pins, whose view leaves the top about 494 ps after the clock edge.

C11 (commit ac3f521, copies left to global placement), slack of each copy's two paths, read with ``report_checks`` on its placed database:

.. list-table::
   :header-rows: 1

   * - copy
     - D (from the work signals)
     - Q (into the partition's edge pins)
   * - 0
     - -1.5
     - -111.4 (``u_slice0/rz_pass_ready``)
   * - 1
     - +13.6
     - +73.0
   * - 2
     - +12.6
     - +50.5
   * - 3
     - -0.9
     - +26.9
   * - 4
     - +2.2
     - -28.1
   * - 5
     - -8.5
     - +32.3
   * - 6
     - +11.8
     - +50.4
   * - 7
     - -11.0
     - +2.2

Global placement put every copy beside its next value, near x 411 to 449 um, where the D path has no slack left.
Copy 0's Q path then ran along the spine and up the channel east of ``u_slice0`` with one leg of 233 um (a ``BUFx16f`` driving 42.6 fF, 126.7 ps of wire and 382.8 ps of slew at the next buffer), and reached the partition at 605.7 ps against 494.2 ps.

T18 fixed each copy in the edge band, midway between its partition's ``rz_quad_valid`` and ``rz_pass_ready`` pins, through global placement, with the copy's D buffered in the spine under it and a clock branch of its own (work tree on commit db2b215, not committed).
The Q paths then met by 100 to 216 ps, but the D paths failed by 177 to 403 ps: placed -403.3 ps, TNS -35.3 ns over 962 endpoints, the worst ``u_slice3`` into ``u_clock.open_copy[5]``.
The mask gate and the shared work logic followed the copies toward the band, so that the gate enables' own paths lost about 100 ps as well (``u_clock.g_root[7].u_gate.enable`` at -104.3 ps, ``u_clock.idle_q`` at -120.1 ps; C11: -23.0 ps and better).
So the copy stays at its source, and the path after it needs repeaters where the router can follow them: that is commit fec6072.

T19: the channel repeaters
--------------------------

T19 is the top's placement on commit fec6072 with the same slice views as C11 (written from C11's slice placement, the RTL of RV-17), at 4 threads a stage.
Each copy's mask gate reaches four band pins through the repeaters, in the channel at x 190.93 um (partitions 0 and 4), 365.05 um (1, 2, 5 and 6) and 539.19 um (3 and 7); all 16 repeaters are in the placed database, legalized beside their points.

.. list-table::
   :header-rows: 1

   * - copy
     - D
     - Q
   * - 0
     - +8.6
     - -27.9 (``u_slice0/rz_quad_valid``)
   * - 1
     - +6.7
     - +67.1
   * - 2
     - +4.1
     - +51.2
   * - 3
     - +5.1
     - +17.4
   * - 4
     - +14.4
     - -33.9 (``u_slice4/rz_quad_valid``)
   * - 5
     - -18.4
     - +30.3
   * - 6
     - -3.2
     - +19.3
   * - 7
     - -6.5
     - +5.6

Placed: -49.5 ps, TNS -1.06 ns over 69 endpoints, hold +20.7 ps; 34,432 cells (33,704 RVT, 728 LVT, no SLVT).
The worst paths now start at ``u_slice3``'s spine outputs and end at the evict arbiter's priority register (``u_evict.u_arbiter.above_q[7]``, -49.5 ps) and the idle counters of the clock control (``u_clock.idle_q``, -36.2 ps), with the copies' Q paths of partitions 4 and 0 next (-33.9 and -27.9 ps).
That is within 5% of the period at placement with the default flow; the tree, routing and sign-off of this placement are not run.

.. image:: img/zrb_top_t19_placed.png

T19's placed cell density (``flow/common/picture.tcl`` on ``4_place.odb``): the spine's logic, with no block of fixed registers.

T19's tree stage ran against views of the slice's placement, whose clock model gave the fast corner's hold at the partitions' rasterizer pins a wrong figure: its hold repair inserted 9,541 buffers and left -90.1 ps at FF (``u_slice1/rz_pass_ready``), with -97.8 ps of setup. T19 was stopped there, and T20 repeats it against views of S17's global-route database.

T20: the top against the slice's tree
-------------------------------------

T20 is the top on commit fec6072 from synthesis, with views written from S17's ``6_1_groute.odb`` (one corner a session, the slice's register insertion 341.8 ps at SS), at 4 threads a stage.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns), endpoints
     - hold (ps)
     - cells
   * - placement
     - -0.0 (``sh0_rsp_ready`` into the egress register)
     - -0.0, 1
     - met
     -
   * - tree
     - -103.0 (``sh0_rsp_ready`` into a clock-gate enable); the rasterizer inputs into their partitions at -92 to -98
     - -59.4, 1,428
     - +9.4 (FF)
     - 38,740
   * - end of the global-route stage
     - -243.6 (``slice_accept[4]`` into ``u_slice4``); ``u_clock.open_copy[0]`` into ``u_slice0`` at -204.6
     - -101.5, 1,296
     - -6.8 (FF, 31 endpoints)
     - 39,095

The tree puts the top's registers at 607.5 to 740.0 ps and the partitions' clock pins at 295.2 to 302.0 ps after global routing (skew over all registers 132.5 ps, worst clock-pin slew 121.1 ps).
The global route has no overflow on any layer (M2 43% used, M4 36%, M6 27%, M7 0.3%), in 1,502 s for the stage.
After the tree the rasterizer inputs miss by about 95 ps into every partition: the partition's edge budget (460 ps from the rasterizer) leaves the top's port buffer and mask gate no time once the clocks are propagated.
After global routing the mask paths of the port copies miss by up to 243.6 ps, with the router's wires up the channels; they, the edge budget split and ``sh*_rsp_ready`` into the response ports are the top's families on this RTL.
T20 was not taken further: the top's routed figures wait for the slice's final views.

.. image:: img/zrb_top_t20_groute.png

T20's cell density after global routing (``flow/common/picture.tcl`` on ``6_1_groute.odb``).
The top's congestion map target (``flow/top/congestion.tcl``) stopped with ORD-0013 until it read the Liberty views first, which it now does.

S17: the slice of RV-17, routed
-------------------------------

S17 is ``zrb_slice`` from synthesis on commit db2b215 (the RTL of RV-17, the layer adjustment of commit e9a4b46) at 10 threads a stage, routed at 11.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns), endpoints
     - hold (ps)
     - cells
     - wall time
   * - placement
     - -44.0 (T1's loop from ``counter_address``)
     - -1.16, 134
     - +19.9
     - 57,491
     - 12 min for detailed placement and repair
   * - tree, before repair
     - -272.8
     - -113.1, 2,103
     -
     -
     -
   * - tree, after hold repair
     - -269.2 (``fill_id[1]`` into a clock-gate enable)
     - -132.8, 2,090
     - +14.5 (FF)
     - 61,741
     - 6 min
   * - global route, before repair
     - -295.9
     - -236.6, 2,639
     - -59.3 (FF, 534 endpoints)
     - 61,741
     -
   * - end of the global-route stage
     - -173.2 (``fill_id[1]`` into a clock-gate enable)
     - -18.6, 564
     - +6.0 (FF)
     - 64,352 (76.9% of the core)
     - 58 min

There is no overflow; M2 and M3 are 63% used, M4 47%, M5 and M6 34%, and the global route has 796,397 um of wire.
The register arrivals spread over 134.1 ps at SS (S15: 126.7 ps), the SRAMs' over 43.2 ps.
The tree stage's hold repair inserted 2,415 buffers (S15: 1,113), some on paths that fail setup (a 144 ps ``HB4xp67`` on ``g_lane[0].u_lane.t5_row[6]`` into a clock-gate enable).

Against S15 (the RTL one change before RV-17), the placed slack is 25.9 ps better, but the end of the global-route stage is 15.7 ps worse, with TNS -18.6 ns for -12.2 ns.
The worst paths at the end of the global-route stage:

.. code-block:: text

   -173.2 fill_id[1] -> _84670_ (clock-gate enable)
   -168.0 fill_id[1] -> _84600_ (clock-gate enable)
   -140.4 u_counters.g_macro[0].u_ram.write_row[3]_reg -> u_counters.g_macro[0].u_ram.write_data[63]_reg
   -111.0 counter_address[6]_reg -> u_test.u_wait.ready[1]_reg
   -107.3 counter_address[6]_reg -> u_test.skid_head_reg

The input paths into clock-gate enables are budgeted from the registers' mean arrival (``at_mean_arrival``, a reference register at 428.8 ps in the tree), while the gates take their clock at 205 ps: the gate's early clock costs them about 220 ps.
That family, the counter macro's write data and T1's loop remain for the RTL or the clock tree.

.. image:: img/zrb_slice_s17_groute.png

S17 after global routing (``flow/common/picture.tcl`` on ``6_1_groute.odb``).

The detailed route at 11 threads (``flow/slice/route.tcl``, up to 20 iterations) ended with no marker in 13,806 s:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - wall time
   * - 0
     - 33,943 (S15: 35,040)
     - 37 min 51 s
   * - 1
     - 8,631
     - 60 min 48 s
   * - 2
     - 7,451
     - 56 min 28 s
   * - 3
     - 1,022
     - 28 min 34 s
   * - 4
     - 276
     - 6 min 48 s
   * - 5
     - 81
     - 3 min 6 s
   * - 6
     - 30
     - 9 min 36 s
   * - 7
     - 21
     - 6 min 24 s
   * - 8
     - 21
     - 2 min 58 s
   * - 9
     - 0
     - 12 min 19 s

Iteration 0's markers by type, the router's own table:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Corner Spacing       0      1      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    541      0    644      0    169      0
   EOL                  0   1295      0    457      0    400      0     80      0     11
   Metal Spacing      107    655      0   2408      0   1083      0    379      0    105
   Recheck             16   3915      0   2723      0    906      0    258      0     23
   Short                0   2326    133   1069     39   1174     77    786     16    283
   eolKeepOut           0   7785      0   1590      0   1972      0    435      0     81

The routed database (``6_route.odb``, with 66,736 filler and decap cells placed after the route) is the first on the current RTL and outline.

The VT-swap ECO (``flow/slice/eco.tcl``, three rounds on the global router's estimate, 135 s) swapped cells on failing paths to LVT:

.. code-block:: text

   round 1: 2521 cells on failing paths, 1208 to LVT, setup -103.8 ps
   round 2: 995 cells on failing paths, 190 to LVT, setup -97.4 ps
   round 3: 667 cells on failing paths, 19 to LVT, setup -97.4 ps
   LVT swaps kept: 1371, restored for hold: 46

On that estimate it ends at -97.4 ps (TNS -4.6 ns over 135 endpoints, ``fill_id[1]`` into the beat buffer's clock-gate enables first) and hold -24.4 ps at SS and -23.4 ps at FF over 30 endpoints (a lane's depth registers into its response buffer, the fill engine's slot line into a stencil SRAM); 17,707 of 131,088 cells, fillers included, are LVT and none SLVT.
The final stage then wrote the final database, DEF, netlist and the parasitics extracted from the routed wires (65,807 nets).
The final timing (``flow/slice/final_timing.tcl``, one mode and corner a session, on the extracted parasitics), in ``reports/final_timing.txt``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - TNS (ns), endpoints
     - hold (ps)
     - slew misses
   * - func SS
     - -146.0
     - -29.4, 1,004
     - +16.7
     - 199
   * - func TT
     - +61.3
     - 0
     - +14.5
     - 75
   * - func FF
     - +157.8
     - 0
     - -2.6 (2 endpoints, a counter macro's write data into the other counter macro)
     - 132
   * - shift SS, TT, FF
     - met
     - 0
     - +31.1, +19.6, +11.6
     - as func

The worst setup paths at SS are ``fill_id[1]`` into the beat buffer's clock-gate enables (-146.0 to -143.7 ps) and a readback lane's bank select into its stencil stage (-141.3 ps); the registers' clock arrivals spread over 125.3 ps at SS.
The GDS (``final.gds``, from the RVT and LVT cell layouts, the SRAM abstracts empty) streamed in this run; views, the own checks and sign-off of this database had not run when this record was written.

C12
---

C12 is ``.ci/run`` on a clean clone of commit fec6072 with an empty home, at the lowest CPU priority beside S17's detailed route.
It passed 9 of 9 steps in 4,229 s:

.. code-block:: text

   PASS ci-function-slice 949 s
   PASS ci-function-top 1334 s
   PASS ci-slice-place 2179 s
   PASS ci-early-slice 179 s
   PASS ci-check-slice 12 s
   PASS ci-top-place 1679 s
   PASS ci-early-top 161 s
   PASS ci-check-top 8 s
   PASS ci-check-bad 11 s

Its placements at 8 threads a stage read as T19's and S17's at 4 and 10: the slice -44.0 ps (TNS -1.16 ns, 134 endpoints) and the top -49.5 ps (TNS -1.06 ns, 69 endpoints, ``u_slice3`` into ``u_evict.u_arbiter.above_q[7]``).
The function checks give the bench figures of M6 (8 test and 2 readback quads a cycle, a hit latency of 9 cycles), mutants 28 of 30 at the slice and 29 of 30 at the top (controls 20 of 20 and 19 of 20), and coverage of 100% of lines at both levels with 99.80% (slice) and 99.85% (top) of branches.
