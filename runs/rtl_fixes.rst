RTL fixes of the sign-off paths, and the first runs on them
===========================================================

These runs took the setup families that the sign-off of S10 and T11 reported, and that no flow setting had taken out, back into the RTL (design review RV-13 and RV-14), with a few flow items of the same sign-off.
The RTL is that of commit c113734, the slice flow that of commit 0cfe2da.
Every run here started from an empty build folder on a new machine, from committed files only.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty; ideal clocks up to placement, propagated clocks from the tree on.

RTL changes after the freeze
----------------------------

Each change has a reason from a report, as the freeze asks.

.. list-table::
   :header-rows: 1

   * - change
     - cause
   * - ``zrb_response_buffer``: five entries in place of four; room is counted from the stored and held counts alone, without the grant of the cycle; the grant only selects between two next values made without it (the entry kept, or the entry above, each with a push written where it lands)
     - S10 sign-off: ``rb*_rsp_grant`` from the top through the room count into the lane's input FIFO, queue room and response data, -191.5 ps, 759 endpoints. The top's grant of an entry reaches the slice in the second cycle that the entry is shown, so a lane at one readback a cycle needs a fifth entry once room no longer counts the grant
   * - ``zrb_tag_store``: the allocated line's one-hot is a register loaded from the one-hot victim, where it was decoded from ``new_line`` in T1's cycle
     - S10 sign-off: ``new_line`` through the decode and the lookup into T1's decision and the counter unit's clock gate, -177.7 ps
   * - ``zrb_xbar_fifo`` with ``COUNT_ENABLES`` (used by the request port's ingress FIFO only): each entry's clock-gate enable comes from the count register alone, and push and pop only select the entry's next value
     - T11 sign-off: ``sh*_req_valid`` (570 ps port budget) into the enables of clock gates that the tree builder cloned beside far registers, -354.8 ps, the worst family of the top
   * - ``zrb_rb_config``: a register of each slice's event counter, loaded while that slice is selected, ahead of the eight-way select
     - T11 sign-off: the event-count select from every slice's pins, -240.0 ps

The function checks ran on these changes: ``signoff run signoff/zrb_slice.toml --only lock,design,bench,mutants,coverage -j 2`` and the same for ``zrb_top`` with ``-j 3``.
Both passed all five checks (slice: design 14 of 14, bench 14 of 14 through the top's bench, coverage 3 of 3, mutants 2 of 2; top: design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2), with the bench figures unchanged: 8 test quads and 2 readbacks a cycle, a readback hit latency of 8 cycles.

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - change
     - cause
   * - placement buffers every scan port that meets a scan flop, at its pin (48 ports in S12)
     - S10 sign-off: ``scan_in[0]``, ``scan_in[1]``, ``scan_out[19]`` and ``scan_out[23]`` on a flop with no buffer, since the chains are stitched after global placement's port buffers
   * - after the tree, each clock pin that was on ``clk_rb`` before it and is open after it joins the nearest ungated leaf net
     - S12's first tree stage stopped: ``clock_tree_synthesis`` left the clock pin of clock gate ``_84636_`` (202 registers of lane 0's skid behind it) unconnected, so those registers had no clock arrival (``-INF``), the mean arrival that the SRAM clock step aims at was not a number, and the step found no tree net (``no tree net within reach of u_banks.g_bank[0].u_depth.u_macro``). The pin was on ``clk_rb`` in the placed database and open right after the command; the rerun joined it to ``clknet_leaf_37_clk_rb``, 2.6 um away
   * - global route: useful skew (12 rounds of one clock buffer each, 15 ps kept on every path out of a moved register, at most 45 ps after the mean) after the two setup passes, then hold repair and a second ``repair_design`` with 20% slew and load margins
     - S10 sign-off: 342 slew misses at SS from nets that the setup and hold repairs moved after the first ``repair_design``; S11's useful skew on the routed database took the estimate from -190.2 to -156.6 ps but its reroute did not end
   * - hold margin 20 ps in place of 10 ps at the tree and global-route stages
     - S10 sign-off: -8.2 ps at FF at six bank SRAM inputs

Slice, run S12
--------------

``make slice-groute THREADS=10`` from an empty build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - S10
     - S12
   * - cells after synthesis (no macros)
     - 45,647
     - 50,695 (the response buffers' two next values per entry bit, and their fifth entries)
   * - flops behind clock gates after synthesis
     - 91.0%
     - 90.8% (10,136 of 11,166)
   * - placed setup WNS / TNS at SS
     - -181.2 ps
     - -127.8 ps / -22.8 ns, 771 endpoints
   * - worst placed paths
     - ``rb*_rsp_grant`` into the lane FIFO; ``new_line`` into T1
     - ``compare_address`` into the counter SRAMs (-127.8 ps); neither of S10's families is in the report
   * - placed cells, utilization of the core
     -
     - 57,621 (5,626 LVT), 76% after placement
   * - setup WNS / TNS at SS after the tree, hold at FF
     -
     - -166.2 ps / -111.6 ns, 2,349 endpoints; +17.8 ps
   * - clock arrival at SS after the tree
     -
     - registers 277.4 to 409.3 ps (spread 131.9 ps), SRAMs 393.0 to 412.3 ps
   * - setup WNS at SS on the first global route, before repair
     -
     - -348.1 ps / -244.2 ns, 2,972 endpoints (``u_wait.valid`` into ``t2_may_write``, -348.1 ps; ``t4_payload`` into lane 0's depth registers, -307.8 ps); hold -32.8 ps, 75 endpoints
   * - global-route overflow
     - 0
     - 0 (49.1% of the capacity used)
   * - setup WNS at SS after the two setup passes
     -
     - -149.2 ps, 1,141 endpoints (from -318.2 ps: 2,590 cells resized, 515 buffers, 92 clones)
   * - useful skew
     -
     - 490 clock buffers in 7 rounds; the worst slack stayed at -149.1 ps, since its endpoints are not registers that the step may move
   * - setup WNS / TNS at SS at the end of the stage
     - -211.6 ps
     - -153.0 ps / -42.2 ns, 1,104 endpoints (``compare_address`` into the tag store's ``allocate_one`` registers)
   * - hold WNS at FF at the end of the stage
     -
     - -17.2 ps, 3 endpoints (hold repair started from -169.3 ps at 1,306 endpoints, most of them scan inputs of the wait list)
   * - clock arrival at SS at the end of the stage
     -
     - registers 291.9 to 553.0 ps (spread 261.1 ps after useful skew), SRAMs 405.8 to 448.7 ps; worst clock-pin slew 126.3 ps
   * - cells, utilization
     -
     - 65,544 (9,905 LVT), 80.7% of the core
   * - stage time
     -
     - 5,676 s at 10 threads (the two setup passes about 35 minutes of it)

The global router reported no overflow in its log; the congestion map's own reading of the congestion report found one vertical overflow (``runs/img/zrb_slice_s12_groute_congestion.png``).
The slice gained 58.6 ps of setup at global route over S10 (-153.0 against -211.6 ps), and the worst family is now the tag store's compare of ``compare_address`` in the cycle that it allocates, with the T1 loop through the 64-tag compare close behind: both need a register stage in the RTL, which is open.
The clock spread after useful skew (261.1 ps at SS) is more than the port-register skew limit allows if any port register moved; the stage's ceiling only holds moved registers to 45 ps after the mean, and sign-off's clocks check has not been run on this database.

Top, runs T12a and T12
----------------------

T12a placed the top with the new RTL against slice views written from S12's placed database (``make top-place TOP_SLICE_ODB=build/zrb_slice/4_place.odb TOP_THREADS=4``).
T12 ran from synthesis to global route against views written from S12's tree database, one corner a session (``TOP_SLICE_ODB=build/zrb_slice/5_cts.odb``).

.. list-table::
   :header-rows: 1

   * - figure
     - T11
     - T12a
     - T12
   * - placed setup WNS / TNS at SS
     - -30.1 ps
     - -50.6 ps / -0.5 ns, 16 endpoints
     - -38.2 ps / -0.2 ns, 8 endpoints (``fill_id`` into ``u_slice4``, the ingress count into ``u_slice7``)
   * - setup WNS / TNS at SS after the tree
     - -344.0 ps
     -
     - -192.6 ps / -14.5 ns, 888 endpoints (``u_req0.head_target`` into ``u_slice7``, the ingress counts, the root gates' enables)
   * - top registers' clock arrival at SS after the tree
     - 562.1 to 706.0 ps
     -
     - 585.8 to 686.1 ps, skew 100.3 ps with the slice pins
   * - setup WNS at SS, global route, before and after repair
     - -379.0 ps after repair
     -
     - -423.0 ps before, -358.8 ps / -99.3 ns after, 2,050 endpoints
   * - worst families at global route
     - ``sh*_req_valid`` into cloned clock-gate enables
     -
     - the port copy ``slice_accept[0]`` into ``u_slice0`` (-358.8 ps) and ``slice_accept[4]`` into ``u_slice4`` (-280.0 ps), ``fill_id`` and the root gates' enables into the slices (-221.2 ps), the ingress counts into the slices' request pins (-216.4 ps)
   * - hold WNS at FF, global route
     - +2.1 ps
     -
     - +5.0 ps
   * - overflow, cells
     - 0
     -
     - 0 (23.3% of the capacity used), 35,795 cells (1,599 LVT); worst clock-pin slew 232.9 ps at SS

``sh*_req_valid`` no longer reaches a clock gate's enable, and the event-count select is gone from the report, so both families of RV-14 are out; the top's setup at global route is no better, since the port copies' paths through the channels (-293.4 ps in T11) are now the worst, followed by the fill and root-gate enables into the slices.
The congestion picture of T12 was not made: its GUI session under a new ``xvfb-run`` did not end in 30 minutes and was stopped.

Flops behind clock gates, by the project's check (``scripts/check_clock_gating.py`` on S12's tree database and T12a's placed database): slice 90.8%, top alone 75.9% (2,905 of 3,825; T11 81.4%), design 90.2% (83,993 of 93,153 with eight slices), against at least 90%: met, by less margin than before, since the ingress FIFO's entry 0 and the event counter copies are clocked.

CI, run C7
----------

``bash .ci/run`` on a clean clone of commit 0cfe2da with an empty home: 9 of 9 steps passed in 4,057 s, while S12 and T12 ran beside it on most of the cores (the slice's placement step alone took 2,054 s).

What was not run
----------------

S12 and T12 were not routed in this pass, so no sign-off run, flat timing, IR, power or scan-shift figure comes from them: the figures of record for those stay with S10, T11 and F5.
