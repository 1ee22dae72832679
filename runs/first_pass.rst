First full pass on the current RTL and outline
==============================================

The runs below take both levels of the current RTL (the slice of RV-17, commit db2b215; the top of commit fec6072) from the routed slice to sign-off: the slice's views and sign-off run (S17), the top on those views from synthesis to GDS (T21), flat timing across the levels (F6) and the project's own checks.
A trial of one more slice RTL change (S18) runs beside them.
Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty, with ideal clocks at placement and propagated clocks from the tree on; hold is at FF where a run has a tree.

S17: the slice's views and sign-off run
---------------------------------------

The views were written from S17's final database and its extracted parasitics, one corner a session, ff, tt and ss in turn (``make .../views/zrb_slice.lef``, about a minute a corner).
The clock tree path that each Liberty view carries differs by corner, so the fast view keeps the fast clock-to-output:

.. list-table::
   :header-rows: 1

   * - view
     - min clock tree path (ps, rise and fall)
     - max clock tree path (ps, rise and fall)
   * - SS
     - 235.9, 243.3
     - 407.5, 416.1
   * - TT
     - 177.5, 180.7
     - 311.4, 324.4
   * - FF
     - 144.7, 147.0
     - 256.7, 271.3

Sign-off ran in full with ``signoff run signoff/zrb_slice.toml -j 7 --record`` (signoff 1.6d) on commit fdd5706, whose slice RTL, constraints and flow are those of db2b215, in about 2,730 s (the report was written 45.5 minutes after the start).
Its verdict line::

    SIGNOFF OPEN zrb_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The open items, in the tool's words::

    OPEN  slack        33 of 36 items passed, 547 s
            fail setup/func/SS: -0.14603 ns (at least 0), fill_id[1] to _84670_/ENA; 1004 of 23916 endpoints miss, by 29.41 ns in all
            fail hold/func/FF: -0.002592 ns (at least 0), u_counters.g_macro[0].u_ram.write_data[10]_reg/QN to u_counters.g_macro[1].u_ram.u_macro/wdata_in[10]; 2 of 23916 endpoints miss, by 0.00484 ns in all
            fail hold/shift/FF: (the same two endpoints)
    OPEN  clocks       8 of 10 items passed, 2408 s
            fail slew/func/TT: 92.415 ps (at most 60), g_lane[1].u_lane.u_response.entry[425]_reg/CLK; 141 of 11387 pins over
            fail slew/shift/TT: (the same)
    OPEN  electrical   1 of 13 items passed, 542 s
            fail slew/func/SS: 199 pins over; worst wire28929/A 0.685 ns (at most 0.32), load_slew28930/A 0.6736 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst hold32671/Y 29 fF (at most 23.04)
            fail slew/func/TT: 75 pins over; fail slew/func/FF: 132 pins over; worst u_tags.tag[636]_reg/SE 0.3744 ns
            (the same in shift mode, and the capacitance at TT and FF)

Passed among the 24: lvs (7 of 7), routing (6 of 6, no DRC marker from the tool's deck), grid (IR drop 0.42%, 2.9 mV), equiv (6 of 6), coverage (3 of 3: lines 100%, branches 99.80%), bench (14 of 14: 8 test and 2 readback quads a cycle, hit latency 9 cycles), gatesim (22 of 22), power (68.6 mW, 59.1 of it in the SRAM macros), crossings, constrained, exceptions, sdc, macros and the mutants (28 of 30, 93.3%; controls 100%).
Per corner: setup -146.0 ps at SS, +61.3 ps at TT, +157.8 ps at FF; hold +16.7 ps at SS, +14.5 ps at TT, -2.6 ps at FF; shift mode meets setup at every corner by 4.07 ns or more.
The clock reaches the registers at 351.4 ps (SS), 255.9 ps (TT) and 203.3 ps (FF), with 125.3 ps of skew at SS and 57.0 ps of port-register skew.

Causes, read from the tool's reports (``timing/func/SS/max_slew.rpt`` and the setup and hold paths):

- Setup: the fill id from the spine (``fill_id``) reaches the beat buffer's clock-gate enables through the slot selection (``slot_busy``, ``slot_requested`` and ``slot_received`` of the slot that the id names), and those gates take their clock about 220 ps before the input budget's reference register. S18 below tries the RTL change for it.
- Hold: two bits of counter macro 0's write-data register into counter macro 1's write data, 2.6 ps short at FF.
- Slew: the hold-repair buffer ``hold32671`` drives a long net (29.0 fF against its 23.04 fF limit) on to ``wire28929`` and ``load_slew28930``, 685 ps at SS; the rest are the tag array's scan-enable branches (up to 364 ps at SS, 374 ps at FF). Nothing repairs slew after the global-route stage's last moves: the routed ECO that would (``6_3_eco_route``) is not in the default flow, since its detailed route did not end on S9 and stopped with DRT-1231 on S10.
- Clock-pin slew: 141 sinks over 60 ps at TT, worst 92.4 ps in readback lane 1's response FIFO.

The picture of the final database:

.. image:: img/zrb_slice_s17_final.png

The own checks of the slice on the same database (``make checks-slice``, 21 s)::

    PASS utilization: 52.9% (8238 um2 in 51017 cells over 23166 um2 core less 7584 um2 in 10 macros), target 52% within 1 point
    PASS gated_flops zrb_slice: 10416 of 11387 flops behind a clock gate (91.5%, at least 90); 971 from clk_rb
    PASS vt_mix .../zrb_slice/final.odb: 116855 RVT, 17707 LVT, 0 SLVT, 10 other instances; 0 SLVT cells
    PASS vt_mix .../zrb_slice/final.gds: 116855 RVT, 17707 LVT, 0 SLVT, 10 other references; 0 SLVT cells

T21: the top on S17's final views
---------------------------------

T21 builds the top of commit fec6072 (flow of that commit, unchanged since) from synthesis to GDS against the views above, at 8 threads a stage (``make BUILD_DIR=... TOP_THREADS=8 .../zrb_top/final.odb``), in 1 h 54 min from synthesis to the picture.
The port copies and the open copies' channel repeaters are those of the default flow (``TOP_PORT_COPIES=spine``, ``TOP_OPEN_COPIES=channel``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps, SS)
     - TNS (ns)
     - endpoints
     - hold (ps, FF)
     - clock at the top's registers (ps, SS)
     - wall time (s)
   * - placed
     - +1.1
     - 0.0
     - 0
     - +20.9 (SS, ideal clocks)
     - ideal
     -
   * - tree
     - -103.1
     - -59.5
     - 1,455
     - +7.4
     - 603.1 to 691.3, slices' pins 293.2 to 298.8
     - 577
   * - end of the global-route stage
     - -188.2
     - -121.4
     - 1,981
     - +6.2
     - 612.6 to 713.1
     - 1,100
   * - detailed route, extracted
     - -161.8
     - -96.4
     - 1,802
     - +3.2 (+18.6 at SS)
     - 567.2 to 662.4, slices' pins 263.8 to 281.4
     - 3,727
   * - ECO (no marker to route again), final
     - -161.8
     - -96.4
     - 1,802
     - +3.2
     - the same
     - 149

The global route had no overflow (M2 42.8%, M4 36.1%, M6 26.9%, M7 0.3%), and the detailed route ended with no marker after eight iterations (22,291, 4,167, 2,880, 247, 83, 78, 78, 0).
The core holds 38,040 cells after the global-route stage, 195,271 um2 at 73% with the partitions, and 292,261 instances with fill and decap.
Against T20 (views of S17's global-route database), the tree stage read the same -103 ps and the global-route stage -188.2 ps in place of -243.6 ps.

Worst setup paths after extraction (``6_2_eco_route.setup.rpt``)::

    fill_id[1]$_DFF_P_                 u_slice4 (fill_id pin)                 -161.8
    sh0_rsp_ready (input port)         clock-gate enable in u_rsp0            -138.6
    u_req0.u_ingress.count[1]$_DFF_P_  u_req0.head_data[27]$_DFF_P_           -129.8

The fill id's stage register (``fill_id[1]$_DFF_P_``, clocked from the east tap at 602.7 ps) reaches ``u_slice4``'s ``fill_id[1]`` pin at the west end through 480 ps of wire and buffers, and the slice's view asks 311.7 ps of setup there, which is the slice's own fill id cone of RV-19.
The request port's ingress count selects the FIFO's head across the port, and ``sh0_rsp_ready`` at the west edge drives the egress register's clock-gate enables.
The port checks of the stage report: ``mem_evict_valid`` -27.5 ps, the other ready ports +21.5 to +66.2 ps, the rasterizer ready ports +26.6 and +36.8 ps.

.. image:: img/zrb_top_t21_final_density.png

The top's own checks on T21's final database and GDS (``make checks-top``, 62 s)::

    PASS partitions: 8 zrb_slice instances
    PASS channel u_slice0-u_slice1: 8.964 um (at most 12), and 8.964 to 9.012 um for the other five channels
    PASS gated_flops design: 88071 of 96799 flops with 8 slices (91.0%, at least 90)
    PASS vt_mix .../zrb_top/final.odb: 299833 RVT, 7783 LVT, 0 SLVT, 8 other instances; 0 SLVT cells
    PASS vt_mix .../zrb_top/final.gds: 416688 RVT, 25490 LVT, 0 SLVT, 18 other references; 0 SLVT cells

The top alone has 83.2% of its 5,703 flops behind a clock gate (note line of the same check); the target counts the design.
