Partition outline at 52% for the RTL fixes
==========================================

The netlist of commit c113734 has 50,695 cells (8,105 um2 with scan flops), where the freeze's had 45,647.
On the outline frozen for the latter it started at 55.6% of the free core (``scripts/check_utilization.py`` on S12's floorplan, FAIL against 52% within one point), filled 80.7% of the core at global route, and its detailed route had not ended after 5 h 40 min (run S12, :doc:`fixes_routed`).
Commit 32f068a derives the partition outline again from that netlist at 52%: core 164.052 x 141.210 um and partition 165.132 x 143.370 um, for 160.596 x 137.970 and 161.676 x 140.130 before.
The die follows at 730.08 x 365.04 um (717.12 x 358.56 um before), with the spine at 70.2 um and channels of 8.964 to 9.012 um.
The top grid's M7 straps took fixed figures for the old partition pitch, so commit f1df2dd derives their pitch and offset from the partitions' placement (10.881 um and 5.449 um on the new die).

Runs S13 and T14 were built from commit f8e15cd (RTL of commit c113734, the same as S12 and T12), with 9 threads for the slice up to global route, 11 for its detailed route and 4 for the top.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and propagated clocks from the tree on.

Slice, run S13
--------------

``make slice-groute THREADS=9`` from an empty build folder, then ``make slice-route THREADS=11``.

.. list-table::
   :header-rows: 1

   * - figure
     - S12 (old outline)
     - S13
   * - starting utilization (own check)
     - 55.6% (FAIL)
     - 52.0% (PASS)
   * - placed setup WNS / TNS at SS
     - -127.8 ps / -22.8 ns
     - -124.2 ps / -22.7 ns, 784 endpoints
   * - placed cells
     - 57,621
     - 57,649
   * - setup WNS / TNS after the tree
     - -166.2 ps / -111.6 ns
     - -231.2 ps / -107.4 ns, 2,081 endpoints (``u_wait.valid`` into a clock-gate enable)
   * - clock arrival at SS after the tree
     - registers 277.4 to 409.3 ps
     - registers 292.9 to 446.8 ps, worst clock-pin slew 63.3 ps
   * - setup WNS at SS on the first global route, before repair
     - -348.1 ps
     - -324.7 ps, 3,175 endpoints; hold -33.8 ps at 100 endpoints
   * - global-route overflow, use of M2 / M3
     - 0, 62.0% / 66.1%
     - 0, 60.2% / 64.2%
   * - useful skew
     - 490 clock buffers
     - 402 clock buffers in 7 rounds (setup -107.1 ps after it)
   * - setup WNS / TNS at the end of the global-route stage
     - -153.0 ps / -42.2 ns, 1,104 endpoints
     - -110.0 ps / -22.0 ns, 701 endpoints
   * - hold WNS at FF at the end of the stage
     - -17.2 ps, 3 endpoints
     - -15.0 ps, 3 endpoints
   * - cells, utilization of the core at global route
     - 65,544, 80.7%
     - 65,138, 77.1%
   * - detailed route, markers after iteration 0
     - 47,515 (about 45 min)
     - 39,682 (about 80 min, beside the top's route and other runs), then stopped in iteration 1

The worst paths at the end of the global-route stage, one line for each start:

.. code-block:: text

   -110.0 counter_address[20]_reg u_tags.allocate_one[12]_reg
   -102.2 parked_zero_line[3]_reg _84554_
   -101.7 rb0_req_valid _84410_

The slice gained 43 ps of setup at global route over S12, and about a third of its TNS.
The worst family is still the lookup into the tag store's allocation, now from T1's ``counter_address``, which the RTL change of RV-15 (below) takes out in placement.
The detailed route was stopped 1 h 38 min after it started, at 20% of its second iteration, since at about an hour an iteration it could not end in the time available; S13 therefore has no routed database, final database, GDS, views or sign-off.
The first iteration's markers fell by a sixth against S12's; where they lie was not read.

.. image:: img/zrb_slice_s13_groute.png

S13 after the global-route stage (``flow/common/picture.tcl`` on ``6_1_groute.odb``): depth, stencil and counter macros along the rasterizer edge, the shared logic below them toward the spine.

Top, run T14
------------

``make build/zrb_top/6_2_eco_route.odb TOP_SLICE_ODB=build/zrb_slice/5_cts.odb TOP_THREADS=4``, with views of S13's tree database written one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - T12 (old die)
     - T14
   * - floorplan and scan check (``scripts/check_floorplan.py top``)
     - 19 of 19
     - 19 of 19 (die 730.08 x 365.04 um, channels 8.96 to 9.01 um, 16 chains, longest 243)
   * - placed setup WNS / TNS at SS
     - -38.2 ps / -0.2 ns
     - -35.9 ps / -0.1 ns, 31,282 cells
   * - setup WNS / TNS after the tree
     - -192.6 ps / -14.5 ns
     - -158.1 ps / -47.3 ns; hold -1.7 ps at FF
   * - setup WNS / TNS at global route
     - -358.8 ps / -99.3 ns
     - -260.5 ps / -134.0 ns, 1,941 endpoints; hold +7.3 ps at FF; overflow 0
   * - detailed route
     - 0 markers after 7 iterations, 2 h 13 min
     - 0 markers after 7 iterations, 2 h 7 min (18,598 / 3,539 / 2,440 / 211 / 80 / 73 / 73 / 0)
   * - setup WNS / TNS at SS, extracted (``make top-eco``, no net routed again)
     - -192.4 ps / -90.8 ns, 1,995 endpoints
     - -212.4 ps / -129.8 ns, 2,044 endpoints
   * - setup WNS at FF, hold WNS at SS / FF, extracted
     - +120.2 ps; +6.7 ps / -1.8 ps
     - +71.0 ps; +21.1 ps / +1.3 ps
   * - top registers' clock arrival at SS, extracted
     - 555.6 to 661.0 ps, worst clock-pin slew 178.7 ps
     - 586.0 to 677.9 ps (mean 627.2 ps), worst clock-pin slew 102.3 ps
   * - cells with fill
     - 286,491
     - 290,317 (10,307 LVT), no SLVT

The worst paths at global route, one line for each pair of start and end:

.. code-block:: text

   -260.5 slice_accept[0]$_DFF_P_ u_slice0
   -260.3 rb_rst_n$_DFF_PN0_ slice_accept[0]$_DFF_P_
   -250.5 slice_accept[4]$_DFF_P_ u_slice4
   -237.8 u_clock.g_root[1].u_gate.enable$_DFF_P_ u_slice1
   -194.3 sh0_rsp_ready _28401_
   -189.4 fill_id[1]$_DFF_P_ u_slice4
   -187.8 u_req0.u_ingress.count[0]$_DFF_P_ u_slice7

The families are those of T12: the port copies and their reset, the fill id broadcast and the request ingress count, all of which the RTL changes of RV-16 stage or reset locally.
After extraction the port copies leave the list, and the worst paths are the fill id broadcast, ``sh0_rsp_ready`` into the response port's pop and egress registers, and far slices' response data into the egress registers:

.. code-block:: text

   -212.4 fill_id[1]$_DFF_P_ u_slice4
   -197.6 fill_id[1]$_DFF_P_ u_slice0
   -189.1 sh0_rsp_ready _28401_
   -178.7 sh0_rsp_ready u_rsp0.pop_q$_DFF_P_
   -174.7 u_slice7 u_rsp1.u_egress.entry[0][194]$_DFF_P_
   -173.8 u_slice7 sh1_rsp_data[18]$_DFF_P_

The die is 13 um wider than T12's, and the fill broadcast into ``u_slice4`` reads 20 ps worse.
.. image:: img/zrb_top_t14_routed_density.png

Cell density of T14's routed database (``flow/common/picture.tcl`` on ``6_2_eco_route.odb``): the eight partitions' abstracts in two rows, the top's logic in the spine, where a few clusters reach 60 to 80%.

T14 meets hold at both corners after extraction, and its clock-pin slew fell from 178.7 to 102.3 ps, but it has no final database, GDS or sign-off, since its final stage merges the slice's GDS.

RTL changes after S13 and T14
-----------------------------

Two RTL changes landed after these runs were started, and neither is in S13 or T14 (design review RV-15 and RV-16).
The slice keeps the readback lane's cycle 2 tile in four register copies, one for the compares of each 16 lines of the tag store, and the allocation decision loads only its valid bits; placement trials on the flow of commit 32f068a gave -125.4 ps with every path from the lane's tile at +2.5 ps or better (``compare_address`` into the counter macros -80.3 to +2.5 ps, into the allocation -35.5 to +30.2 ps), and a starting utilization of 52.8%.
The worst placed path is then the victim choice (``parked_zero_line`` into ``victim_found``), which no change has addressed yet.
The top stages fill beats, requests and responses in the middle of each half of the die and resets each port copy from its partition's reset register; the hit latency goes from 8 to 9 cycles (limit 10), the rates stay at 8 test and 2 readback quads a cycle, and 90.3% of the design's flops stay behind clock gates after synthesis.
The top change has not been placed or routed.

Function checks, run M4
-----------------------

``signoff run signoff/zrb_X.toml --only lock,design,bench,mutants,coverage -j 3`` at each level on commit e57c446, which holds both RTL changes.

.. list-table::
   :header-rows: 1

   * - check
     - ``zrb_slice``
     - ``zrb_top``
   * - bench
     - 14 of 14 (through the top's testbench)
     - 15 of 15, all eleven runs end in BENCH PASS
   * - mutants, all / control
     - 27 of 30 / 20 of 20 (2 proved equivalent)
     - 29 of 30 (1 proved equivalent) / 19 of 20
   * - coverage, lines / branches
     - 100% / 99.80%
     - 100% / 99.85%
   * - figures
     - 8.000 test and 2.000 readback quads a cycle, hit latency 9 cycles
     -

The surviving mutants of M4:

.. code-block:: text

   slice 0   zrb_readback_queue.sv:181  g_queue[0].u_queue.taken[3] stuck at 0 in the queue's empty flag
   slice 17  zrb_counter_ram.sv:12      u_counters.g_macro[0].u_ram.read stuck at 1 at the macro's ren_in
   slice 21  zrb_tag_store.sv:267       u_tags.winner[2] stuck at 0 in lane 1's alloc_done
   top 27    zrb_reset_sync.sv:9        g_raster_mask[6].u_sync.meta_n stuck at 1
   top 107   zrb_evict_engine.sv:154    u_slice5.u_evict.send stuck at 0 in sent_slot

Four of them were read against the RTL, and none reaches a port in any input sequence found, so no test is written for them; none of these readings is a proof, and the tool did not prove them equivalent, so they stay listed:

* slice 0: each lane's queue has four entries and takes a request only with room, registered from ``taken_next < 4``, so ``taken`` never exceeds 4 and its bit 3 is never set while ``empty`` is read;
* slice 17: the counter unit uses the counter macro's read data only in the cycles in which it asked for a read, and the specification gives no port behaviour of the macros' read enables (their power is a fixed estimate for each macro);
* top 27: the mask of rasterizer port 6 then opens one edge after ``rst_rb_n`` rises instead of two, while the slice's reset register releases at edge 3 and its pass-valid and quad-ready outputs stay clear until edge 4, and the port's copy of ``accept_enable`` holds ``rz6_quad_ready`` low until the register refresh; the assertion of the reset still clears the mask at once;
* top 107: the mutant breaks only the write of ``sent_slot[3]``, which needs three lines outstanding, while a slice sends no further line after a line's last beat until its ``evict_done`` returns, so at most one line is outstanding.

Slice 21 came with the allocation change of RV-15: with the mutant, lane 1 retries once more after its own allocation.
The misses run now sends a lane 1 miss under a held fill into the bank of a stream of quads that write nothing, and checks that slice 6 counts exactly one bank conflict, since the readback is refused only its first bank read and retries when its fill lands, after the stream (commit bd99fe0).
With the mutant applied to the RTL by hand the run counts two and fails.
The registers run now checks that a slice's ``CLOCK_RUNNING`` stays set for ``IDLE_CYCLES`` after its last readback and then clears (commit 7d33dbb), which kills the mutant in the idle count that the top's register stages had let survive, since a gated slice's hit latency now equals a running one's.

Function checks, run M5
-----------------------

Run M5 ran ``signoff run signoff/zrb_X.toml --only lock,design,bench,mutants,coverage -j 2`` at each level on commit bd99fe0, which holds the victim choice change of commit b31a41a.

.. list-table::
   :header-rows: 1

   * - check
     - ``zrb_slice``
     - ``zrb_top``
   * - bench
     - 14 of 14 (through the top's testbench), runs 16.9 s together
     - 15 of 15, all eleven runs end in BENCH PASS, 16.0 s together
   * - mutants, all / control
     - 28 of 30 / 20 of 20 (2 proved equivalent)
     - 29 of 30 (1 proved equivalent) / 19 of 20
   * - coverage, lines / branches
     - 100% / 99.80%
     - 100% / 99.85%
   * - figures
     - 8.000 test and 2.000 readback quads a cycle, hit latency 9 cycles
     - the same

The misses run catches slice 21, now drawn at ``zrb_tag_store.sv:279``.
The other four survivors of M4 survive M5 at both levels, at the same places.

Placement of the RTL changes, runs S14 and T15
----------------------------------------------

S14 is the slice placement of CI trial C9 (a clean clone of commit adc9c2c, ``make ci`` with 8 threads a stage), and T15 the top on the same commit from synthesis on (``make build/zrb_top/6_1_groute.odb`` in a build folder of its own, 4 threads), against the views of S13's tree database, since RV-15 changes no slice port.

.. list-table::
   :header-rows: 1

   * - figure
     - S13 / T14 (RTL of c113734)
     - S14 / T15 (RTL of RV-15 and RV-16)
   * - slice cells after synthesis, flops behind clock gates
     - 50,695, 90.8%
     - 51,122, 91.4% (10,352 of 11,322)
   * - slice starting utilization (own check)
     - 52.0%
     - 52.8% (8,228 um2), within one point of 52%
   * - slice placed setup WNS / TNS at SS
     - -124.2 ps / -22.7 ns, 784 endpoints
     - -125.4 ps / -0.17 ns, 7 endpoints
   * - top cells after synthesis, flops behind clock gates
     - 17,836, 75.9% (2,905 of 3,825); the design 90.2%
     - 22,219, 83.3% (4,743 of 5,695); the design 91.0%
   * - top placed setup WNS / TNS at SS
     - -35.9 ps / -0.1 ns
     - +2.2 ps / 0
   * - top setup WNS / TNS after the tree
     - -158.1 ps / -47.3 ns
     - -127.6 ps / -48.9 ns; hold -7.0 ps at FF
   * - top setup WNS / TNS at global route, overflow
     - -260.5 ps / -134.0 ns, 0
     - -295.3 ps / -131.4 ns (2,136 endpoints), 0; hold -3.3 ps at FF

The worst placed paths of S14:

.. code-block:: text

   -125.4 parked_zero_line[3]_reg u_tags.victim_found_reg
   -27.7 u_counters.staged_valid_reg u_tags.victim[54]_reg
   -7.7 rb0_rsp_grant rb0_rsp_data[158]_reg
   -1.9 rz_quad_valid rz_quad_ready_reg

The tile copies and the allocation registers took the slice's placed TNS from -22.7 ns to -0.17 ns, and left seven endpoints, of which one family matters: the victim choice, from the counter unit's zero-count line into the tag store's ``victim_found``, at -125.4 ps as before.
That path has no RTL change yet.
The top's register stages met setup at placement, where T14 missed by 35.9 ps.

T15's worst paths at global route, one line for each pair of start and end:

.. code-block:: text

   -295.3 slice_accept[4]$_DFF_P_ u_slice4
   -193.8 u_clock.g_root[0].u_gate.enable$_DFF_P_ u_slice0
   -189.1 u_clock.g_root[6].u_gate.enable$_DFF_P_ u_slice6
   -141.9 sh0_rsp_ready _34502_
   -138.8 g_raster_mask[5].u_sync.rst_sync_n$_DFF_PN0_ u_slice5

The fill id broadcast and the request ingress count, T14's worst families after extraction, no longer appear among the worst paths; the port copy into ``u_slice4`` is worst on the global router's estimate, as it was in T12 and T14 before extraction (T12: -358.8 ps estimated, -185.2 ps extracted).
The root gates' enables into the partitions and ``sh0_rsp_ready`` into the response port come next.
Before the global-route stage's repair, ``fill_id[1]`` into ``u_slice5`` read -166.7 ps, which suggests that the half-die stage registers do not sit near their loads; no flow step places them yet, which is open, as is T15's detailed route.
