Top clock-pin slew
==================

The specification bounds the slew at every clock pin at 60 ps at TT (*Clocks*).
A clean build of commit afcc50b (slice S22, top T27 below) misses it at one of the top's 5,721 clock pins in both modes.
These runs find the cause, change the top's tree stage and global-route stage (commit 8ac624f), and build the top again from the same slice.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and propagated clocks, and hold at FF.
Sign-off figures come from ``signoff run signoff/zrb_top.toml`` (signoff 1.6d); ``--only clocks`` runs are named as such.

Cause
-----

Trial T26a is the top on the flow of afcc50b, built against views of the slice's global-route database (S22's, equal to S21's), at 4 threads.
A diagnostic read of its global-route database (the stage's own global route, then ``estimate_parasitics -global_routing``) ranks the clock pins at SS:

.. list-table::
   :header-rows: 1

   * - clock pin (T26a, global route, SS)
     - slew (ps)
     - leaf net, driver, fanout
     - driver output slew (ps)
     - distance from the driver (um)
   * - ``u_rsp1.half_valid[0]``
     - 63.1
     - ``clknet_3_7_0_clk_rb_leaf1``, BUFx12f, 4
     - 18.8
     - 44.3
   * - ``g_raster_mask[4].u_sync.meta_n``
     - 57.3
     - same net
     - 18.8
     - 41.9
   * - ``evict_credit[5]``
     - 51.2
     - ``clknet_3_5_0_clk_rb_leaf1``, BUFx12f, 9
     - 27.9
     - 43.3
   * - ``slice_accept[1]``
     - 45.8
     - ``clknet_3_3_0_clk_rb_leaf1``, BUFx12f, 15
     - 29.2
     - 31.3

Pins over 40, 45, 50, 55 and 60 ps: 30, 13, 4, 3 and 1 of 5,768 (registers, clock gates and the partitions' clock pins).
The slow pins are leaf sinks 40 to 44 um from a strong, fast leaf driver, so the wire sets their slew.
The leaves route as signals on M2 to M7 at the default rule, while the tree stage estimates every clock wire as M6, where it reads 46.1 ps at worst; and the tree stage's far-group split took sinks only from 50 um on.
On T26a's routed, extracted database the flow reads 55.2 ps at SS on the same pin, and sign-off (``--only clocks``) reads 52.0 ps at TT on it, inside the limit; built against the slice's final views, the same flow leaves ``evict_credit[1]`` 45.2 um from its leaf driver (T27).

Change (commit 8ac624f)
-----------------------

- ``flow/top/cts.tcl``: on a net with register or clock-gate loads, sinks from 30 um on get a split buffer (BUFx4f) for each 40 um group; a net of the tree that drives only buffers keeps 50 um.
- ``flow/top/clock_slew.tcl``, at the end of the global-route stage: a clock net whose sinks exceed ``TOP_CLOCK_SLEW_PS`` (50 ps at SS, on global-route parasitics) gets the next driver size where the driver's output slew is at least what the wire adds, else a BUFx4f at the mean place of its slow sinks; then placement and global route again, up to ``TOP_CLOCK_SLEW_ROUNDS`` (3) rounds. The partitions' clock pins, driven by the root gates, are listed and left alone. The edits are made in odb: the resizer's ``insert_buffer`` and ``replace_cell`` stopped with EST-0104 after the second global route of trial T26c's first attempt.
- ``TOP_THREADS`` is 8.

.. list-table::
   :header-rows: 1

   * - trial (views of the slice's global-route database)
     - split buffers
     - worst clock-pin slew, global route, SS (ps)
     - routed, SS, flow (ps)
     - sign-off ``--only clocks``, TT (ps)
     - setup after the ECO stage, SS (ps), endpoints
   * - T26a, flow of afcc50b, 4 threads
     - 31
     - 63.1 (``u_rsp1.half_valid[0]``)
     - 55.2
     - 52.0 (``u_rsp1.half_valid[0]``), port-register skew 29.2 ps
     - -127.7, 1,510
   * - T26b, commit 8ac624f's change, 4 threads
     - 44
     - 46.9 (the root gates' partition pins); registers 45.3 at most, none over the 50 ps target
     - 47.6
     - 42.2 (``rb1_req_valid[0]``), port-register skew 31.3 ps
     - -136.5, 1,192
   * - T26c, the global-route stage of T26b again with a 40 ps target
     - 44
     - 46.9 at the partition pins; 18 pins over 40 ps, then 12 and 11 after rounds 1 and 2 (two upsized drivers, then two buffers, then one more upsize)
     - not routed
     - not run
     - -221.9 at global route (T26b: -221.6)

T26c was run to take both branches of the repair; its 40 ps target is not the flow's.
Setup after the ECO stage differs by 8.8 ps between T26a and T26b, within the spread of these trials, and T26b has 318 fewer failing endpoints.

T27: the clean build of afcc50b
-------------------------------

T27 is the top on the flow of afcc50b (a work tree of that commit, its default 4 threads), built by ``make top-final`` against S22's final views and GDS: the top that a clean ``make signoff`` of afcc50b builds.
After its VT-swap ECO the flow reads -150.3 ps at SS (1,265 endpoints), +0.4 ps of hold at FF, and a worst clock-pin slew of 90.4 ps at SS at global route and 74.1 ps routed and extracted.
The diagnostic read of its extracted database puts ``evict_credit[1]`` first at 74.1 ps at SS: a sink 45.2 um from the BUFx12f leaf driver of ``clknet_3_5_0_clk_rb_leaf1`` (4 sinks over 86.7 um, driver output 26.6 ps), inside the old split's 50 um; then ``slice_rst_n[5]`` at 51.6 ps, 35.9 um from its driver.
Sign-off ``--only clocks`` on T27 fails slew in both modes with 68.847 ps at TT at ``evict_credit[1]``, 1 of 5,721 pins over, the figure and pin of the clean build of afcc50b; the port-register skew items pass.

S22 and T28: a clean build of commit 8ac624f
---------------------------------------------

S22 is the slice built by ``make slice-final slice-views`` from an empty build folder at the default 8 threads (synthesis at 23:12, views at 02:57).
Its detailed route (2 h 53 min of routing, 10,618 s for the stage) leaves the same marker counts after every iteration as S21's at 10 threads (32,842 after iteration 0, 8,252 after iteration 1, 0 at the end), its final timing is S21's (-137.1 ps at SS over 1,286 endpoints, +20.1 ps of hold at FF in the flow), and its sign-off run (``--record``, -j 3, 56 min) says SIGNOFF OPEN with S21's figures: slack, clocks and electrical open, 25 checks passed, and no figure of ``runs/signoff.csv`` changed.

T28 is the top of commit 8ac624f built by ``make top-final top-picture`` against S22's final views and GDS, at the new default of 8 threads, in 1 h 10 min (detailed route 2,414 s, 0 markers).

.. list-table::
   :header-rows: 1

   * - T28 stage (flow figures)
     - setup at SS (ps), endpoints
     - hold at FF (ps)
     - top registers' clock arrivals at SS (ps)
     - partitions' clock pins (ps)
     - worst clock-pin slew at SS (ps)
   * - tree
     - -83.3, 1,264
     - +8.9
     - 588.4 to 647.4
     - 292.5 to 298.6
     - 44.4
   * - global route (46 split buffers; clock-slew repair: 0 pins over 50 ps, worst 45.5 ps)
     - -202.6, 1,989
     - +3.2
     - 598.1 to 660.4
     - 298.9 to 302.9
     - 45.5
   * - detailed route, extracted
     - -139.3, 1,992
     - -6.6
     - 566.7 to 632.0
     - 272.6 to 280.3
     - 44.0
   * - VT-swap ECO (5,797 cells to LVT, 8 put back for hold)
     - -139.8, 1,096
     - -6.6
     - 566.7 to 632.1
     - 272.6 to 280.3
     - 44.0

T28's sign-off ran as two runs side by side on commit 8ac624f: every check but drc (``--only ... --record``, -j 7) and drc alone (-j 4).
The first said SIGNOFF FAIL: 24 checks passed; rtl failed only on the pending row ``zrb_top:rtl`` ("nothing fails under the pending row zrb_top:rtl: remove the row"), since the netlist now keeps ``settle_q`` apart and rtl's 6 other items pass; slack, electrical and levels are open.
The row is removed.

.. list-table::
   :header-rows: 1

   * - T28 sign-off
     - figure
   * - clocks
     - pass, 16 of 16 items: clock-pin slew 34.97 ps at TT (``u_regs.u_ahb.clock_running_q[5]``, 0 of 5,721 pins over 60 ps); port-register skew 41.1 ps at SS on ``clk_rb`` (at most 57.1 ps, ``u_evict.u_output.count[1]``) and 129.3 ps on ``clk_fab`` (at most 200 ps)
   * - slack
     - open: setup -137.4 ps at SS, ``mem_evict_ready`` into the clock-gate enable ``_34546_/ENA`` (the gate's clock pin at 407 ps, its registers at 598 ps), 1,096 of 16,522 endpoints, 45.16 ns in all; then ``sh0_rsp_ready`` and ``sh1_rsp_ready`` into other gates (-112.0 to -90.1 ps); output ``sh1_req_ready`` -15.8 ps; TT +34.8 ps; hold +6.0 ps at SS, -9.8 ps at FF at 2 endpoints (``u_regs.u_ahb.phase_offset[6]`` into ``error_second_q``, ``clk_fab``)
   * - electrical
     - open: max slew at 76 pins at SS (worst 401.8 ps at ``_20840_/C``), 14 at TT, 10 at FF; capacitance passes
   * - ir
     - pass: 1.49% on VDD, 1.62% on VSS
   * - routing, lvs, grid, parasitics, corners, power
     - pass (560 mW on the workload at TT; 0 opens and 0 shorts over 47,081 signal nets)
   * - function (lock, design, bench, coverage, mutants, gatesim)
     - pass; the one surviving mutant is #27, argued equivalent in the plan
   * - levels
     - open: the slice's report says OPEN
   * - record
     - 20 figures written to ``runs/signoff.csv``: setup -0.1374 ns (T24: -0.1620), hold -0.009786 ns (T24: -0.002947), synthesized cells 22,249 (T24: 22,212), cell area 5,478.14 um2, wire length 1.78133e+06 um, power 559.979 mW
   * - drc
     - pass, 3 of 3 items on 548 of the die's 2,738 windows (``--only drc``, -j 4, 6,623 s, beside the rest); 292,572 markers lie in 20 rules that stock blocks break too and are not judged

C20
---

A clean clone of commit 8ac624f, run by ``bash .ci/run`` with an empty environment at the lowest CPU priority beside T28's sign-off, passed 9 of 9 steps in 1,916 s.
CI places both levels and runs no tree stage, so the change of 8ac624f is not exercised there; CI already set 8 top threads.
