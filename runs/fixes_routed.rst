Routing of the RTL fixes, and the port copies at the channel mouths
===================================================================

These runs took S12 and T12 (:doc:`rtl_fixes`, RTL of commit c113734) from global route on through detailed routing, and tried the top's port copies of ``accept_enable`` at the mouths of the channels (T13).
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and propagated clocks; "extracted" figures are on parasitics extracted from the routed wires, the others on the global router's estimate or the placement's.
Thread counts were fixed for each stage: 11 for the slice's detailed route, 4 for the top's.

Slice, run S12 routed
---------------------

``make slice-route THREADS=11`` on S12's global-route database (flow of commit 0cfe2da, 20 iterations at most).
The router's markers after each iteration:

.. code-block:: text

   iteration   0       1       2      3     4     5     6     7
   markers     47,515  14,852  13,125 2,074 702   385   299   278

S10's route ended with 0 markers after iteration 13 (33,036 / 7,425 / 6,312 / 416 / 64 / 16 after iterations 0 to 5); S12, with 80.7% of the core filled at global route, started from 47,515, and its first three iterations took about 45, 70 and 65 minutes.
The route was stopped with the session in iteration 9, 5 h 40 min after it started, with 266 markers after iteration 8 and 220 at 70% of iteration 9; iteration 8 alone took 19 min 38 s of wall time for 21 min 51 s of processor time, since a few regions held every marker.
S12 therefore has no routed database, final database, GDS, views or sign-off, and T12 (above) has no final stage, since that merges S12's GDS.

The cause is the outline, not the router.
The netlist of commit c113734 has 50,695 cells (8,105 um2) where the freeze's had 45,647, and the outline frozen for the latter starts it at 55.6% (``scripts/check_utilization.py`` on S12's floorplan: FAIL against 52% within one point).
After the tree and repair that became 80.7% of the core at global route with 65,544 cells (S10: 56,735), and the first iteration's markers rose from 33,036 to 47,515.
The outline is derived again from the new netlist at 52% (run S13, below).

Top, run T12 routed
-------------------

``make /work/main/build/zrb_top/6_route.odb TOP_SLICE_ODB=build/zrb_slice/5_cts.odb TOP_THREADS=4`` on T12's global-route database (flow of commit 0cfe2da), then ``make top-eco`` (its extraction and timing; no net was routed again), with the stages up to global route held as they were (``make -o``), since the top flow changed in commit 47800f3 while the route ran.

.. list-table::
   :header-rows: 1

   * - figure
     - T11 (RTL of b04d199)
     - T12
   * - setup WNS at SS, global route
     - -382.6 ps (T10)
     - -358.8 ps (2,050 endpoints)
   * - detailed route
     - 0 markers
     - 0 markers after iteration 7, 2 h 13 min (18,481 / 3,854 / 2,453 / 240 / 97 / 92 / 92 / 0)
   * - setup WNS / TNS at SS, extracted
     - -371.3 ps
     - -192.4 ps / -90.8 ns, 1,995 endpoints
   * - setup WNS at FF, extracted
     -
     - +120.2 ps
   * - hold WNS at SS / FF, extracted
     -
     - +6.7 ps / -1.8 ps (6 endpoints, ``scan_in[206]`` into the fill skid's chain head, and rasterizer data inputs of ``u_slice1``)
   * - top registers' clock arrival, extracted
     -
     - 555.6 to 661.0 ps, mean 603.9 ps; worst clock-pin slew 178.7 ps
   * - cells (with fill)
     -
     - 286,491, no SLVT

The worst setup paths after extraction, from ``reports/6_2_eco_route.setup.rpt``:

.. code-block:: text

   -192.4 fill_id[1]$_DFF_P_ u_slice4
   -185.2 slice_accept[0]$_DFF_P_ u_slice0
   -174.1 fill_id[0]$_DFF_P_ u_slice4
   -168.9 u_req0.u_ingress.count[1]$_DFF_P_ u_slice3
   -159.3 u_slice3 sh1_rsp_data[14]$_DFF_P_
   -155.3 rb0_req_data[26]$_DFF_P_ u_slice7

Extraction reads 166 ps better than the global router's estimate, which had put its worst path (``slice_accept[0]`` into ``u_slice0``, -358.8 ps) on long detours round the partition.
Three families are left, all crossings of the spine over most of the die's width on a half-cycle budget each side: the fill beat's id and data broadcast from the east edge to every slice, the request ingress FIFO's count into the far slices' request pins, and the response data from a far slice into the shader-port egress registers; with the port copy in the spine next to them.
They need a register stage on the way (RTL) or the registers moved to the middle of their fanout; no flow setting here takes them out.
.. image:: img/zrb_top_t12_routed_density.png

Cell density of T12's routed database (``flow/common/picture.tcl`` on ``6_2_eco_route.odb``): the spine holds the top's logic, with the partitions' abstracts above and below it.

T12 has not been through final, GDS or sign-off: its final stage merges the slice's GDS, which comes only from S12's final database.

Top, trial T13: port copies at the channel mouths
-------------------------------------------------

The port copy of ``accept_enable`` for each rasterizer port sat in the spine beside its partition (T11, T12), and its path to the mask gate beside the rasterizer pin, on the far side of the partition, went round the partition (T12: -358.8 ps at global route).
T13 puts each copy at the mouth of the channel west of its partition, in the edge band, about 16 um from the mask gate, before the chains are stitched (``TOP_PORT_COPIES=mouth``, commit 47800f3), and ends each top chain on the flop of its clock nearest its ``scan_out`` port.
It ran in a build folder of its own from T12's global placement inputs (same slice views of S12's tree database), two to four threads a stage.
T13a and T13b ran on work-tree versions of the changes of commit 47800f3, T13 on those changes as committed, T13c and T13d on the changes of commit 1134e5b (T13c with its chain heads still those of 47800f3).

.. list-table::
   :header-rows: 1

   * - step
     - what it showed
     - change
   * - T13a: copies at the mouth, on the tree builder's leaves
     - tree stage -195.2 ps (T12: -192.6 ps), setup TNS -6.7 ns (T12: -14.5 ns), but the copy ``slice_accept[0]`` clocked at 820.2 ps against a mean of 627.8 ps, with 237 ps of slew at its clock pin, over one long leaf wire from the spine
     - a clock branch of its own for each copy: a head beside the tap, repeaters where the channel meets the spine, in the channel's middle and beside the copy, and the balance step's delay buffers ahead of the head
   * - T13b: own branches, with the head at the channel
     - copies clocked at 624.6 to 636.0 ps against a target of 633.2 ps; the global router dropped the wide-spacing rule net by net (``GRT-0273`` on ``clk_rb_centre_east_out``, then on ``clk_rb_tap0_out``) and was stopped
     - the branches route as signals, and the head sits beside the tap, so that the tap's net stays short in the spine
   * - T13
     - tree stage -171.5 ps (TNS -6.4 ns, 256 endpoints), worst top clock pin slew 153.9 ps; global route -240.6 ps after repair (T12: -358.8 ps), but 1,013 overflow (M7 626, M2 284, M6 103)
     - see below
   * - chain ends
     - every top chain's last flop within 98.6 um of its ``scan_out`` port (T12: ``slice_accept[0]`` to ``scan_out[194]``, about 680 um, -83.6 ps output setup in T11's sign-off)
     - kept in the default flow (commit 47800f3)
   * - T13c: a buffer of its own on each copy's D input, at the spine end of its channel
     - tree stage -171.5 ps (TNS -5.9 ns, 238 endpoints); global route overflow 1,038, the 284 entries of M2 now all on one scan net (below)
     - each top chain also starts on the flop of its clock nearest its ``scan_in`` port (every head within 100.3 um of it)
   * - T13d
     - tree stage -171.5 ps (TNS -6.1 ns, 215 endpoints); global route 0 overflow (after five extra rounds), -296.2 ps after repair (TNS -69.9 ns, 2,042 endpoints), FF hold -9.1 ps at one endpoint
     - its detailed route was started at the end of this record and is not part of it

The 284 congestion entries of T13's report are one net, ``net40968``, between two repeaters that placement repair had put on a straight line over partition 6 and that legalization moved into the channels either side of it (x 360.7 and 526.0 um, y 61 to 90 um): the net crosses the partition, where no layer runs its way.
T13's net was not traced back to its driver. Taking it for the copies' D net, which the eight copies share (synthesis gave them one reset gate), T13c gave each copy's D a buffer at the spine end of its channel.
T13c's 284 entries were again one net across partition 6, now ``net40976``, and traced: a chain of repeaters from ``scan_in[194]`` on the east edge to the first flop of its chain, the copy ``slice_accept[5]`` in the south edge band, since the serpentine starts each chain in the lowest band.
T13's chain 194 started on the same copy, so its crossing net was most likely this one too.
With the copies' data paths out of the worst list, T13d's worst paths at global route are their own reset: ``rb_rst_n`` from the reset synchronizer through the copies' shared reset gate to the copies at the far mouths (-296.2 ps into ``slice_accept[0]``, -266.9 ps into ``slice_accept[4]``), then the root gates' enables (-241.9 ps) and the request ingress count into the far slices (-236.1 ps).

.. code-block:: text

   -296.2 rb_rst_n$_DFF_PN0_ slice_accept[0]$_DFF_P_
   -266.9 rb_rst_n$_DFF_PN0_ slice_accept[4]$_DFF_P_
   -241.9 u_clock.g_root[5].u_gate.enable$_DFF_P_ u_slice5
   -236.1 u_req0.u_ingress.count[0]$_DFF_P_ u_slice3

The global router's estimate read T12 166 ps worse than its extraction, so T13d's -296.2 ps against T12's -358.8 ps at the same stage is the comparison that holds, not the extracted -192.4 ps.
The mouth placement stays a setting (``TOP_PORT_COPIES=mouth``) and the default keeps the copies in the spine, until the copies take their reset from a register that sits near them (each partition's own reset register, an RTL change) and a routed T13 shows the gain after extraction.

CI trial C8
-----------

``bash .ci/run`` on a clean clone of commit 1134e5b with an empty home, at the lowest CPU priority beside S12's route and the T13 runs, passed 9 of 9 steps in 4,441 s (slice placement 2,415 s, top placement 1,664 s, the function checks of both levels beside them).
The top flow of commit 47800f3 in its default setting also passed, in T13's build folder, top placement, the floorplan and scan check (19 of 19) and the top's early sign-off (lock, placement, exceptions, constrained, sdc).
