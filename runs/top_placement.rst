Top placement
=============

The top is placed with the eight slices as hardened blocks, each an abstract and a timing model written from the slice's placed database, one corner a session.
The die is 734.4 x 367.2 um (269,672 um2, 2:1), with slices of 166.2 x 144.5 um, a 70.2 um spine, 9.0 um channels, and the south row mirrored (MX).

T1: placeholder slice views
---------------------------

With placeholder views, the worst output path was ``rz2_pass_valid`` at -216 ps against the 460 ps rasterizer budget.
All of it was the fan-out of the single port-mask synchronizer output across the die.
Repair brought it to -23 ps (``rz7_quad_ready``) and -2 ps (``sh1_req_ready``).
The worst internal path was the idle counter compare in the clock-enable control at -50 ps.

T2: views of the slice
----------------------

.. code-block:: text

   WNS -421 ps (paths into slice pins), TNS -123 ns, 1,454 failing endpoints, hold +20.7 ps
   register to register inside the top  -83 ps  evict owner select into the 8:1 evict data mux
   input to register                   -90 ps
   register to output                 -157 ps

The paths into slice pins carry the slice's own input budget, which the slice at S1 did not meet.

A later view written from the slice database with stitched chains gave a clock-to-``scan_out`` arc of -3,160 ps, and the top then read -4,003 ps.
That view is wrong; its cause (the timing model of the stitched chain under the functional constraints) is not found yet, and the figure is not a timing result.

.. image:: img/zrb_top_place.png

T3: clean checkout of commit a630950
------------------------------------

The CI entry point placed the top on views of slice S3 (162.1 x 140.1 um), giving a die of 717.1 x 358.6 um (257,131 um2, 2:1) with the same spine and channels.
Every CI step passed (9 of 9, 41 minutes on 15 cores).
The placed figures repeat the view fault above and are not a timing result:

.. code-block:: text

   setup_wns_ps -3242.1
   hold_wns_ps -2884.0
   cells 30554   cells_RVT 29782   cells_LVT 772   cells_SLVT 0
   -3242.1 _23494_ -> u_slice7

Not run: clock tree, routing, power-grid analysis, sign-off timing.
