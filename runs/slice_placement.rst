Slice placement
===============

S1: first placement
-------------------

The first synthesis of the full slice gave 52,780 cells and 11,160 flops, 84.5% of them behind clock gates, with RBQ_DEPTH at 16.
The plan's estimate was 26,000 cells.
The readback queue is about 5,000 cells, so no RBQ_DEPTH in the range 8 to 24 comes near the estimate.
The three 64-way, 19-bit tag compares alone take about 8,000 cells, and the plan fixes about 11,000 flops of storage.

Placed at SS after repair, the slice missed by far:

.. code-block:: text

   setup_wns_ps -565.1
   setup_tns_ps -1033662.2
   setup_violations 4049
   hold_wns_ps 18.7

The density map was even, with no bin over about 90%, and the worst paths were 25 to 39 cells deep with little wire, so the cause was logic depth in the RTL.
The groups were:

* the tag lookup of the test pipe and of each readback lane, followed in the same cycle by the recently-used update, the victim search over 64 lines, the allocation and the tag write enable that fans out to 1,216 flops;
* slice inputs used without a register (``cfg_alloc_hold``, ``rb*_rsp_grant``, ``fill_req_grant``, ``cfg_surface_base`` and ``cfg_surface_pitch`` into a 16 x 16 multiply);
* bank and counter macro addresses driven straight from deep logic;
* event counter increments computed from late pipe decisions.

Fixes in the RTL: every slice input registered at the boundary, the victim chosen one cycle ahead from registered state, the allocation decided in one cycle and written in the next with the new tile compared directly, the line number split over two cycles, and the event increments registered before counting.
Registers written every cycle or reset outside their enable were put under enables, which brought the gated share over 90%.

S2: placement after the RTL changes
-----------------------------------

.. code-block:: text

   setup_wns_ps -61.6
   setup_tns_ps -3697.5
   setup_violations 272
   hold_wns_ps 21.0
   cells 58951
   cells_RVT 55883
   cells_LVT 3068
   cells_SLVT 0

Worst paths:

.. code-block:: text

   -61.6 u_test.skid_head_reg -> u_test.u_wait.older[50]_reg
   -61.3 u_test.skid_head_reg -> u_test.u_wait.older[61]_reg
   -53.5 u_counters.staged_valid_reg -> u_tags.victim_found_reg
   -52.2 u_test.skid_head_reg -> rz_quad_ready_reg

The remaining paths run from the skid head through the T1 lookup into the wait list's age matrix and the skid pop.
Global route estimate on the placed database: 57% of the track resource used, 519 overflowing edges, all horizontal, in the channels east of the bank 1 and bank 2 depth macros where the read data turns toward the shared band.

.. image:: img/zrb_slice_place.png

.. image:: img/zrb_slice_place_density.png

Floorplan: the four depth macros and their stencil and counter macros stand along the rasterizer edge with their pins facing channels of 15.6 um, and the shared logic takes the 54.9 um band toward the spine edge.
With 7,899 um2 of standard cells (scan flops included) and 7,584 um2 of macros at 52% starting utilization, the core is 162.8 x 139.9 um and the die 163.9 x 142.0 um.

Not run: clock tree, routing, extraction, sign-off timing.
The S2 database was placed from the work tree of 22:55 with RBQ_DEPTH at 16; the committed RTL has RBQ_DEPTH at 8 and is placed by CI on every landing.

S3: clean checkout of commit a630950
------------------------------------

The CI entry point was run on a fresh clone of commit a630950 (RBQ_DEPTH 8), so this run rebuilds every stage from committed files.

.. code-block:: text

   cells            45826   (synthesis)
   flops            10750
   gated_flops_pct  91.0
   setup_wns_ps -39.8
   setup_tns_ps -3881.2
   setup_violations 166
   hold_wns_ps 19.8
   cells 56006   cells_RVT 53309   cells_LVT 2697   cells_SLVT 0
   chains 24, longest 448, shortest 447

Worst paths now start at the spine input ``rb0_rsp_grant`` and end in lane 0's input FIFO:

.. code-block:: text

   -39.8 rb0_rsp_grant -> g_lane[0].u_lane.fifo[15]_reg
   -39.2 rb0_rsp_grant -> g_lane[0].u_lane.fifo[12]_reg

The grant is a registered top output that arrives with the slice's spine input budget, and it still steers the FIFO's load in the same cycle.
Registering it at the slice boundary is the next RTL change.
The outline follows the smaller cell area: die 162.1 x 140.1 um, core 161.0 x 138.0 um, bank channels 15.1 um, shared band 53.0 um.
Stage times on 8 threads: placement flow 1,266 s, early sign-off 136 s.
