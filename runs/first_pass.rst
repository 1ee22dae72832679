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

T21's sign-off run
------------------

Sign-off ran in full with ``signoff run signoff/zrb_top.toml -j 8 --record`` (signoff 1.6d) on T21's final database and GDS and S17's views and report, started on commit 933d684 and ended 5,520 s later, in its DRC check.
Its verdict line::

    SIGNOFF FAIL zrb_top (not signed off): 23 passed; failed: drc; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The failed and open items, in the tool's words::

    FAIL  drc          3 of 4 items passed, 5520 s
            fail rule/M4.S.2: 44 of 'Min. horizontal spacing between M4 : 40nm' at (343.33, 355.43) in zrb_top, (343.29, 355.43) in zrb_top, (517.48, 355.43) in zrb_top and 41 more; stock blocks have none
            note: the deck ran on 548 of the die's 2738 windows; --seed draws others
    OPEN  slack        34 of 36 items passed, 708 s
            fail setup/func/SS: -0.16625 ns (at least 0), fill_id[1]$_DFF_P_/QN to u_slice4/fill_id[1]; 1866 of 16486 endpoints miss, by 100.4 ns in all
            fail output_setup/func/SS: -0.017446 ns (at least 0), memory_mask_n$_DFF_PN0_/QN to mem_evict_valid; 3 of 1072 endpoints miss, by 0.03693 ns in all
    OPEN  ir           0 of 2 items passed, 1270 s
            fail drop/VDD: 2.2834 % (at most 2), 16 mV at u_clock.g_root[0].u_gate.u_icg (103.815, 216.54)
            fail drop/VSS: 3.1697 % (at most 2), 22.2 mV at input36048 (286.227, 364.77)
    OPEN  clocks       14 of 16 items passed, 1820 s
            fail slew/func/TT: 202.7 ps (at most 60), u_regs.u_ahb.error_second_q$_DFF_P_/CLK; 4 of 5703 pins over
    OPEN  electrical   7 of 13 items passed, 705 s
            fail slew/func/SS: 47 pins over; worst _18827_/A 0.5145 ns (at most 0.32), place30517/A 0.4384 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; fail slew/func/FF: 2 pins over (the same two pins first; shift mode alike)
    OPEN  levels       0 of 1 items passed, 0 s
            fail zrb_slice: build/signoff/zrb_slice/report.json says OPEN, but changed since: rtl/slice/zrb_fill_engine.sv

Passed among the 23: routing (no router marker), lvs, grid, equiv, crossings, structure, placement, bench (15 of 15), coverage (100% of lines, 99.85% of branches), mutants (29 of 30, controls 95%), gatesim, power (558.2 mW, of which 549.1 mW are the eight partitions' SRAMs counted from S17's run), corners, constrained, exceptions, sdc and goals.
Per corner: setup -166.3 ps at SS, +25.8 ps at TT and +127.9 ps at FF; hold +18.2 ps at SS, +11.1 ps at TT and +3.0 ps at FF; shift mode meets setup by 6.63 ns or more.
The top's registers take the clock at 567.8 ps at SS with 119.2 ps of skew, and the port-register skew is 99.7 ps.

Causes, read from the reports:

- DRC: every marker of M4.S.2 lies inside a partition, at x 147.9 um of its own frame, which is the pin edge of bank 3's depth macro (``u_banks.g_bank[3].u_depth.u_macro``, R0, pins on its west edge), in u_slice0, u_slice1 and u_slice2 of the windows drawn. Each marker spans a 39 nm gap in x between two M4 shapes on one track, and they repeat every 2.304 um along the edge (``drc/violations.txt``). On the track of the marker at slice y 137.81 um, the macro's abstract has the signal pin ``addr_in[4]`` from x 147.872 to 147.896 um and its M4 VDD pin from 147.920 um eastward, so the gap lies between the wire or pin of a signal and the macro's own supply shape; the wire's end was not read. The slice's own sign-off drew 51 of its 255 windows and passed, and a second draw of 51 (``signoff run signoff/zrb_slice.toml --only drc --seed 2``) passed too, so whether the slice's route or the top's assembly of the partition's GDS and its macros' pins gives the markers is not settled.
- Setup: the fill id into ``u_slice4`` (the partition's view asks 311.7 ps of setup at that pin, the cone of RV-19), ``sh0_rsp_ready`` into the response port's clock-gate enables, the request port's ingress count into its head data, and the memory port's mask register into ``mem_evict_valid`` at the east edge.
- IR drop: the VSS peak is an input buffer in the 4 um band between the north partitions and the die's edge, and the VDD peak is root gate 0 in the spine. T11 read 2.39% (VDD) and 1.49% (VSS) on the freeze's die, before the top grid's M7 straps were set from the partitions' placement (commit f1df2dd) and before the new die; the cause of the VSS rise has not been traced. Where it sits was read from the tool's ``ir/VSS.voltage.csv``: every cell with more than 12 mV of VSS drop lies in the single row of the band north of the partitions (y 364.77 um) or the one south of them (y near 0), and the peak is midway between two channels (x 286 um, the middle of ``u_slice1``'s span); the bands' rails seem to reach the grid only where the channels' straps cross them, which a grid change must confirm.
- Clock slew: four registers of the AHB interface (``u_regs.u_ahb``), which ``clk_fab`` clocks.
- Levels: the slice's report says OPEN, and RV-19 changed the slice's RTL while this run went on, so the check also names the file as changed since the slice's run.

The summed drop of the two levels (``make checks-ir``)::

    PASS report zrb_slice: .../signoff/zrb_slice/report.json: VDD 0.419%, VSS 0.420%
    PASS report zrb_top: .../signoff/zrb_top/report.json: VDD 2.283%, VSS 3.170%
    PASS sram_power zrb_slice: macro power 59.10 mW in the slice's analysis (at least 36 mW of SRAM)
    PASS sram_power zrb_top: macro power 549.0900504082034 mW at the top against 8 partitions of 68.63625630102543 mW each
    PASS ir_sum VDD: 2.703% (0.419% slice + 2.283% top, at most 3)
    FAIL ir_sum VSS: 3.590% (0.420% slice + 3.170% top, at most 3)

F6: flat timing on S17 and T21
------------------------------

F6 reads both levels' netlists and extracted parasitics, written from S17's and T21's final databases, into OpenSTA, one mode and corner a session (``make checks-flat``, 2 threads, 40 min 44 s with the exports), with propagated clocks.
Its report (``checks/reports/flat_timing.txt``)::

    FAIL setup func/SS: worst -141.2 ps, total -280302.5 ps over 8904 endpoints (at least 0)
    FAIL hold func/SS: worst -58.7 ps, total -870.0 ps over 25 endpoints (at least 0)
    FAIL hold func/FF: worst -34.8 ps, total -640.0 ps over 48 endpoints (at least 0)
    PASS setup shift/SS: worst 7258.3 ps, total 0.0 ps over 0 endpoints (at least 0)
    PASS hold shift/SS: worst 18.2 ps, total 0.0 ps over 0 endpoints (at least 0)
    PASS hold shift/FF: worst 3.0 ps, total 0.0 ps over 0 endpoints (at least 0)
    FAIL clk_rb insertion: 663.1 ps at u_evict.select_q[3]$_DFF_P_/CLK over 96587 registers (at most 595)
    FAIL clk_rb skew: 152.7 ps, late arrivals 510.4 to 663.1 ps (at most 100)

The worst setup path lies inside every slice (readback lane 1's ``l3_bank`` into ``l4_stencil``, the slice's own -141.3 ps path), the other paths of the flat report are T5's row into the counter address in lane 0 of every slice, and no path from the fill id, which the top's timing with the partition's view put first at -161.8 ps, is among the 60 paths of the report.
The hold misses at both corners are the rasterizer inputs into lane 0's skid (``rz3_quad_data[155]`` into ``u_slice3/g_lane[0].u_lane.skid_cover[5]_reg``, -58.7 ps at SS and -34.7 ps at FF), whose short path from the top's input port the top's own timing met with the partition's view (+18.6 ps at SS, +3.2 ps at FF).
At SS the slices' registers take the clock at 510.4 to 660.9 ps and the top's at 579.0 to 663.1 ps (mean of all 580.2 ps), the SRAMs at 618.0 to 691.0 ps; at FF all registers lie between 324.8 and 438.7 ps (113.8 ps of skew).

.. list-table::
   :header-rows: 1

   * - figure
     - F5 (S10 and T11)
     - F6 (S17 and T21)
   * - setup func SS
     - -294.2 ps, 7,826 endpoints
     - -141.2 ps, 8,904 endpoints
   * - hold func SS
     - -86.4 ps
     - -58.7 ps, 25 endpoints
   * - hold func FF
     - -57.2 ps
     - -34.8 ps, 48 endpoints
   * - shift mode
     - passes
     - passes
   * - insertion, skew at SS
     - 717.7 ps, 211.0 ps
     - 663.1 ps, 152.7 ps

The project's simulations on S17's and T21's final netlists (``make sim-scan-slice sim-scan-top sim-xcheck``)::

    scan shift: 24 passed, 0 failed        (the slice's chains)
    scan shift: 208 passed, 0 failed       (every chain of the design, the eight slices' and the top's)
    four-state reset check: 26 passed, 0 failed

Idle against full-load power of the standard cells, from the bench's idle and workload windows on both final netlists at TT (``make sim-power checks-power``)::

    PASS idle_power: idle 12.828 mW against full load 166.634 mW of standard cells, 7.7% (at most 15)

``make checks-bad`` ran every own check on its damaged input, and each failed with its named line (utilization, channel width, flops behind clock gates, Vt mix in the database and the GDS, SRAM power, summed IR drop, idle power and its unparsed report, flat hold and skew).

S18 and C13: the fill id kept out of the slot selection (RV-19)
---------------------------------------------------------------

S17's sign-off put the fill id into the beat buffer's clock-gate enables first (``fill_id[1] to _84670_/ENA``, -146.0 ps).
The fill engine kept a beat only if the slot that the id names was busy, requested and not yet full, so the id selected among four slots' flags and 4-bit counts before the AND into the tail's write enables.
Commit cf34c3d forms each slot's readiness (``slot_taking``) from its registers alone and keeps it in synthesis, so that the id selects one bit of it.
``scripts/check_equivalence.sh`` proves the new module equivalent to the old one (2,706 cells proven, the line-number module read beside it), and a copy that leaves out one term of a slot's readiness fails it (``beat_keep`` unproven).

S18 is the slice from synthesis to the end of its global-route stage with that change, at 4 threads, built from an export of commit b546562 with the change applied (its comment was worded differently from cf34c3d's, and the logic is the same).

.. list-table::
   :header-rows: 1

   * - stage
     - S17 (commit db2b215)
     - S18 (RV-19)
   * - placed
     - -44.0 ps, TNS -1.16 ns
     - -20.3 ps, TNS -0.11 ns, 28 endpoints (``rb0_rsp_grant`` into the response buffer's data)
   * - tree
     - -269.2 ps, TNS -132.8 ns
     - -182.2 ps, TNS -57.9 ns
   * - end of the global-route stage
     - -173.2 ps, TNS -18.6 ns, 564 endpoints; hold +6.0 ps at FF
     - -75.0 ps, TNS -9.2 ns, 581 endpoints; hold -37.6 ps at FF on 4 endpoints
   * - cells, utilization at global route
     - 64,352, 76.9%
     - 64,626, 77.1%

Neither run had overflow.
S18's hold misses at FF run from counter macro 0's write-data register into counter macro 1's write data (``u_counters.g_macro[0].u_ram.write_data[0]_reg`` into ``u_counters.g_macro[1].u_ram.u_macro``, -37.6 ps), the pair that S17's sign-off found 2.6 ps short, and the stage's hold repair left them.
S18's detailed route started at 6 threads: iteration 0 ended with 32,224 markers in 53 min 35 s (S17: 33,943 at 11 threads), with 20.7 GB at its peak, and the route was stopped in iteration 1, since it could not end before this pass had to be recorded.

CI trial C13 ran ``bash .ci/run`` on a clean clone of b546562 with the change committed on top, with an empty home and at the lowest CPU priority beside T21's sign-off: 9 of 9 steps passed in 2,807 s.
The function checks passed at both levels (bench, coverage of 100% of lines and 99.80% and 99.85% of branches, mutants 28 of 30 and 29 of 30, controls 100% and 95%), the slice placed at -20.3 ps, exactly as S18 did, and the top at -15.4 ps.
CI trial C14, a clean clone of 5d2b4e8 (the change of RV-19 and this pass's records), passed 9 of 9 steps in 2,997 s with the same figures.

T22: the top against views of S18's global route
------------------------------------------------

T22 is the top of the same commit against views written from S18's ``6_1_groute.odb`` (one corner a session, the slice's register insertion 347.8 ps at SS), at 4 threads, to the end of its global-route stage, to see RV-19 from the top.

.. list-table::
   :header-rows: 1

   * - stage
     - T20 (views of S17's global route)
     - T22 (views of S18's global route)
     - T21 (S17's final views)
   * - placed
     - -0.0 ps
     - +8.4 ps
     - +1.1 ps
   * - tree
     - -103.0 ps, TNS -59.4 ns
     - -82.0 ps, TNS -33.2 ns, hold +9.7 ps at FF
     - -103.1 ps, TNS -59.5 ns
   * - end of the global-route stage
     - -243.6 ps, TNS -101.5 ns
     - -288.4 ps, TNS -85.5 ns, 1,383 endpoints, hold +6.5 ps at FF
     - -188.2 ps, TNS -121.4 ns

The fill id no longer appears among T22's worst paths.
Its worst are the port copies' mask paths into the rasterizer pins (``slice_accept[4]`` into ``u_slice4`` at -288.4 ps and into ``rz4_quad_ready`` at -201.5 ps, ``u_clock.open_copy[0]`` into ``u_slice0`` at -159.4 ps), then ``sh0_rsp_ready`` (-130.1 ps) and the fill route's head beat into the root gate enables (-124.9 ps).
The same mask paths led T20 and met in T21 (the rasterizer ready ports at +26.6 and +36.8 ps after extraction), so views of a global-route database read them far worse than the routed views do, and T22's figures say no more than that the fill id family is gone.
No layer overflowed (23.0% in all).

Not run in this pass
--------------------

- S18's detailed route was stopped in iteration 1, and T22 after global routing.
- No ECO ran on S17 or T21 for the slew, clock-slew, hold, IR or DRC misses above.
- The slice's own DRC drew 51 of 255 windows twice (default and seed 2) and the top's 548 of 2,738 once; no run covered every window.
