Clock trees and routing, first pass
===================================

These runs took both levels from placement into clock tree synthesis and routing for the first time.
They were made from the work tree that was committed as 775da23 to a501a4a, with the slice RTL of commit 4e74806 (before the miss-count change of RV-06 in 7042c12, which the next rebuild takes in) and the top RTL of 775da23.
Timing is at SS (0.63 V, 100 C) and FF with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty, with propagated clocks.
Parasitics are the placement estimate or the global router's, never extracted, because no level finished detailed routing.

Slice
-----

The clock tree (run S4, ``make slice-cts``) is built from the ``clk_rb`` pin with LVT BUFx12f buffers and clock wires estimated on M5.
The SRAM clock pins are taken off the net before the tree is built and hung on the ungated register tree afterwards, each behind its own buffer at the registers' mean arrival, so that the tree builder does not put them on an early macro tree.
Hold is repaired with SS and FF loaded together and a 10 ps margin, with ``scan_en`` and ``test_mode`` free so that shift paths are repaired too.

The first global route of the placed slice overflowed (519 to 1,027) over the macros, where M6 is the only free horizontal layer, and at the channel mouths.
Layer adjustments of 0.25, 0.2, 0.15, 0.1 and 0 on M2 to M6 removed the overflow completely (run S5).

.. list-table::
   :header-rows: 1

   * - figure
     - S4, clock tree (``5_cts.odb``)
     - S5, global route (``6_1_groute.odb``)
   * - setup WNS / TNS at SS
     - -226.6 ps / -69.9 ns, 1,850 endpoints
     - -234.7 ps / -125.8 ns, 2,329 endpoints
   * - setup WNS at FF
     - +150.1 ps
     - +148.0 ps
   * - hold WNS at SS / FF
     - +15.0 / +8.0 ps
     - +19.1 / -1.0 ps (one endpoint)
   * - register clock arrival at SS
     - 280.6 to 403.6 ps, mean 328.0
     - 292.4 to 435.2 ps, mean 342.4
   * - SRAM clock arrival at SS
     - 367.8 to 388.6 ps
     - 377.5 to 405.8 ps
   * - worst clock-pin slew at SS
     - 64.3 ps (SRAM pins)
     - 65.5 ps (53.7 ps at TT)
   * - hold buffers added
     - 4,871
     - 707
   * - cells (RVT / LVT / SLVT)
     - 62,642 (58,507 / 4,135 / 0)
     - 63,406 (59,271 / 4,135 / 0)
   * - utilization of the core
     - 77.5%
     - 77.8%
   * - global-route overflow
     -
     - 0 (M2 55%, M3 63%, M4 39%, M5 33%, M6 32% used)

The setup miss is caused by the clock, not by logic depth.
After the tree, 702 register-to-register endpoints fail (worst -114 ps), 905 port-to-register endpoints (-102 ps, mostly ``rb*_rsp_grant``) and 57 clock-gate enables (-209 ps).
The clock gates with large subtrees see their clock 130 to 180 ps before their registers do, so both the gate enables and the paths out of the late registers lose that time.
Cloning the gates into groups of 24 registers made it worse (-332 ps after electrical repair), because the enable nets then fan out across the partition.
Moving the clock pins of the 34 latest gates up the tree cut the spread from 123 to 94 ps and TNS by a quarter in a trial; that change is not yet in the flow.

Detailed routing (run S6) first stopped with DRT-0255 because every macro stood 6 nm off the M4 track grid.
The route stage now lifts the macros onto the grid.
The second attempt finished iteration 0 after 73 minutes with 32,883 markers and was stopped in iteration 1, so the slice has no routed database, GDS or routed views yet.
At 77.8% utilization after hold repair, the partition is much denser than the 52% start.

.. image:: img/zrb_slice_groute.png
   :width: 480

The slice at global route (S5).
Congestion before and after the layer adjustments: ``img/zrb_slice_place_congestion.png`` and ``img/zrb_slice_groute_congestion.png``.

Top
---

The slice views are now written one corner a session, without a driving cell on the clock, and with the slice's real clock tree path.
The earlier views let a top timed with ideal clocks subtract a clock tree delay of 3,051 ps from every arc, because the placed slice had no tree but 1,238 clock pins on one net.
That was the -3,242 ps of run T3.

Run T4 placed the top on views of S3 after the RTL changes for timing (a masked-ready synchronizer per port group, eight slice reset registers, four evict-select copies a slice, FIFO heads leaving from their register).

.. list-table::
   :header-rows: 1

   * - figure
     - T3 (wrong views)
     - T4, placed (``4_place.odb``)
     - T5, clock tree (``5_cts.odb``)
   * - setup WNS / TNS at SS
     - -3,242 ps / -16,799 ns
     - -84.5 ps / -0.41 ns, 17 endpoints
     - -303.9 ps / -49.7 ns, 1,354 endpoints
   * - hold WNS at SS / FF
     - -2,884 ps
     - +19.5 ps at SS
     - +16.3 / +4.8 ps
   * - top register clock arrival at SS
     -
     - ideal
     - 625 to 687 ps, mean 658
   * - slice clock pins at SS
     -
     - ideal
     - 321 to 366 ps
   * - cells (RVT / LVT / SLVT)
     - 30,554 (29,782 / 772 / 0)
     - 29,441 (28,805 / 636 / 0)
     - 33,960 (32,176 / 1,784 / 0)

All 17 failing endpoints of T4 are rasterizer pins of the slices, for example the root-gate enable register through the port mask into ``u_slice4/rz_quad_valid`` (-84.5 ps).
After the 460 ps rasterizer budget outside, the slice's own input arcs take 591 of the remaining 647 ps, so the top has about 57 ps for the port buffer, the mask gate and the wire.
Every other path of the top meets timing in T4.

The clock tree of T5 is an LVT skeleton of eight BUFx16f buffers (port, centre, two branches, four column taps) under a wide-spacing rule, with the root gates beside the slice clock pins, stock trees below the taps, and delay buffers ahead of each register group until its mean matches the slices' registers.
Its worst setup endpoints are the enables of clock gates that the tree builder cloned.
The ready outputs (DR-09) have +28.7 ps (``mem_fill_ready``), +29.3 ps (``mem_fill_req_valid``), +55.9 ps (``mem_evict_valid``), -18.7 and -23.0 ps (``sh0_req_ready``, ``sh1_req_ready``) and -6.1 to -39.5 ps (``rz*_quad_ready``) of setup slack, and about +200 ps of hold.

Global route of the top (run T6) with an adjustment of 0.10 and ten congestion iterations left 735 overflow on M3 only (at most one a gcell), with M2 43%, M3 13%, M4 37%, M5 14%, M6 24% and M7 0.02% used and 1.80 m of wire.
On global-route parasitics before repair, setup was -340.2 ps at SS (TNS -118.7 ns) and hold -47.8 ps at FF, with the top's registers at 726 to 799 ps.
The run was stopped when the incremental route after hold repair had not ended, so its database was not saved and the figures are from its log.
The clock-pin slew at the top's registers is 209 ps at SS in T5, far over the 60 ps limit at TT, and the top has 33,960 cells after its tree.
The router has no per-net layer range, so the trunk and H-tree did not go onto M7 (DR-23 open).

Not done in this pass
---------------------

No level is routed in detail, so there is no GDS, no extracted parasitics and no full ``signoff`` run of either level.
The clock insertion and skew targets are missed on estimated wires (run F2 in :doc:`checks`).

.. image:: img/zrb_top_cts_density.png
   :width: 640

Placement density of the top after the clock tree (T5): the eight partition abstracts in two rows, the spine's logic between them, and the edge bands.
