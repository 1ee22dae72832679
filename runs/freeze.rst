RTL freeze and second pass to layout
====================================

These runs rebuilt both levels from the frozen RTL (commit d59a61b) with the flow changes that the first pass called for, and took them through detailed routing.
Slack is at SS (0.63 V, 100 C) and FF with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty, with ideal clocks up to placement and propagated clocks from the clock tree on.
The flow files are those of commits d59a61b and 673fc57 and the work tree that followed them; the records below name the stage files.

Changes against the first pass
------------------------------

RTL (both bench and mutant bars pass on it, run M2 below):

* RV-09: each response-buffer entry's clock-gate enable comes from the stored count, and ``rb*_rsp_grant`` only selects the entry's next value.
  The grant's path into a gate enable was the slice's worst path in S4 (-226.6 ps).
* RV-07: ``mem_evict_last`` is held low while no evict beat is offered, so the four-state reset check now passes on all 26 one-bit outputs.

Slice flow:

* The partition outline is frozen at the S5 outline (core 160.596 x 137.970 um); the synthesised area moved by 2 um2 with RV-09, which the derived outline would have turned into one more site column.
* The macros are placed on the 48 nm M4 track grid by the floorplan instead of being lifted before routing.
* Timing-driven global placement keeps its repairs virtual.
  In S3 to S7 its first pass buffered a half-spread placement (2,674 buffers at overflow 0.63) and raised the target density from 0.62 to 0.82.
* Scan chains visit the flops of one clock net in a row.
  In S5, 3,790 of the 5,549 hold buffers sat on scan inputs, where chains hopped between clock-gate subtrees of unequal insertion.
* Clock gates whose registers arrive more than 15 ps after the ungated registers are fed from an earlier net of the ungated tree (two rounds).
* Global-route adjustments raised on M2 (0.3) and M3 (0.25), which held most of the markers of S6.
* Detailed routing is bounded to 20 iterations, so that the stage always ends with a database.

Top flow:

* Root clock gates are LVT ICGx4 (the synthesised RVT ICGx2 took 62 to 74 ps with a 93 ps slew into the slice pin), and the H-tree has one centre buffer for each half.
* Only the clock skeleton (the port net and the buffer outputs ``clk_rb_*_out``) is routed as a clock, on M6 and M7 under the wide-spacing rule.
  With all 692 clock nets restricted to M6 and M7, M6 overflowed in the spine and the router dropped the spacing rule one net a round, six minutes a round; the leaf and gate nets now route as signals.

Slice, run S8
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - placed (``4_place.odb``)
     - clock tree (``5_cts.odb``)
     - global route (``6_1_groute.odb``)
   * - setup WNS / TNS at SS
     - -129.9 ps / -49.4 ns, 1,100 endpoints
     - -225.7 ps / -128.6 ns, 2,025 endpoints
     - -261.6 ps, 2,699 endpoints
   * - hold WNS at SS / FF
     - +19.7 ps (ideal clocks)
     - +15.7 / +6.9 ps
     - +13.7 / -32.0 ps (15 endpoints)
   * - register clock arrival at SS
     - ideal
     - 284.2 to 392.8 ps, mean 328.0
     - 293.2 to 485.9 ps, mean 347.2
   * - SRAM clock arrival at SS
     - ideal
     - 373.0 to 389.5 ps
     - 378.5 to 485.5 ps
   * - hold buffers added
     -
     - 1,243 (S4: 4,871)
     - 61
   * - cells (RVT / LVT / SLVT)
     - 52,164 (47,175 / 4,989 / 0)
     - 55,122 (48,424 / 6,698 / 0)
     - 56,297
   * - standard-cell area, share of the core outside the macros
     -
     - 9,148 um2, 62.8% (S4: 65.8%)
     - 9,268 um2, 63.6%
   * - global-route overflow
     -
     -
     - 0 (M2 58.8%, M3 64.5%, M4 42.3%, M5 35.9%, M6 34.3% used), 738,539 um

Synthesis gave 45,647 cells (6,799 um2; 10,750 flops, 91.0% of them behind 260 clock gates).

What the changes did:

* Virtual timing-driven repairs left 52,164 placed cells instead of 56,075, but the placed slack fell from -44.8 ps (S7) to -129.9 ps.
  The worst path now runs from ``compare_address[33]_reg`` through a chain of six slew buffers (235 ps) into the counter macros' address; the placer no longer sees the buffered netlist.
  A keep threshold between the two passes (repairs kept below an overflow of about 0.3) is the next trial.
* The scan order by clock net cut the tree stage's hold buffers from 4,871 to 1,243.
* The gate moves (87 gates in two rounds) cut the register spread at the tree from 123 ps (S4) to 109 ps, but global routing spread it to 193 ps: a few SRAM and gate branches were routed far longer than their estimate (bank 3's depth macro clocked at 518 ps late).
* The latest branch at global route is the clock of bank 3's depth macro (518.5 ps at SS): its own buffer ``clkbuf_sram_6`` (BUFx4f) drives 25.6 fF in 208.8 ps, so legal placement left it far from the macro pin it was placed beside.
  The same read path then crosses the partition into readback lane 0 (an AO21x1 driving 18.6 fF with a 297 ps slew).
  The SRAM clock buffers need a legal place next to their pin and a check of their wire after legalization.
* The worst setup paths after the tree still end at clock-gate enables (-225.7 ps from ``rb0_rsp_grant`` through the lane's issue logic and ``room``, -202.6 ps from ``new_valid_reg``): RV-09 took the grant off the response buffer's own gates, but the grant still reaches other gates through ``room``.

Detailed routing of S8 (``make slice-route``, 12 threads, at most 20 iterations):

.. list-table::
   :header-rows: 1

   * - iteration
     - markers at its end
     - wall time
   * - 0
     - 31,601 (S6: 32,883)
     - 43 min
   * - 1
     - 6,970
     - 60 min
   * - 2
     - 6,146
     - 56 min
   * - 3 / 4 / 6
     - 436 / 106 / 6
     -
   * - 8 to the end
     - 2
     - 3 h 53 min for the whole route

The later iterations converged: 436 markers after iteration 3, 106 after 4, 19 after 5, 6 after 6 and 7, and 2 from iteration 8 to the end of the bounded run, after 3 h 53 min of routing (38 h of processor time).
The stage then stopped in fill placement with DPL-0050 ("No fillers found for LVTN"): the filler list named only RVT fill and decap cells, and the rows of LVT cells need LVT fill.
The stage saved nothing before that point, so the routed slice was lost and the slice still has no routed database, GDS or views.
Both route stages now save the routed database before fill, and list the LVT fill and decap cells too; that list placed 61,880 fill cells on the S8 global-route database without an error (a trial, not a route).
After iteration 2 the markers had fallen by only 12% an iteration.
What is left is mostly M2 end-of-line keep-out (1,503), M3 spacing (1,069), M4 end-of-line keep-out (526), M3 and M2 shorts (288 and 282) and V3 cut spacing (163); where they lie is read from the router's marker report, which it writes only at the end of the stage.
Iteration 0 used the same processor time as in S6 (7 h 50 min), so the lower density changed the router's work little: most markers of iteration 0 are again on M2 (end-of-line keep-out 7,983, shorts 2,668, spacing 765) and M3 (spacing 2,426, recheck 2,892).

Top, runs T7 and T8
-------------------

T7 is the top placed and given its clock tree on the frozen RTL, with the views of slice run S5 (written from its global-route database, one corner a session) at every stage, so that one set of views serves the whole run.
T8 is its global and detailed route.

.. list-table::
   :header-rows: 1

   * - figure
     - T7, placed
     - T7, clock tree
     - T8, global route
   * - setup WNS / TNS at SS
     - -113.2 ps / -0.73 ns, 12 endpoints
     - -266.2 ps / -42.8 ns, 1,163 endpoints
     - -400.3 ps / -109.4 ns, 1,834 endpoints
   * - hold WNS at SS / FF
     - +19.3 ps (ideal clocks)
     - +25.4 / +10.0 ps
     - -5.9 / -36.1 ps (one endpoint)
   * - slice clock pins at SS
     - ideal
     - 286.3 to 299.8 ps (T5: 321 to 366)
     - 290.7 to 303.0 ps (T6: 385 to 439)
   * - top register clock arrival at SS
     - ideal
     - 575.7 to 664.4 ps
     - 590.3 to 705.7 ps
   * - worst clock-pin slew at SS
     -
     - 216.1 ps
     - 310.2 ps
   * - hold buffers added
     -
     - 3,368
     - 50
   * - cells (RVT / LVT / SLVT)
     - 29,247 (28,833 / 414 / 0)
     - 33,300 (31,849 / 1,451 / 0)
     - 33,390
   * - global-route overflow
     -
     -
     - 528 (M3 245, M6 241, M7 42); M7 0.26% used

The skeleton on M6 and M7 holds the slice pins at about 300 ps after global routing, where T6's trunk on M4 and M5 gave 385 to 439 ps.
The worst setup endpoints are slice pins: ``accept_enable`` into ``u_slice0`` (-266.2 ps at the tree) and the ``rz*_quad_valid`` ports through the port mask (-193 to -209 ps), that is the rasterizer budget split found in T4, made worse by the slice views' clock path.
Ready outputs (DR-09) at global route: ``mem_fill_ready`` +37.8 ps, ``mem_fill_req_valid`` +6.0 ps, ``mem_evict_valid`` +43.8 ps, ``sh0_req_ready`` -50.8 ps, ``sh1_req_ready`` -63.1 ps, ``rz0_quad_ready`` -119.6 ps, ``rz4_quad_ready`` -96.9 ps of setup slack, and over +180 ps of hold.
The clock-pin slew of 310 ps is at the west-edge registers of shader port 0's ingress (``u_req0.u_ingress.entry[0][136..143]``, ``u_req0.head_target``): the leaf buffer ``clkbuf_3_7_0__13479_`` below a clock gate drives six sinks over 44.5 fF, and the last wire alone takes 103 ps, now that leaf nets route as signals on the lower layers.
The same path shows the top's registers balanced to the slices by three BUFx2 delay cells and an RVT ICGx1 after the tap (250 ps), which brings them to 706 ps.
A bound on the leaf clusters' diameter, or moving leaf buffers to their sinks as the slice's stage does, is the next change.

The first two global routes of T8 did not end usefully: with all clock nets on M6 and M7 the router dropped the spacing rule one net a round (stopped after 35 minutes); with the delay-buffer nets still under the rule, six minutes a round (stopped); and the incremental route after repair ended without a database, as it had stalled in T6.
The stage now routes the whole design again after repair.
Detailed routing of T8 ended iteration 0 with 16,601 markers after 47 minutes at 3 threads, and reached 2,184 markers at 80% of iteration 1; it was then stopped, because its stage carried the same fill list as the slice's and would have ended the same way.

Function and CI on the frozen RTL (runs M2 and C3)
--------------------------------------------------

M2: ``signoff run --only lock,design,bench,mutants,coverage`` on both levels from the work tree of d59a61b passed every item (slice: bench 209 s, coverage 214 s, mutants 554 s; top: bench 166 s, coverage 177 s, mutants 1,202 s).
The four-state reset check passes on all 26 one-bit outputs.

C3: ``make ci`` on a clean clone of d59a61b, with an empty home and 4 threads a stage: 9 of 9 steps PASS in 3,014 s (slice placement 1,416 s, top placement 1,302 s).

Pictures: ``img/zrb_slice_s8_groute.png`` (slice at global route) and ``img/zrb_top_t8_groute_density.png`` (top's cell density at global route, spine between the partition rows), made by ``flow/common/picture.tcl`` from the two global-route databases.

Scan shift on S8 (``make sim-scan-slice`` on the placed database, chains ordered by clock net): 24 of 24 chains pass, with no error in the chain trace.

Flat timing, run F3
-------------------

``make checks-flat`` on the global-route databases of S8 (slice) and T8 (top), each with parasitics estimated from its global route and propagated clocks, one mode and corner a session (483,854 instances):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - worst paths
   * - func, SS
     - -237.6 ps, 11,836 endpoints
     - -106.4 ps, 438 endpoints
     - setup: ``rz*_pass_ready`` into each slice's ``rz_quad_ready_reg``; hold: ``scan_in`` ports into the first flop of the slices' chains (``u_tags.tag[965]_reg/SI``)
   * - func, FF
     - +49.7 ps
     - -82.9 ps, 4,338 endpoints
     - hold: ``sh0_req_data`` into the request ingress (``rb0_req_data[*]``)
   * - shift, SS
     - met
     - +26.7 ps
     -
   * - shift, FF
     - met
     - -19.6 ps
     - hold: ``u_fill_route.credit_q[13]`` to ``credit_q[14]`` in the top

``clk_rb`` insertion is 920.2 ps at SS against 595 ps (at ``u_req0``'s ingress, the leaf with the 310 ps slew) and the skew 196.9 ps against 100 ps, both FAIL: the top's registers arrive at 807.9 to 920.2 ps and the partitions' registers at 723.3 to 914.7 ps.
Against F2 (974.8 ps, 242.1 ps) the skeleton on M6 and M7 and the stronger root gates took about 55 ps off the insertion and 45 ps off the skew; the slices' own spread and the top's delay cells ahead of its clock gates are what is left.
The check's report is ``build/checks/reports_f3/flat_timing.txt``; it ended with exit 2 on the two clock FAIL lines.
