Top grid, partition crossings and the slice's routed ECO
=========================================================

These runs took the failures of S10 and T10 that the RTL does not cause: the top's static drop, the three top nets that shorted to the slices' supply pins, the clock trees of ``clk_fab`` and of the port copies, slew after the global-route repairs, the slice's hold, clock and scan-port items.
The RTL is that of commit b04d199, as in S10 and T10.
Slack is at SS (0.63 V, 100 C), TT and FF with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and propagated clocks, on parasitics extracted from the routed wires unless a row says otherwise.
The top ran at 4 threads a stage, the slice's ECO at 8.

Changes against S10 and T10
---------------------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - cause in S10 or T10
   * - top grid: a pair of M7 straps either side of each partition's centre line (10.668 um pitch, eight pairs to a partition pitch), M8 and M9 at 10.8 um
     - 36c55cf
     - static drop 6.07% on VDD and 5.45% on VSS against 2% (T10 sign-off)
   * - no global-route capacity over the partitions (2 um kept along their pin edges), and a buffer at the nearest channel mouth for each net between the spine and an edge band
     - 36c55cf
     - 30 router markers and a short of VDD, VSS and two nets, on three nets jogged through M6 over a partition (T10)
   * - the port copies of ``accept_enable`` in the spine beside their partition
     - 36c55cf
     - their clocks crossed a partition to the edge band, with port-register skew of 196.6 ps (T10)
   * - clock sinks more than 50 um from their leaf driver get a buffer of their own after the tree
     - 36c55cf
     - one ``clk_fab`` leaf from x 487 to 713 um, 459.7 ps of clock-pin slew at TT (T10)
   * - slew repair after hold repair in the top's global-route stage
     - 36c55cf
     - 166 slew misses at SS (T10)
   * - slice routed ECO: two clock drivers one size up, a buffer at each of four scan ports, useful skew, hold repair, the nets of changed cells and of their row neighbours routed again
     - 8c197b0
     - FF hold -8.2 ps, port-register skew 58.0 ps against 57.1 ps, one clock pin at 67.9 ps at TT, four unbuffered scan ports, setup -191.5 ps (S10)

Top grid trial
--------------

The sign-off drop analysis takes a slice's current into each of its M6 supply pins at the partition's centre line (``u_slice1`` at x 273.222 um in ``ir/VDD.voltage.csv``, with the M6 segments either side carrying 2.2 and 2.0 mA), so the drop along 0.288 um pins to the nearest M7 strap, up to 10.8 um away, was most of T10's.
Candidate grids were tried on T10's scan database with the slices' 67.76 mW each as the only load and sign-off's layer resistances (a scratch run of the analysis, not a sign-off).

.. list-table::
   :header-rows: 1

   * - grid
     - drop VDD / VSS
   * - T10: M7 0.544 um at 21.6 um, M8 and M9 1.6 um at 21.6 um
     - 5.55% / 5.45%
   * - M7 at 21.336 um with a pair on each centre line
     - 3.36% / 3.44%
   * - M7 at 10.668 um, M8 at 10.8 um
     - 1.86% / 1.79%
   * - M7 at 10.668 um, M8 and M9 at 10.8 um (taken)
     - 1.59% / 1.49%
   * - as taken, M8 2.0 um wide
     - 1.54% / 1.40%
   * - as taken, M7 1.088 um and M8 2.0 um wide
     - 1.53% / 1.30%

The widths stay at those that passed the deck before (0.544 um on M7, 1.6 um on M8 and M9), since the wider straps gained under 0.1 point.
The standard cells add their own drop in the spine: T11's sign-off reads 2.39% on VDD, at a spine cell beside ``u_slice0``'s south edge, and passes VSS.

Top, run T11
------------

T11 took slice views from S10's global-route database, as T10 did, and the flow of commit 36c55cf from the power grid on.
A first global route with the blockage alone (no channel buffers) left 1,593 overflows on three nets that the router still took straight over a partition; it was stopped before detailed routing.
With the channel buffers (11 nets) the overflow was 0.

.. list-table::
   :header-rows: 1

   * - figure
     - T10
     - T11
   * - placed setup WNS at SS
     - -71.0 ps
     - -30.1 ps (2 endpoints)
   * - setup WNS at SS after the tree
     - -306.0 ps
     - -344.0 ps
   * - setup WNS at SS / hold WNS at FF, global route
     - -382.6 ps / -20.0 ps
     - -379.0 ps (2,138 endpoints) / +2.1 ps
   * - detailed route
     - 30 markers after 20 iterations, 1 h 21 min
     - 0 markers after 6 iterations, 1 h 1 min (17,314 after iteration 0)
   * - setup WNS / TNS at SS, extracted
     - -359.8 ps / -99.1 ns, 2,149 endpoints
     - -371.3 ps / -95.2 ns, 2,141 endpoints
   * - hold WNS at FF, extracted
     - -29.9 ps, 72 endpoints
     - -0.7 ps, 3 endpoints
   * - clock arrival at SS: top registers, slice pins
     - 551.8 to 811.7 ps, 259.5 to 310.7 ps
     - 562.1 to 706.0 ps, 265.7 to 277.3 ps
   * - worst clock-pin slew at SS
     - 467.9 ps
     - 162.1 ps

The worst endpoints are still the clock gates that the tree builder clones beside far registers, with ``sh*_req_valid`` on its 570 ps budget at their enables.
The port copies in the spine moved their skew onto their data: ``slice_accept[0]`` reaches ``u_slice0``'s ``rz_quad_valid`` through the repeaters that placement had put on the straight line over the partition and then through the channel, -293.4 ps at global route.
A copy placed at the channel mouth in the spine, before the placement repair, would leave those repeaters on the channel's line.

The layout picture of T11 is ``img/zrb_top_t11_final_density.png``.

Sign-off of T11
~~~~~~~~~~~~~~~

``signoff run signoff/zrb_top.toml -j 8 --record -D slice_views=build/zrb_slice/views_s10 -D slice_report=build/signoff_s10/zrb_slice_report.json``, with copies of S10's views and sign-off report, so that the slice's later runs could not change them during the top's run.

.. list-table::
   :header-rows: 1

   * - check
     - T10
     - T11
   * - routing
     - FAIL: 34 markers, 5 shorts to VDD and VSS on three nets
     - every rule and trace item passes; the check fails only on its pending row, since removed
   * - lvs
     - FAIL: one short joins VDD, VSS and two nets
     - every item passes; fails only on its pending row, since removed
   * - ir
     - FAIL: 6.07% VDD, 5.45% VSS
     - FAIL: 2.39% VDD (16.7 mV); VSS 1.49% passes
   * - clocks
     - FAIL: port-register skew 196.6 ps; clock-pin slew 459.7 ps at TT at 54 pins
     - FAIL: port-register skew 97.3 ps (3 of 2,202 port registers, the copies ``slice_accept[0]`` and ``[1]``); clock-pin slew 153.0 ps at TT at one pin (``slice_rst_n[1]``)
   * - electrical
     - FAIL: 166 slew misses at SS, 27 at TT, 20 at FF
     - FAIL: 67 at SS, 3 at TT and FF (worst 578 ps on the ``scan_en`` and ``test_mode`` nets at root gate 1)
   * - slack
     - FAIL: setup -354.3 ps at SS (2,318 endpoints, TNS -90.7 ns), output setup -174.3 ps
     - FAIL: setup -354.8 ps at SS (2,094 endpoints, TNS -72.1 ns), -167.2 ps at TT, -55.5 ps at FF; output setup -83.6 ps; hold met
   * - levels
     - FAIL: the slice's sign-off fails
     - FAIL: the same (S10's report)
   * - drc
     - PASS
     - PASS (519 of 2,592 windows)

Every other check passed, as for T10 (22 in all, with drc, equiv, crossings, parasitics, power, gatesim and mutants).
The run wrote its figures to ``signoff.csv`` (setup slack -0.355 ns, hold slack +0.0017 ns, power 549.8 mW).
The remaining port-register skew and the copies' data paths come from the same placement: the copies want the clock of the spine and the paths of the edge band, and a channel-mouth position for both is open.

Slice, routed ECO S11 (not finished)
------------------------------------

S11 ran the routed ECO stage (``make slice-eco``, commit 8c197b0, 8 threads) on S10's VT-swap database, with the global router's estimate for the repairs.
Its own lines:

.. code-block:: text

   repair start: setup -190.2 ps SS, hold -12.1 ps FF
   [INFO RSZ-0038] Inserted 115 buffers in 70 nets.
   clock driver clkbuf_4_8_0__40740_ of u_test.u_wait.data[1389]_reg/CLK: BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   clock driver clkbuf_leaf_16__40825_ of g_lane[0].u_lane.skid_address[6]_reg/CLK: BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   useful skew round 1: 120 buffers before 610 sinks, setup -180.8 ps SS, hold -22.3 ps FF
   useful skew round 2: 82 buffers before 189 sinks, setup -166.8 ps SS, hold -22.3 ps FF
   useful skew round 3: 54 buffers before 177 sinks, setup -152.2 ps SS, hold -26.2 ps FF
   useful skew round 7: 2 buffers before 2 sinks, setup -156.6 ps SS, hold -20.7 ps FF
   useful skew: 334 clock buffers
   [INFO RSZ-0032] Inserted 556 hold buffers.
   repair end: setup -156.6 ps SS, hold -27.1 ps FF
   cells new or moved: 1018, nets of their neighbours: 3557
   nets routed again: 5374
   [ERROR DRT-1231] Pin u_tags.tag\[111\]_reg/SE does not have access point
   detailed route stopped (DRT-1231), routing every signal net again on its guides
   [INFO DRT-0199]   Number of violations = 39409.
   [INFO DRT-0199]   Number of violations = 12861.

Useful skew stops at -156.6 ps (uncapped, in an earlier trial of the stage, at -145.9 ps): the worst paths then run between registers that both miss setup at their inputs, such as ``counter_address`` into the counter unit's clock gate, and need RTL.
The cap of 45 ps after the mean keeps every moved register inside the port-register skew without listing it; an earlier trial without it moved lane 0's FIFO registers, which capture ``rb0_rsp_grant``, up to 190 ps.
Two trials of the stage show what the ECO route costs: rerouting the nets of every cell within 2 um of a changed cell (24,316 nets, in a trial without useful skew) left 30,122 markers after the first pass and 41,962 early in the second, and was stopped; rerouting only the row neighbours' nets (3,557) hit DRT-1231 on an untouched scan-enable pin.
The fallback, every signal net routed again on the guides, had 12,357 markers part way through its third pass after 1 h 35 min at 8 threads, and was stopped, so S11 has no final database, no timing after extraction and no sign-off.
S10 stays the slice of record. The next step is to fold the repairs and the useful skew into the global-route stage and route once, or to keep new cells one site clear of their neighbours in the ECO's legalization.
The one hold endpoint left in the ECO's estimate (``u_tags.tag[965]_reg/SI``, -27.1 ps) appeared only after the scan-port buffers, whose new nets had no parasitics yet; it was not timed after routing, since the route did not end.

Flat timing F5 and own checks
-----------------------------

F5 timed S10's and T11's final netlists together, each copy with its extracted SPEF (``scripts/flat_timing.tcl`` one mode and corner a session, ``scripts/check_flat_timing.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - F4 (S10 and T10)
     - F5 (S10 and T11)
   * - func setup at SS
     - -302.1 ps, 8,413 endpoints
     - -294.2 ps, 7,826 endpoints (``sh0_req_valid`` into ``clone_1__25585_``)
   * - func hold at SS / FF
     - -115.5 ps / -76.6 ps
     - -86.4 ps / -57.2 ps (``scan_in`` into the slices' chain heads)
   * - shift setup and hold
     - met
     - met (hold +7.7 ps at FF)
   * - ``clk_rb`` insertion / skew at SS
     - 819.4 ps / 318.9 ps
     - 717.7 ps / 211.0 ps (top registers 564.3 to 717.7 ps, slice registers 506.6 to 633.1 ps)

The own checks on T11 (``make checks-top``, ``make checks-ir``, ``make sim-scan-top``, ``make sim-power`` then ``make checks-power``) pass: channels 8.964 to 9.012 um, 90.6% of the design's flops behind a clock gate (top alone 81.4%), no SLVT instance in the database or the GDS (290,509 RVT and 7,948 LVT instances), the static drop summed over the levels is 2.79% on VDD (0.40% slice, 2.39% top) and 2.21% on VSS, within 3%, the scan shift passes through all 208 chains of S10 and T11, and idle standard-cell power is 7.3% of full load (11.031 mW against 151.148 mW at TT, within 15%).
The idle-power check ran for the first time with the faster model (commit bd9c427: 10.6 minutes to build with 4 jobs, about 35 minutes in all); on S10 and T10 it had read 7.5%.
Its idle figure is an upper bound: OpenSTA gives the clock pins under the slices' closed gates the full clock rate (a gated slice flop shows 62 nW of internal power, about that of a clocked top flop), so most of the idle Sequential row (4.79 mW) is this.
``make checks-bad`` still fails every check on its bad input.

CI trial C5
-----------

``bash .ci/run`` on a clean clone of commit df0d236 with an empty home passed 9 of 9 steps in 1,552 s, while the slice's ECO route and flat timing shared the machine.

A second trial (C6) on commit ba2de04, the records of this page included, passed 9 of 9 steps in 1,308 s.
