First routed databases
======================

These runs took both levels of the frozen RTL (commit d59a61b) from their global-route databases (S8 and T8) through detailed routing to a final database and GDS, with the flow of commits 5429748 to b75d788.
Slack is at SS (0.63 V, 100 C) and FF with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and propagated clocks, on parasitics extracted from the routed wires unless a row says otherwise.

Slice, run S9
-------------

S9 is ``make slice-route`` at 12 threads on S8's global-route database, with the fixed fill list.
The router is deterministic at a fixed thread count, so it repeated S8 exactly: 31,601 / 6,970 / 6,146 / 436 / 106 / 19 / 6 / 6 markers after iterations 0 to 7, and 2 from iteration 8 to 20, in 3 h 48 min.
Fill and decap then placed without an error, and ``6_route.odb`` was saved.
The two markers left are one clock net (``clknet_0__40810_``, the root net below a clock gate): a metal spacing marker on M5 and a cut spacing marker on V4 at (103.46, 72.19) um.

The VT-swap ECO (``6_2_eco.odb``) then moved every RVT cell on a failing path to its LVT twin, in three rounds, and put back to RVT the 320 swaps that broke hold: 7,387 swaps were kept, and 20,131 of the 118,177 cells (fill included) are LVT.
Its own report after the swaps read -172.3 ps, but the same database read in a new session gave -247.7 ps on the same global-route estimate, so the figure inside the ECO session is not to be trusted; the timing below is from extraction.
The stage first extracted parasitics, which drops the router's patches from the database, and then saved it; it now times on the global router's estimate, and the database is saved unextracted.

The routed timing ECO (``6_3_eco_route.odb``: bounded setup repair, then hold repair, then an incremental route of the changed nets) was added in this run and needed two fixes on the routed database before its repairs ran:

* EST-0104 (inconsistent parasitics state) stopped the resizer: the fill was removed after the parasitics were estimated. It is now removed first.
* GRT-0013 (``Net _13956_ is not present in FastRouteCore structures when trying to merge``) stopped setup repair when it removed a buffer. Setup repair now runs with ``-skip_buffer_removal``.

The repairs then took setup from -247.7 to -216.0 ps and FF hold from -34.2 to +10.0 ps on the global router's estimate (1,948 cells resized, 687 buffers and 197 hold buffers inserted, 209 gates cloned), in about 8 minutes.
Of 60,814 cells, 55,523 stayed locked in legalization, and 3,611 nets lost their wires.
The detailed route of those nets was still in iteration 0 at the time of this record, 50% through it with 4,570 markers after about 45 minutes; it is not finished, so the final database below skips this stage.

Final database (``SLICE_FINAL_SOURCE=6_2_eco``, ``final_timing.txt``, one mode and corner a session, parasitics from ``final.spef``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS
     - hold WNS
     - worst paths
   * - func, SS
     - -233.9 ps / -170.3 ns, 2,031 endpoints
     - +12.8 ps
     - ``rst_rb_n`` into clock-gate enables (``_75314_``, ``_75186_``) and ``u_tags.parked[*]``
   * - func, TT
     - -103.4 ps / -16.5 ns, 280 endpoints
     - +5.3 ps
     -
   * - func, FF
     - -37.3 ps / -2.1 ns, 149 endpoints
     - -24.2 ps, 13 endpoints
     - setup: ``rst_rb_n`` into ``_75314_``; hold: fill buffer and slot registers into bank 3's depth macro
   * - shift, FF
     - met
     - -20.4 ps
     -

Register clock arrival at SS is 276.6 to 462.3 ps (mean 328.0), and the SRAMs' 375.2 to 462.8 ps.
The worst clock-pin slew is 66.4 ps at SS.
There are 2,305 max-slew violations at SS against the 320 ps limit, the worst 652 ps at ``_66608_/A2`` and about 540 ps at the SE pins of clock gates and wait-list registers: the scan-enable net and a few high-fanout data nets were not buffered again after the tree, and no stage after global routing runs ``repair_design``.
Hold into bank 3's depth macro is the same miss as at global route (S8): its clock buffer ``clkbuf_sram_6`` is fed from a tree net 151 um away (``clknet_leaf_26_clk_rb``, chosen by the tree stage's reach of 200 um), and the long input wire makes the buffer take 209 ps.

The GDS (``final.gds``) streams the RVT and LVT cell layouts with the three SRAM abstracts left empty, as the kit ships no layout for them: 176,933 V1, 409,964 V2, 149,059 V3, 60,608 V4 and 19,419 V5 vias, 1,454 pins on M5 and 52 on M6, 184 child cells.

Top, run T9
-----------

T9 is ``make top-route`` at 3 threads on T8's global-route database (views of slice run S5 throughout, as in T7 and T8).
The markers fell from 16,875 after iteration 0 to 3,166, 2,063, 204, 140 and 136, stayed at 136 to 142 through iteration 19, and ended at 45 after iteration 20, in 2 h 27 min.
All 45 markers are on one net, ``net35441``, which runs from the spine (``place35441`` at 437.0, 206.8 um) to a repeater at the north edge (``wire39540`` at 437.3, 355.6 um) straight across ``u_slice2``: the router laid it on M6 at x = 454.3 um over the partition's obstruction, shorting to the obstruction (15), to the top's M6 straps (15) and breaking V6 cut spacing (15).

The stage's own timing report (-102.8 ps setup, -97.4 ps hold at SS) is wrong: it extracts the parasitics but never reads them into timing, so every wire counts as zero (the root buffer's net read 3.3 fF).
The new top ECO stage (``6_2_eco_route.odb``) reads them back; its figures below are the top's routed timing.
The stage removed ``net35441``'s wire and routed it alone again: the router ended with 44 markers on the same net after 20 iterations (1 h 35 min at 3 threads), so the net needs its own repeater in a channel or a layer of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - T8, global route
     - T9, routed and extracted
   * - setup WNS / TNS at SS
     - -400.3 ps / -109.4 ns, 1,834 endpoints
     - -366.9 ps / -89.7 ns, 1,779 endpoints
   * - hold WNS at SS / FF
     - -5.9 / -36.1 ps
     - +18.4 / -14.7 ps (one endpoint, ``u_req0.head_target[2]``)
   * - slice clock pins at SS
     - 290.7 to 303.0 ps
     - 292.9 to 304.7 ps
   * - top register clock arrival at SS
     - 590.3 to 705.7 ps
     - 568.6 to 681.7 ps
   * - worst clock-pin slew at SS
     - 310.2 ps
     - 280.6 ps
   * - ready outputs, setup slack
     - sh0 -50.8, sh1 -63.1, rz0 -119.6, rz4 -96.9 ps
     - sh0 -41.5, sh1 -25.3, rz0 -90.7, rz4 +71.0 ps
   * - router markers
     -
     - 45 after the route, 44 after the ECO (one net)

The worst setup path is unchanged in kind: ``accept_enable`` into ``u_slice0``'s rasterizer pin (-366.9 ps), then ``rz*_quad_valid`` through the port mask (-215 to -229 ps), the rasterizer budget split that keeps the placed timing target open.

Sign-off of S9, partial
-----------------------

``signoff run signoff/zrb_slice.toml -j 6 --record`` on S9's final database, GDS and synthesised netlist had reported these checks when this record was written (its remaining checks were still running):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - lock, placement, size, grid, design, crossings, equiv, lvs, parasitics, corners
     - PASS
     -
   * - structure
     - FAIL, 5 of 6
     - 46 slice inputs are never read (``fill_id[2]`` to ``fill_id[4]``, ``fill_last``, ``rb0_req_data[15]`` and 41 more) and are not listed under ``[[allow]]`` with a reason
   * - electrical
     - FAIL, 6 of 13
     - max slew in both modes at every corner: 2,287 pins over at SS (worst 652 ps at ``_66608_/A2``), 1,603 at TT, 1,880 at FF
   * - slack
     - FAIL, 31 of 36
     - func setup at SS -233.9 ps (2,031 endpoints), TT -103.4 ps, FF -37.3 ps, all from ``rst_rb_n`` into ``_75314_/ENA``; hold at FF -24.2 ps in both modes (13 endpoints into bank 3's depth macro)

Its slack figures equal the flow's own final timing to 0.1 ps.
LVS traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck) with the SRAMs as black boxes.

Not run or not finished
-----------------------

* The slice's routed timing ECO (detailed route of 3,611 nets) is unfinished; the final database is the VT-swap ECO's.
* The slice's sign-off run had not finished routing, DRC, power, IR and the function checks at the time of this record, and the top's has not been run.
* No ``repair_design`` runs after global routing at either level, which leaves the slice's 2,305 slew violations.
* The top's route stage reports timing without parasitics; its ECO stage reports the extracted figures.
