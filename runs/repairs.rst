Repairs RV-25 to RV-27 and the slice's routing hot spot
=======================================================

These runs carry three RTL repairs through the testbench and the function checks, and look for the cause of the slice's long detailed route.
Every layout run below started from an empty build folder on commits of this page's changes, at a fixed thread count, on a machine on which no earlier database was kept.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and propagated clocks, and hold at FF.

RTL repairs and their tests
---------------------------

Each fault was shown at the ports with input that the documents allow, mended at its cause and given a testbench phase that fails on the previous RTL.

.. list-table::
   :header-rows: 1

   * - row
     - fault
     - repair
     - phase
     - previous RTL
     - repaired RTL
   * - RV-25
     - a fill slot took beats of its id from the arbiter's grant, given as the request entered the arbiter's output register; after two resets of ``rst_rb_n`` the drained old beats of id 0x14 became line 0x451's data
     - the grant follows the transfer at ``mem_fill_req`` (top only; a slice's later requests start 2 cycles later, one miss still takes 60 cycles at a 20-cycle memory)
     - ``resets``, phase ``drain``
     - readbacks of line 0x451 return line 0x429's values, and id 0x14 is requested while its fill is outstanding
     - pass; 40 old beats drained in 132 cycles
   * - RV-26
     - the refresh bundle sent at the start of ``rst_rb_n`` stayed in flight through the reset and opened the ports at the release with the values from before a write made during it
     - a bundle loaded in the first two ``clk_rb`` cycles after the release takes effect but does not end the refresh; the status crossing drops a transfer that arrives during ``rst_fab_n`` (top only; the ports open 27 to 36 cycles after the release, 13 before)
     - ``resets``, phase ``reset_writes``
     - 17 of 18 rounds fail (``ENABLE`` 0 ignored, first fill on the old surface, the quad's write lost to ``INVALIDATE``), and ``ERROR`` set after ``rst_fab_n``
     - pass
   * - RV-27
     - a readback refused its bank retried four cycles later and met the same value of the lane toggle each time, so both shader ports reading one bank starved it for the whole stream
     - a refused readback goes first at its retry, the lane order turns only on a tie, and the counter unit takes the bank array's order (slice; 9 flops at ``RBQ_DEPTH`` 8)
     - ``starvation``, phase ``lane_conflicts``
     - longest wait 617 cycles in every stream, against the bound of 26
     - longest wait 20 to 21 cycles

The design check allows at most 12 bench runs, and the three phases as runs of their own made 15 (``design``: "fail bench/runs: 15 runs (at most 12)").
They run as phases of ``resets`` and ``starvation``, each from its own power-up, and each also runs alone under its name.
Built from the previous RTL with this testbench, ``resets`` fails in the drain phase and ``starvation`` in the lane phase; alone, ``reset_writes`` gives 17 failure lines, ``drain`` 15 and ``lane_conflicts`` 6.
On the repaired RTL every run passes, and the figures are those of the previous RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - previous RTL
     - repaired RTL
   * - ``test_quads_per_cycle``
     - 8.000
     - 8.000
   * - ``readback_quads_per_cycle``
     - 2.000
     - 2.000
   * - ``readback_hit_latency_cycles``
     - 9
     - 9
   * - power windows (load, idle), ns
     - 845.4 to 1,987.4, 989.6 to 2,702.3
     - the same

Function checks M7 (``signoff run --only lock,design,bench,mutants,coverage`` on commit 34aa365, 3 and 2 jobs) pass at both levels.
The top's mutants are caught at 29 of 30 (control 19 of 20), the slice's at 28 of 30 (control 20 of 20), with the same survivors as before (slice #0 and #17, top #27 and #107), which the plan argues equivalent.

Slice runs S20 and S21
----------------------

S20 is the flow of this page's start (RTL of RV-19) from an empty folder at 8 threads: synthesis to the end of the global-route stage in 1 h 10 min.
Its figures equal S19's, which ran from S18's synthesis at 6 threads: -49.8 ps placed, -167.9 ps after the tree, -84.7 ps (TNS -16.3 ns) and FF hold -15.1 ps on 6 endpoints at the end of the global-route stage, with no overflow.
S21 is the same flow on the repaired RTL at 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - S20 (RTL of RV-19)
     - S21 (RV-25 to RV-27)
   * - synthesis, cells
     - 50,904 (11,387 flops)
     - 50,924 (11,396 flops)
   * - placed, setup
     - -49.8 ps, -0.80 ns
     - -67.8 ps, -8.06 ns
   * - tree, setup
     - -167.9 ps, -73.5 ns
     - -239.9 ps, -83.8 ns
   * - end of the global-route stage, setup
     - -84.7 ps, -16.3 ns (668 endpoints)
     - -142.5 ps, -33.3 ns (975 endpoints)
   * - end of the global-route stage, FF hold
     - -15.1 ps (6 endpoints into bank 3's stencil macro)
     - +18.6 ps
   * - cells at the end of the global-route stage, free-area use
     - 64,401, 65.8%
     - 64,313, 65.7%
   * - global-route overflow
     - 0
     - 0
   * - wall time to the end of the global-route stage
     - 1 h 10 min (8 threads)
     - 1 h 58 min (4 threads)

S21's worst paths after the tree run from the test pipe's ``t3_valid_reg`` into T1's ``counter_address`` and two clock-gate enables, which the lane repair does not touch: the register drives five loads at 128 ps of slew, and an ``INVx1`` then drives a ``NAND2x1`` with a fanout of 20 at 226 ps.
The placement differs from S20's with the netlist, and this is the same family as S18's tree-stage path into gate ``_84412_``.
At the end of the global-route stage S21's worst paths run from ``parked_zero_line[3]_reg`` into clock gate ``_84489_`` and from the tag store's ``one_valid[1]_reg`` into ``counter_address`` (the victim and T1 loop of RV-17), again outside the repaired logic, and S21 meets FF hold where S20 missed it by 15.1 ps.
Small netlist changes have moved this stage's figure by about 50 ps before (trials G6 and G7), and no run here separates that spread from a cost of the repairs, so the 58 ps between S20 and S21 stays open until each is routed.

.. figure:: img/zrb_slice_s21_place_density.png

   S21 placed, by cell density: the depth, stencil and counter macros along the rasterizer edge and the logic below them.

Where the detailed route spends its time, probe P1
--------------------------------------------------

S18's route took 3 h 55 min at 10 threads, most of it in iterations 1 to 3, and its markers' places were not known.
P1 ran the detailed router on S20's global-route database at 10 threads for iterations 0 and 1 with the marker report written (``runs/trials/route_probe.tcl``): pin access about 20 min, iteration 0 26 min (32,211 markers, S18: 32,224), iteration 1 40 min (7,576, S18: 7,738), 24.3 GB at its peak.

.. figure:: img/zrb_slice_p1_markers.png

   Markers after iteration 1 of P1 over the slice (red, darker where denser), with the SRAM macros in blue.

Of the 7,576 markers, 1,681 (22%) lie in a window of 30 x 15 um (x 40 to 70 um, y 45 to 60 um) at the mouth of bank 1's channel, below the lower corner of bank 1's depth macro, and the densest tenth of the 10 um bins holds 44% of them.
The markers there are spread over M2 to M5 (end-of-line keep-out 281 on M4, 279 on M2, 180 on M3 and 87 on M5; shorts 88 on M3 and 88 on M4), and their nets are mostly the SRAMs' read data (``u_banks.g_bank[].u_depth.read_data`` 172, ``u_stencil.read_data`` 85, ``u_counters.g_macro[].u_ram.read_data`` 44) and the tag store's ``choice`` (109).
The cells there fill 51 to 61% of each 5 um bin, less than in most of the lower half (60 to 85%), so the cause is wiring, not cell density: bank 1's depth and stencil data leave the channel through its mouth on their way to the lanes, and the global router, which reported no overflow, sends them through it.

Global-route region adjustment, trials R1 and R2
------------------------------------------------

R1 and R2 gave the global router less room in the hot window, so that it would send part of the data round it: on top of the layer adjustments, M2 0.6, M3 0.5, M4 0.4 and M5 0.3 inside a region (``set_global_routing_region_adjustment``), from S20's tree database at 5 and 6 threads.

R1's region (x 40 to 68 um, y 44 to 60 um) touched the corner of bank 1's depth macro, where the capacity is already zero.
The router then warned 24 times ("Underflow in reduce: cap, reducedCap: 0, 65534") and its resource table showed more capacity after the adjustment than before (M2 744,991 against 522,380, a reduction of -42.61%), so R1 was stopped.
R2's region (x 42 to 64 um, y 44 to 56 um) stays in the rows and reduced the capacity as intended (M2 by 44.75% in all), with no overflow after its congestion iterations.

.. list-table::
   :header-rows: 1

   * - global route, before repair
     - S20
     - R2
   * - setup (ps, ns)
     - -240.5, -155.2
     - -659.5, -806.7
   * - demand M2 to M6 (usage)
     - 1,138,988 (45.62%)
     - 1,200,892 (48.39%)

The detours cost more than the stage's repair could be expected to win back: R2's worst path runs from lane 0's ``l4_counters[12]_reg``, whose clock leaf net now has 121.9 ps of wire delay and 389 ps of slew, into the response data registers.
R2 was stopped before its repair and never reached the detailed route, so the region adjustment is not in the flow.
The hot window lies where the tag store's registers sit (``u_tags``: median at x 44.6 um, y 42.3 um in S20, 110 of its cells in the window) and where bank 1's read data crosses them on the way to the lanes along the bottom edge (``g_lane``: median y 21 to 24 um).
Nine tenths of the tag store's cells lie west of x 71 um, and the mouth of bank 3's channel, the mirror of bank 1's, holds few markers.
The next step is at placement (the tag store's place against the channels, or a partial placement blockage at the mouth), judged by a probe like P1.

Soft placement blockage at the mouth, trial P2
----------------------------------------------

P2 put a soft placement blockage over x 42 to 66 um, y 44 to 58 um into S20's power-grid database and ran the flow from global placement (commit 61ff05a's flow at 8 threads), then the detailed router's iteration 0 with its marker report at 8 threads.
Probe P1b is P1's iteration 0 alone on S20 at 7 threads, so that both are compared at the same iteration.
The blockage emptied the window at placement (1 to 3% of each 5 um bin against 47 to 62% in S20).

.. list-table::
   :header-rows: 1

   * - figure
     - S20 and P1b
     - P2
   * - placed, setup (ps)
     - -49.8
     - -41.3
   * - tree, setup (ps)
     - -167.9
     - -216.6
   * - end of the global-route stage, setup (ps, ns) and FF hold (ps)
     - -84.7, -16.3, -15.1
     - -247.1, -16.1, -61.9 (23 endpoints)
   * - markers after iteration 0 (router's count)
     - 32,211
     - 33,394
   * - markers in the window x 40 to 70 um, y 45 to 60 um
     - 2,524 of 31,079 in the report
     - 550 of 32,177 in the report
   * - densest 10 um bins
     - x 50 y 50 (680), x 60 y 50 (566), x 40 y 40 (517)
     - x 30 y 40 (521), x 100 y 80 (510), x 100 y 60 (495)

The markers left the window but not the slice: the total after iteration 0 rose by 3.7%, and the densest bins moved west of the blockage and into bank 2's channel.
P2's worst setup and hold paths both end at bank 3's stencil macro (``u_fill.head[0]_reg`` into it at -247.1 ps, ``u_fill.buffer_data[435]_reg`` into it at -61.9 ps of hold), away from the blockage; setup and hold missing together into one macro point at its clock, which was not read further.
In P1 the window held 8% of the markers after iteration 0 and 22% after iteration 1, so the window's markers are the ones that outlast the first repair passes; whether P2 ends its later iterations sooner was not measured, and the blockage is not in the flow.

CI trials
---------

C16 is a clean clone of commit fbe801c (the flat clock check and the documents, RTL of RV-19), run with an empty home at the lowest CPU priority beside S20 on a machine with no earlier build.
It passed 9 of 9 steps in 2,756 s.
C17 is a clean clone of commit 34aa365, the repaired RTL with the bench's phases, run the same way beside trials R2 and P2 and probe P1b.
It passed 9 of 9 steps in 2,494 s, with the slice placed at -67.8 ps (as S21) and the top at -47.2 ps against the placeholder views (C15: -8.9 ps), first on ``u_clock.open_copy[0]`` and the ``rzJ_pass_ready`` inputs into the partitions' pins, none of them in the repaired logic.

