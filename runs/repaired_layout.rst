Layout of the repaired RTL
==========================

These runs lay out both levels with the repairs of RV-25 to RV-27 and run sign-off on them.
The slice is S21 (commit 21650d1, whose slice RTL is the current one) routed from its saved global-route database, and the top is T24 on commit 742aa3c's flow, built against views of S21's global-route database and signed off against S21's final views.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and propagated clocks, and hold at FF.

S21 routed
----------

S21's detailed route (``flow/slice/route.tcl``, up to 20 iterations) ran at 10 threads beside T24 and ended with no marker after iteration 16, in 2 h 40 min of routing (9,878 s for the stage with pin access, fill and decap), peaking at 24.3 GB.

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it (S21)
     - wall time (S21)
     - markers after it (S17)
   * - 0
     - 32,842
     - 27 min 37 s
     - 33,943
   * - 1
     - 8,252
     - 43 min 39 s
     - 8,631
   * - 2
     - 7,738
     - 35 min 41 s
     - 7,451
   * - 3
     - 758
     - 19 min 1 s
     - 1,022
   * - 4 to 9
     - 287, 273, 217, 169, 104, 79
     - 17 min 50 s
     - 276 to 0
   * - 10 to 16
     - 35, 32, 32, 2, 1, 1, 0
     - 16 min 37 s
     -

The first three iterations took 1 h 47 min of the 2 h 40 min, as in S17 and S18, and the hot spot of probe P1 was not treated here.

The VT-swap ECO (``flow/slice/eco.tcl``, 3 rounds) moved 2,059 cells to LVT and put 66 back for hold.
On the global router's estimate it takes the routed slice from -142.5 ps (766 endpoints) to -83.5 ps (327), and the final database, extracted, reads:

.. list-table::
   :header-rows: 1

   * - final, extracted
     - setup (ps), TNS (ns), endpoints
     - hold (ps)
     - max slew misses
     - register clock arrivals (ps)
     - SRAM clock arrivals (ps)
   * - func SS
     - -137.1, -37.1, 1,286
     - +20.1
     - 231
     - 277.2 to 433.2, mean 346.9
     - 351.6 to 418.5
   * - func TT
     - +65.8
     - +14.8
     - 188
     - 198.2 to 316.9
     - 255.6 to 316.2
   * - func FF
     - +149.0
     - -1.7 (1 endpoint)
     - 203
     - 155.1 to 253.0
     - 201.5 to 259.6
   * - shift SS, FF
     - +3,967.0, +4,298.4
     - +29.1, +10.2
     - 231, 203
     -
     -

S17, the slice of record on the RTL before RV-19, read -146.0 ps over 1,004 endpoints, so S21 is 8.9 ps better at the worst path with more endpoints failing.
Its worst paths run from the tag store's ``parked_zero_line[2]_reg`` into T1's ``counter_address`` and clock gate ``_84489_`` (the victim and T1 loop of RV-17), outside the repaired logic:

.. code-block:: text

   -137.1 parked_zero_line[2]_reg -> counter_address[14]_reg
   -133.0 parked_zero_line[2]_reg -> counter_address[17]_reg
   -128.4 parked_zero_line[2]_reg -> _84489_
   -1.7   u_counters.g_macro[0].u_ram.write_data[59]_reg -> u_counters.g_macro[0].u_ram.u_macro (FF hold)

The slew misses are on the scan-enable branches of the fill engine's beat buffer and the response data registers (up to 409.7 ps against 320 ps at SS), the family of S17's.
The register arrivals spread over 156.0 ps at SS, against 144.0 ps after the tree, because the global-route stage's useful skew clocks some registers up to 45 ps after the mean.

.. image:: img/zrb_slice_s21_final.png

.. image:: img/zrb_slice_s21_final_density.png

S21's final database, and its cell density.

A VT-swap ECO for the routed top
--------------------------------

The top had no timing ECO after detailed routing, while the slice's VT swap took S21 from -142.5 to -83.5 ps on the global router's estimate.
``flow/top/eco.tcl`` (stage ``6_3_eco``, commit 742aa3c) does the same on the top's routed, extracted database: cells on paths that miss setup at SS go from RVT to LVT, except the clock tree, clock gates and hold buffers, whose speed moves clock arrivals, and every swap on a path that then misses hold at SS or FF goes back.
The wires do not change, so the extracted parasitics stay valid.

T24, the top on the repaired RTL
--------------------------------

T24 is ``zrb_top`` from synthesis on commit 2af6675 with views written from S21's ``6_1_groute.odb`` (``TOP_SLICE_ODB``, one corner a session, the slice's clock tree path 336.2 ps at SS), at 4 threads a stage beside S21's route.
Its first pass to a final database took 2 h 8 min: floorplan to placement 12 min, the tree 11 min, the global-route stage 18 min and the detailed route 1 h 18 min (0 markers).
The ECO stage then ran on the routed database with commit 742aa3c's flow, and the final stage merged S21's final GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ns), endpoints
     - FF hold (ps)
     - top register clock arrivals (ps)
   * - placement
     - +2.8
     - 0
     - +20.9
     -
   * - tree
     - -101.5
     - -64.7, 1,740
     - -14.7
     - 596.5 to 677.9
   * - end of the global-route stage
     - -235.5
     - -159.8, 2,156
     - -11.1
     - 607.5 to 693.9
   * - routed, extracted
     - -185.1
     - -138.1, 2,215
     - -10.4
     - 591.9 to 659.9
   * - after the VT-swap ECO (6,313 cells to LVT, 6 back for hold)
     - -121.2
     - -47.1, 1,337
     - -10.4
     - 591.9 to 660.0

Before the ECO the worst paths were the fill route's skid count into ``head_beat[259]`` (an ``AO21x1`` driving 17.2 fF at 275 ps of slew, -185.1 ps) and the ingress counts of both request crossbars into their head registers (-142.4 ps).
After it the worst are inputs into the top's clock-gate enables and the partitions' pins, whose budgets count from the registers' mean arrival while the gates take their clock about 175 ps earlier:

.. code-block:: text

   -121.2 sh1_rsp_ready -> _34470_ (clock-gate enable)
   -102.6 mem_evict_ready -> _34473_ (clock-gate enable)
   -100.5 rz4_pass_ready -> u_slice4
   -92.2  rz4_quad_valid -> u_slice4

The FF hold misses (-10.4 ps at 9 endpoints) are the ``rz*_pass_ready`` inputs into the partitions' pins, judged against the global-route views.

The slice's sign-off
--------------------

``signoff run signoff/zrb_slice.toml -j 7 --record`` (signoff 1.6d) ran on S21's final database, GDS and synthesised netlist from commit 742aa3c in 1,839 s, beside F8 and T25.
It says SIGNOFF OPEN: 25 checks passed (among them equivalence, LVS as the command traces it, DRC on 51 of 255 windows, IR drop at 0.42%, gate-level simulation, bench, coverage and mutants), and slack, clocks and electrical are open.

.. list-table::
   :header-rows: 1

   * - check
     - S21
     - S17
   * - setup, func SS
     - -137.1 ps, 1,286 of 23,934 endpoints, TNS -37.1 ns
     - -146.0 ps, 1,004 endpoints, TNS -29.4 ns
   * - hold, FF (both modes)
     - -1.7 ps, 1 endpoint
     - -2.6 ps, 2 endpoints
   * - max slew (SS, TT, FF)
     - 230, 188, 203 pins, worst 409.7 ps
     - 199, 75, 132 pins, worst 685 ps
   * - clock-pin slew at TT over 60 ps
     - 163 pins, worst 90.3 ps
     - 141 pins, worst 92.4 ps
   * - port-register skew at SS
     - 76.0 ps against 57.1 ps (24 of 5,457 registers)
     - passed
   * - wire length
     - 676,914 um
     - 683,196 um

The port-register skew is new: ``u_test.u_wait.quad[11]_reg`` takes its clock at 422.9 ps against a mean of 346.9 ps, one of the registers that the global-route stage's useful skew clocks up to 45 ps after the mean, which the routed parasitics moved further.
Of the 231 max-slew misses in the flow's own report at SS, 187 are scan-enable pins.

A second VT swap on the extracted parasitics, trial E1
------------------------------------------------------

The slice's ECO judges its swaps on the global router's estimate, which reads -83.5 ps where extraction reads -137.1 ps.
E1 ran the same three rounds on S21's final database with its extracted SPEF read at each corner (2 threads, ``flow/slice/eco.tcl`` with the estimate replaced by ``read_spef -corner``), on top of the 2,059 swaps already made.
It swapped 1,761 more cells and restored none, and reads -117.6 ps at SS over 552 endpoints (TNS -19.1 ns), FF hold unchanged at -1.7 ps.
The database was not saved and E1 is not in the flow: the next slice layout takes it, since the present sign-off ran on S21 as routed.

Flat timing F8
--------------

F8 is ``make checks-flat`` on S21's and T24's final databases (commit 742aa3c, 2 threads), both levels' parasitics stitched into one SPEF a corner, in both modes at SS and FF.
It is the first run of the clock check that counts every sink of both clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - F8 (S21, T24)
     - F7 (S17, T21)
   * - func setup, SS
     - -271.7 ps, 9,417 endpoints
     - -143.1 ps, 10,830 endpoints
   * - func hold, SS and FF
     - -11.9 ps (10 endpoints), -2.9 ps (11)
     - +16.2 ps, -2.6 ps (16)
   * - shift setup SS, hold SS and FF
     - +7,267.5, +26.5, +9.5 ps
     - +7,258.3, +18.2, +3.0 ps
   * - ``clk_rb`` insertion, skew at SS (every register and SRAM clock pin)
     - 696.5 ps, 176.8 ps
     - registers only: 685.3 ps, 150.4 ps
   * - ``clk_rb`` late arrivals: top registers, slice registers, SRAM clock pins
     - 595.7 to 661.0, 519.7 to 696.5, 595.4 to 676.5 ps
     - 579.0 to 663.1, 534.9 to 685.3 ps, not measured
   * - ``clk_fab`` insertion, skew at SS (212 registers)
     - 389.8 ps, 121.9 ps
     - not measured
   * - ``clk_rb`` and ``clk_fab`` at FF
     - 446.5 and 116.4 ps; 241.3 and 88.0 ps
     - not measured

Both clocks miss the skew limit and ``clk_rb`` misses the insertion limit.
The top's trunk and root gates bring ``clk_rb`` to the partitions' clock pins at 269.8 to 279.2 ps (T24, routed), against the 230 ps that the plan gives the top, and the slice's tree takes its registers from 277.2 to 433.2 ps after its pin (S21 at SS, mean 346.9 ps), against 300 ps planned, with 156.0 ps of spread, which alone exceeds the limit.
The ``clk_fab`` spread runs from ``u_regs.u_ahb.phase_word`` (267.9 ps) to ``error_second_q`` (389.8 ps), the register that the leaf split of commit 1040baf was written for; its cause was not read.

The worst flat setup path is new: the top's ``slice_rst_n[3]`` register into ``u_slice3``'s event counters.
The top's leg takes 317 ps from its register to the partition pin, against the 228.6 ps that the slice's constraints leave it, the slice spreads the reset over an input buffer and five repair buffers in a chain (-109.2 ps inside the slice alone), and the top's register takes its clock 83 ps after the slice's.

.. code-block:: text

   -271.7 slice_rst_n[3]$_DFF_P_/QN -> u_slice3/u_events.step[0]_reg/D
   -242.8 slice_rst_n[7]$_DFF_P_/QN -> u_slice7/u_events.step[0]_reg/D
   -223.7 slice_rst_n[3]$_DFF_P_/QN -> u_slice3/u_tags.parked[86]_reg/D
   -11.9  mem_fill_data[255] -> u_fill_route.u_skid.entry[0][518]$_DFF_P_/D (hold, SS)

T24's tree was balanced against the global-route views' clock path of 336.2 ps, while S21's final registers average 346.9 ps, so part of the boundary figures belongs to T24's early views; T25 repeats the top against S21's final views.

The top's sign-off
------------------

``signoff run signoff/zrb_top.toml -j 8 --record`` (signoff 1.6d) ran on T24's final database and GDS, with S21's final views and report, started on commit 742aa3c and ended 5,226 s later in its DRC check.
It says SIGNOFF FAIL: 23 checks passed, rtl, drc and clocks failed, and slack, electrical and levels are open.

.. list-table::
   :header-rows: 1

   * - check
     - T24 against S21's views
     - T23 against S17's views
   * - setup, func SS
     - -162.0 ps, 1,389 of 16,520 endpoints, 47.9 ns in all
     - -138.7 ps, 1,707 endpoints, 79.0 ns
   * - setup, func TT
     - +44.6 ps
     - +25.8 ps (T21)
   * - hold, FF (both modes)
     - -2.9 ps, 3 endpoints (``u_regs.u_ahb.phase_valid`` into ``error_second_q``)
     - -1.6 ps, 3 endpoints
   * - max slew (SS, TT, FF)
     - 86, 1, 1 pins, worst 411.3 ps at ``place33503/A``
     - 45, 4, 4 pins
   * - clock checks
     - pass (clock-pin slew 54.8 ps at TT, port-register skew 85.7 ps)
     - 160.8 ps at TT at 3 pins
   * - DRC (sign-off deck)
     - 0 markers in 548 of 2,738 windows
     - 44 of M4.S.2 in 548 windows (T21)
   * - IR drop, VDD and VSS
     - 1.49%, 1.62%
     - 1.48%, 1.62%

The drc and clocks checks failed only on the rows ``zrb_top:drc`` and ``zrb_top:clocks`` of ``signoff/pending``, under which nothing failed any more ("nothing fails under the pending row: remove the row"), and both rows are removed.
The strap offset of commit a6f3f4b is therefore in a layout now, and the M4.S.2 markers at bank 3's depth macro are gone from the windows drawn.
Levels is open because the slice says OPEN.

The rtl check found two registers whose next states differ from the RTL, ``u_regs.refresh_request`` and ``u_regs.u_rb.settle_q``.
``settle_q[0]``, new with RV-26, is the synchronized ``rst_rb_n`` delayed by one cycle, which each ``slice_rst_n`` register is as well, and opt_merge folded it into ``slice_rst_n[7]``, which the top's synthesis marks keep.
The netlist then has no register of that name, and the check, which pairs registers by name, found the difference; gate-level simulation passed 24 of 24 on the same netlist.
The top's synthesis keeps ``settle_q`` apart from commit ad8b718 on, which T24 does not have.

With the slice's views of the routed database, the top's worst path is the slice reset register ``slice_rst_n[3]`` into ``u_slice3/rst_rb_n`` (-162.0 ps), where the view asks for the slice's reset fanout (-109.2 ps inside S21); in the flow, against the global-route views, it read -121.2 ps on the shader response readies.

.. code-block:: text

   -162.0 slice_rst_n[3]$_DFF_P_ -> u_slice3/rst_rb_n
   -135.4 slice_rst_n[7]$_DFF_P_ -> u_slice7/rst_rb_n
   -117.1 sh1_rsp_ready -> _34470_ (clock-gate enable)
   -112.7 rz4_quad_valid -> u_slice4

.. image:: img/zrb_top_t24_final_density.png

T24's final database by cell density.

The own checks on S21 and T24 (``make checks-slice checks-top checks-ir`` with ``CHECKS_DIR`` of their own, 1 thread) pass: utilization 52.8%, gated flops 91.5% in the slice and 91.0% in the design, no SLVT cell in either database or GDS, channels of 8.964 to 9.012 um, summed drop 1.899% on VDD and 2.038% on VSS.
Their first run failed ``sram_power zrb_top`` on equal figures (the top's 550.634 mW macro power against eight times the slice's 68.829 mW, equal but for the last bit of a float), so the check now compares them at 0.01 mW, and its bad case now holds a top macro figure short of eight partitions, which fails it.

T25 is the top from synthesis on commit ad8b718 against S21's final views (``TOP_SLICE_VIEWS``) at 4 threads, started beside the top's sign-off; it had not finished when this record was written.

CI trials C18 and C19
---------------------

C18 is a clean clone of commit ad8b718, run with an empty home at the lowest CPU priority beside the top's sign-off and T25.
It passed 9 of 9 steps in 2,723 s.
C19, a clean clone of commit db512e1 run the same way beside T25, passed 9 of 9 steps in 2,245 s.
