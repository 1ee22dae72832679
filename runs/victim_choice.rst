Victim choice, half-die stages and the slice route on the new outline
======================================================================

The runs below take the RTL of RV-15 and RV-16 through placement again with two more changes, and the slice through detailed routing on the outline derived at 52%.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and propagated clocks from the tree on.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - check
   * - b31a41a
     - tag store: ``victim_found`` is the OR of the free and idle lines, and the lowest set bit is found in four groups of 16 lines
     - ``scripts/check_equivalence.sh df65768 rtl/slice/zrb_tag_store.sv``: equivalent (3,154 cells proved by induction); with ``victim_found`` from the cold lines only it reports not proven
   * - a515637
     - top global placement fixes each half's fill, request and response stage registers in the middle of its half of the spine through global placement, and frees them for legalization
     - trial on T15's grid: the west fill stage at x 189 um (T15: 477 um), the east request stage at x 536 um (T15: 202 um)
   * - e9a4b46
     - slice global-route layer adjustment M2 0.4, M3 0.3, M4 0.1, M5 and M6 0 (was M2 0.3, M3 0.25, M4 0.15, M5 0.1)
     - global route of S13's tree database alone: M2 demand 177,408 for 200,754, no overflow in either; M2 0.5 and M3 0.4 overflowed and was stopped
   * - 65f0a8f, 00ec053
     - top: each rasterizer port mask takes a register copy of its root gate enable (``u_clock.open_copy``), kept apart from the enable in synthesis
     - ``scripts/prove_port_open.sh``: the copy equals the enable by induction; with the copy reset to 0 it reports not proven
   * - 2ca066d, 0af656f
     - tag store (RV-17): lowest set bit from kept ORs of quarters and groups, and the victim chosen from a registered copy of the parked and in-flight lines, loaded behind a clock gate; allocation still checks the current busy flags and T1's lookup
     - the first change proved equivalent by ``scripts/check_equivalence.sh``; the second changes cycles, and passes the bench and mutants (CI trial C10)
   * - bd99fe0
     - misses run: a lane 1 miss under a held fill into the bank of a stream of quads that write nothing counts exactly one bank conflict
     - fails with slice mutant 21 applied by hand (two conflicts)

Slice, run S15
--------------

``make BUILD_DIR=... slice-place THREADS=8`` from an empty build folder on commit b31a41a, then the tree, global route (commit e9a4b46, layer adjustment only) and detailed route at 11 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - S13 (RTL of c113734)
     - S14 (RV-15 and RV-16)
     - S15 (and the victim choice)
   * - cells after synthesis
     - 50,695
     - 51,122
     - 51,142 (11,322 flops, 91.4% behind clock gates)
   * - placed setup WNS / TNS at SS
     - -124.2 ps / -22.7 ns, 784 endpoints
     - -125.4 ps / -0.17 ns, 7 endpoints
     - -69.9 ps / -4.7 ns, 279 endpoints
   * - setup WNS / TNS after the tree
     - -231.2 ps / -107.4 ns
     -
     - -188.9 ps / -59.7 ns, 1,412 endpoints
   * - registers' clock arrival at SS after the tree
     - 292.9 to 446.8 ps
     -
     - 289.3 to 409.5 ps (spread 120.2 ps)
   * - setup WNS at SS on the first global route, before repair
     - -324.7 ps
     -
     - -302.4 ps, 2,270 endpoints
   * - global-route overflow, use of M2 / M3
     - 0, 60.2% / 64.2%
     -
     - 0, 63.0% / 63.8% (M2 demand 184,335)
   * - setup WNS / TNS at the end of the global-route stage
     - -110.0 ps / -22.0 ns, 701 endpoints
     -
     - -157.5 ps / -12.2 ns, 496 endpoints
   * - hold WNS at FF at the end of the stage
     - -15.0 ps, 3 endpoints
     -
     - +2.3 ps
   * - cells, utilization of the core at global route
     - 65,138, 77.1%
     -
     - 64,461, 76.8%
   * - detailed route, markers after iterations 0, 1 and 2 (11 threads)
     - 39,682 (about 80 min), then stopped in iteration 1
     -
     - 35,040 / 8,511 / 7,693 / 560 (40, 67, 60 and about 35 min), still routing in iteration 4 (380 markers at half of it) when this record was written

``victim_found`` is gone from the placed worst paths (S14: -125.4 ps), but the victim register itself is worst, through the stage decode of T2 to T5 into the busy lines ahead of the priority logic. The cone of ``u_tags.victim[20]``, traced on the placed database, starts at ``t5_valid`` (which synthesis merged with ``u_counters.staged_valid``), the T2 and T3 rows, the parked counts, ``filling``, ``used``, ``valid`` and ``victim_held``.

The worst paths at the end of the global-route stage:

.. code-block:: text

   -157.5 g_lane[1].u_lane.l4_mask[0]_reg  clock-gate enable _84833_ (launch 367.3 ps, gate clock about 190 ps)
   -135.2 u_counters.modify_macro_reg      u_counters.g_macro[0].u_ram.write_data[63]_reg

The first is a clock-gate enable: the launching register sits behind a gate of its own and is clocked about 175 ps after the capturing gate, whose subtree comes after it, and the path crosses the slice on buffered wires.
Useful skew cannot move a gate's clock pin later without moving its registers, so this family needs the RTL (an enable from an earlier register) or a gate cloned near its logic.

.. image:: img/zrb_slice_s15_groute.png

S15 after the global-route stage (``flow/common/picture.tcl`` on ``6_1_groute.odb``).

The markers of the detailed route after iteration 2, by layer, are mostly end-of-line keep-out on M2 to M4 and spacing on M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    228      0    185      0     36      0
   EOL                  0    353      0    172      0    167      0     44      0      9
   Metal Spacing       78    131      0   1232      0    218      0     68      0     12
   Recheck             13    296      0    214      0     36      0      1      0      0
   Short                0    301     17    328      3    228      8     75      0     10
   eolKeepOut           0   1638      0    551      0    789      0    225      0     27

S10 fell from 6,312 markers after iteration 2 to 416 after iteration 3 and routed clean; S15 fell only from 8,511 to 7,693 in its iteration 2, and where they lie was not read.

Slice placement, run S16
------------------------

The registered choice of RV-17 (commits 2ca066d and 0af656f) was placed from an empty build folder at 2 threads, beside S15's route:

.. list-table::
   :header-rows: 1

   * - figure
     - S15
     - S16
   * - cells after synthesis, flops, clock gates
     - 51,142, 11,322, 262
     - 51,017, 11,387, 263
   * - flops behind clock gates (``scripts/check_clock_gating.py``)
     - 91.4%
     - 91.5% (10,416 of 11,387)
   * - placed setup WNS / TNS at SS
     - -69.9 ps / -4.7 ns, 279 endpoints
     - -44.0 ps / -1.2 ns, 134 endpoints
   * - placed cells
     - 57,541
     - 57,491

The victim register is at +11.6 ps and the ``used`` flags at +48.5 ps, both from ``one_valid``, and ``victim_found`` at +157.8 ps.
The worst placed paths are now T1's lookup loop, from ``counter_address`` into ``u_test.head_misroute`` (-44.0 ps) and into ``counter_address`` itself (-27.0 ps), the family that RV-15 left.
S16 is within 5% of the period at placement; it was not taken further in this pass.

Top, runs T16 and T17
---------------------

Both were built against views of S13's tree database (the new outline, same ports), written one corner a session, with 4 threads.
T16 (commit a515637, the stage placement) was stopped after placement, at -67.7 ps: the root gate enable register of ``u_slice4``, at its gate in the middle of the die, reached the partition's ``rz4_quad_valid`` through the port mask.
That gave the enable copies of commit 65f0a8f.
In T17's first placement synthesis had folded the copies into the enables (the top's synthesis keeps equal registers apart only when all of them carry keep), and in its second the copies stood beside the ``accept_enable`` copies in the spine and lost 348.8 ps into ``u_slice0`` on the way round the partition.
With the copies left to global placement (commit 46da089), T17 met setup at placement.

T17's first global route did not: 2,465 overflows (1,732 on M6, 313 on M7, 275 on M2), with 2.05 m of wire against T15's 1.84 m and no overflow.
The router's congestion report puts them around the block of each half's stage registers, 757 registers in 48 by 17 um at x 515 to 563 um in the east, whose nets cross there with the clock tree's hub of that half (``clk_rb_centre_east_out`` and the leaves of its root gates).
T17 was stopped in the repairs after that route, since its timing on an overflowed route says little. The stage placement is therefore an option of the flow, ``TOP_STAGE_PLACEMENT=middle``, and the default is again ``free``, as in T15 (commit ac3f521).
Placing each stage register at its own loads along the half, clear of the hub, is the next trial.

.. image:: img/zrb_top_t17_placed.png

T17's placed cell density (``flow/common/picture.tcl`` on ``4_place.odb``): the two blocks of stage registers and the logic drawn to them are the dense spots in the middle of each half of the spine.

.. list-table::
   :header-rows: 1

   * - figure
     - T15 (RV-16)
     - T16 (stage placement)
     - T17 (and the enable copies)
   * - placed setup WNS / TNS at SS
     - +2.2 ps
     - -67.7 ps / -0.17 ns, 4 endpoints
     - +0.3 ps
   * - placed cells
     - 34,140
     - 34,275
     - 34,299

Function checks, runs M6 and C10
--------------------------------

``signoff run signoff/zrb_top.toml --only lock,design,bench,mutants,coverage -j 2`` on commit 65f0a8f (the enable copies, before the new misses step of bd99fe0): the bench passes 15 of 15, with 8 test and 2 readback quads a cycle and a hit latency of 9 cycles; mutants 29 of 30 (one proved equivalent) and 19 of 20 in the control set, the survivors top 27 and top 107 of M4; lines 100% and branches 99.85% covered.
The lock check was not applicable from the checkout it ran in, which had no locked limits beside it.

CI trial C10 ran ``bash .ci/run`` on a clean clone of commit 09eba36 (RTL of RV-17 and the enable copies, bench of bd99fe0) with an empty home, beside S15's route and T17.
Its function checks passed at both levels: bench 8 test and 2 readback quads a cycle, hit latency 9 cycles; mutants 28 of 30 in the slice (survivors slice 0 and 17; the draw's ``winner[2]`` mutant is caught) with 20 of 20 in the control set, 29 of 30 at the top (survivor top 27) with 19 of 20 in the control set (survivor top 107); lines 100% at both levels and branches 99.80% and 99.85%, the one uncovered branch being the ``else`` of ``zrb_evict_engine.sv:183``.
Its slice placement, the flow check (14 of 14, starting utilization within the limit, 24 chains of at most 475 flops) and the early sign-off passed, with the same -44.0 ps as S16 at 8 threads.
It was stopped in the top's placement, since the next commit changed the top's flow default, and trial C11 runs the whole of ``.ci/run`` on that commit.

CI trial C11 ran ``bash .ci/run`` on a clean clone of commit ac3f521 with an empty home, beside S15's route: 9 of 9 steps passed in 5,261 s.
Its top placement, with the default ``TOP_STAGE_PLACEMENT=free`` and the enable copies, reads -111.4 ps at SS (TNS -1.4 ns, 133 endpoints), the worst paths from ``u_clock.open_copy[0]`` into ``u_slice0``: left to global placement, the copy of partition 0 sits too far from its mask gates, so the top's placed figure within 5% of the period holds only with the stage option of T17, which overflowed.

