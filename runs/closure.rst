Clean rebuild and first complete slice sign-off
===============================================

These runs rebuilt both levels from an empty build folder, with the flow changes that the routed databases of S9 and T9 called for, and one RTL change at the top.
Slack is at SS (0.63 V, 100 C), TT and FF with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and propagated clocks, on parasitics extracted from the routed wires unless a row says otherwise.
Every stage ran at a fixed thread count: 12 for the slice, 3 for the top.

Changes against S9 and T9
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - cause in S9 or T9
   * - ``rst_rb_n`` budget of 0.2 cycle at the slice (SDC and configuration), since the top's reset register for each slice drives only that pin
     - 0ba47cd, c5acdf9
     - the slice's worst path, ``rst_rb_n`` into clock-gate enables on a half-cycle budget (-233.9 ps)
   * - SRAM clock buffers chosen over 200 um with a repeater halfway on feeds over 60 um
     - b04d199
     - FF hold -24.2 ps into bank 3's depth macro, whose buffer was fed over 151 um
   * - bounded setup repair (two passes) in the slice's global-route stage, and slew and capacitance margins of 20% in its ``repair_design``
     - b04d199, 0ba47cd
     - setup -233.9 ps and 2,305 slew misses after extraction
   * - a copy of ``accept_enable`` for each rasterizer port (RV-10)
     - b04d199
     - the top's worst path, -366.9 ps into ``u_slice0``'s rasterizer pin
   * - no gate cloning in the top's placement repair
     - e930b4e
     - trial T10a below
   * - the top's route stage reads its extracted parasitics; its ECO stage routes marked nets again only when asked (``TOP_ECO_REROUTE``)
     - 0ba47cd, 3e1428a and the commit of this record
     - T9's route report had no wires; rerouting the marked nets alone did not lower the markers
   * - unread inputs of both levels listed under ``[[allow]]`` with their reasons
     - 0ba47cd, e930b4e
     - the slice's structure check failed on 46 unread inputs

Slice, run S10
--------------

Stages through global routing ran on the flow of commit b04d199 (RTL of the freeze, d59a61b, for the slice), the detailed route and VT-swap ECO on the same files.

.. list-table::
   :header-rows: 1

   * - figure
     - S9 (S8's global route)
     - S10
   * - setup WNS at SS, global route
     - -261.6 ps
     - -331.7 ps before repair, -211.6 ps after (1,669 endpoints)
   * - hold WNS at FF, global route
     - -32.0 ps
     - -1.8 ps (one endpoint)
   * - SRAM clock arrival at SS, global route
     - up to 518.5 ps (bank 3's depth macro)
     - 387.2 to 422.6 ps, spread 35.4 ps, registers 308.0 to 415.4 ps
   * - overflow
     - 0
     - 0
   * - detailed route
     - 2 markers after 20 iterations, 3 h 48 min
     - 0 markers after iteration 13, 1 h 39 min (33,036 / 7,425 / 6,312 / 416 / 64 / 16 after iterations 0 to 5)
   * - VT swaps kept
     - 7,387
     - 4,121 (87 put back for hold); 20,522 LVT of 121,937 cells
   * - func setup at SS / TT / FF, extracted
     - -233.9 / -103.4 / -37.3 ps
     - -191.5 ps (1,421 endpoints, TNS -80.0 ns) / +20.5 / +115.1 ps
   * - func hold at SS / FF
     - +12.8 / -24.2 ps
     - +14.8 / -8.2 ps (6 endpoints)
   * - shift hold at FF
     - -20.4 ps
     - +8.0 ps
   * - max-slew misses at SS
     - 2,305 (worst 652 ps)
     - 345 (worst 565 ps)

The worst setup path now starts at ``rb0_rsp_grant`` (half-cycle budget) and runs through about fifteen gates of the lane's pop and issue logic into the lane's input FIFO registers (``g_lane[0].u_lane.fifo[*]``); a VT swap does not move it (three rounds kept it at -190.1 ps on the estimate).
The hold misses are six paths into the bank SRAMs (lane 0's T5 stencil register into bank 3's stencil macro, -8.2 ps).
The slew misses that remain are those of nets that the setup and hold repairs of the global-route stage moved or routed again after its ``repair_design``, and the scan-enable pins of the pass-mask FIFO (441 ps at TT).

The GDS streams 101,415 RVT and 20,522 LVT cells and no SLVT cell, with the SRAM abstracts empty; the own checks give 52.0% starting utilization and 91.0% of flops behind clock gates (9,784 of 10,750).

.. image:: img/zrb_slice_s10_final.png

Global-route congestion: ``img/zrb_slice_s10_groute_congestion.png``.

Sign-off of S10
~~~~~~~~~~~~~~~

``signoff run signoff/zrb_slice.toml -j 8 --record`` on S10's final database, GDS and netlist ran every check (about 19 minutes) and wrote ``runs/signoff.csv``.
Its verdict is SIGNOFF FAIL: 23 checks pass, two fail and two are open under pending rows.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - lock, placement, size, grid, crossings, design, equiv, parasitics, corners, bench, lvs, coverage, exceptions, constrained, sdc, routing, macros, power, gatesim, ir, drc, mutants, rtl
     - PASS
     - DRC ran on 51 of 255 windows; 25,857 markers in 13 rules that stock blocks break too are not judged
   * - structure
     - FAIL, 7 of 8
     - only the pending row: the 46 unread inputs are now listed with reasons, so the row has to go
   * - clocks
     - FAIL, 7 of 10
     - port-register skew 58.0 ps at SS against 57.1 ps (9 of 4,534 port registers, lane 0's skid address registers at 384.6 ps against a mean of 326.6 ps); clock-pin slew 67.9 ps at TT against 60 ps at one pin (``u_test.u_wait.data[1389]_reg``)
   * - slack
     - OPEN, 33 of 36
     - func setup at SS -191.5 ps; hold at FF -8.2 ps in both modes
   * - electrical
     - OPEN, 6 of 13
     - slew in both modes at every corner (342 pins at SS, 250 at TT, 345 at FF); four scan ports meet a flop with no buffer (``scan_in[0]``, ``scan_in[1]``, ``scan_out[19]``, ``scan_out[23]``)

The slack figures equal the flow's own final timing to 0.1 ps.
Equivalence rests on random simulation for 8 of 34,069 compare points, and the scan outputs are not compared (scan_en and test_mode at 0).

Top, runs T10a and T10
----------------------

Both use the RTL of commit b04d199.
T10a took slice views from S10's tree database and the placement flow of b04d199; T10 took them from S10's global-route database, with no gate cloning in placement repair (e930b4e).

.. list-table::
   :header-rows: 1

   * - figure
     - T10a
     - T10
   * - placed setup WNS at SS
     - -29.0 ps (5 endpoints)
     - -71.0 ps (2 endpoints)
   * - setup WNS at SS after the tree
     - -349.5 ps
     - -306.0 ps
   * - setup WNS at SS / hold WNS at FF, global route
     - -440.2 ps / -30.0 ps
     - -382.6 ps (2,044 endpoints) / -20.0 ps
   * - detailed route
     - not run
     - 30 markers after 20 iterations, 1 h 21 min (19,272 after iteration 0)
   * - setup WNS / TNS at SS, extracted
     -
     - -359.8 ps / -99.1 ns, 2,149 endpoints
   * - hold WNS at FF, extracted
     -
     - -29.9 ps, 72 endpoints
   * - clock arrival at SS: top registers, slice pins
     -
     - 551.8 to 811.7 ps, 259.5 to 310.7 ps
   * - worst clock-pin slew at SS
     -
     - 467.9 ps

The copies of ``accept_enable`` removed RV-10's path: placed slack went from -113.2 ps (T7) to -29.0 ps.
After the tree the worst endpoints are four clock gates that the tree builder cloned (``clone_1__25574_`` and three more): ``sh*_req_valid`` with its 570 ps budget reaches their enables, and a clone sits by its far registers with its clock about 200 ps ahead of the register mean.
Turning off gate cloning in placement repair did not remove them, since the tree builder makes them, but it left T10 58 ps better at global route than T10a, and T10 was routed.
The other classes at global route, from a count of failing endpoints on the placement estimate, are the fill beat registers driving every slice's ``fill_data`` across the die (377 endpoints, -129 ps), ``sh*_rsp_ready`` into the egress registers (420, -114 ps), the register block's event-count select into its status register (-247 ps after routing) and the rasterizer inputs into the slice pins (-165 to -182 ps).

The 30 markers are on three nets from the spine to the top's cells beside the rasterizer edge, each crossing a partition: the clock nets of the port copies ``slice_accept[0]`` and ``slice_accept[4]`` (placed in the row between the die edge and the partition, beside their ports) and the data net ``net45415`` across ``u_slice6``.
The router jogs them through M6 over the partition's obstruction (shorts 20, cut spacing 8, metal spacing 2).
Routing the three nets again alone (the old ECO) went from 30 to about 100 markers in six rounds and was stopped; the ECO now keeps the route's wires and only extracts and times.
The port copies need their clock or their mask net kept off the partition (a flop in the spine channel beside each partition, or a lane of M7 kept free over the partitions), which is open.

Sign-off of T10
~~~~~~~~~~~~~~~

``signoff run signoff/zrb_top.toml -j 8 --record`` on T10's final database and GDS, with the slice views and GDS of S10 (written from its final database, one corner a session), after the final stage's net renaming.
A first run before the renaming failed parasitics: 170 delay nets of the clock stage share their names with their buffers, and the SPEF name map took them for instances.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - lock, size, equiv, crossings, placement, structure, design, grid, rtl, parasitics, corners, bench, macros, coverage, power, gatesim, constrained, exceptions, sdc, mutants
     - PASS
     -
   * - slack
     - FAIL, 31 of 36
     - func setup -354.3 ps at SS (2,318 endpoints, TNS -90.7 ns), -156.2 ps at TT, -40.0 ps at FF, all from ``sh0_req_valid`` into ``clone_1__25585_``; output setup -174.3 ps at SS into ``scan_out[195]`` from ``slice_accept[1]``; hold met
   * - electrical
     - FAIL, 7 of 13
     - slew at 166 pins at SS (worst 512 ps at ``_22867_/A``), 27 at TT, 20 at FF
   * - clocks
     - FAIL, 11 of 16
     - port-register skew 196.6 ps at SS (``slice_accept[1]`` at 767.5 ps against a mean of 570.9 ps); clock-pin slew 459.7 ps at TT at 54 pins (``clk_fab`` at ``u_fab_reset.meta_n``)
   * - ir
     - FAIL, 0 of 2
     - 6.07% on VDD (42.5 mV at a spine clock buffer), 5.45% on VSS (38.1 mV over ``u_slice5``), against 2%
   * - routing
     - FAIL, 4 of 8
     - 34 markers (20 M6 shorts, 8 V6 cut spacing, 6 M7 spacing) and 5 shorts to VDD and VSS, all on ``net40038``, ``net40039`` and ``net45415``
   * - lvs
     - FAIL, 6 of 7
     - one short joins VDD, VSS, ``net40038`` and ``net40039``
   * - levels
     - FAIL
     - the slice's run says FAIL
   * - drc
     - PASS
     - on 519 of 2,592 windows (about 51 minutes); 174,344 markers in 20 rules that stock blocks break too are not judged

Its verdict is SIGNOFF FAIL: 22 checks pass and seven fail.
The own IR check then summed the two runs' drops: 6.47% on VDD (0.40% slice, 6.07% top) and 6.16% on VSS (0.71%, 5.45%) against 3%, FAIL; the SRAM power in both analyses is at least the specification's figures (59.2 mW a slice).

Flat timing, run F4
-------------------

``scripts/flat_timing.tcl`` read both levels' final netlists with the parasitics extracted from each database (every slice copy with the slice's), one mode and corner a session, after the top's final stage had renamed its nets apart from its instances (the first flat run lost the same 170 delay nets from the SPEF name map).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - worst paths
   * - func, SS
     - -302.1 ps, 8,413 endpoints, TNS -392.1 ns
     - -115.5 ps, 24 endpoints
     - setup: ``sh*_req_valid`` into the cloned clock gates; hold: ``scan_in`` into the slices' chains (``u_slice5/u_tags.tag[965]_reg/SI``)
   * - func, FF
     - not checked (setup is judged at SS)
     - -76.6 ps, 84 endpoints
     - the same scan inputs
   * - shift, SS
     - met
     - +36.7 ps
     -
   * - shift, FF
     - not checked
     - +8.9 ps
     -

``clk_rb`` insertion is 819.4 ps against 595 ps (at the port copy ``slice_accept[1]``, whose clock crosses a partition) and the skew 318.9 ps against 100 ps: the slices' registers arrive at 500.5 to 666.7 ps and the top's at 555.2 to 819.4 ps.
The functional hold misses on ``scan_in`` come from its port budget (no minimum delay outside the block) against the slices' late chain heads; in shift mode they pass.

Bench, run M3
-------------

New bench steps (commits 3351974 and fddcf71) answer the survivors of the function runs on the new RTL:

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all / control
     - survivors left
     - coverage, lines / branches
   * - top
     - 29 of 30 / 19 of 20 (was 16)
     - a raster mask synchronizer released one edge early (its port stays masked by ``slice_accept``, reset until the same edge); an evict engine slot that is never loaded, since a slice sends no beat after a line's last until ``evict_done``
     - 100% / 99.84%
   * - slice
     - 28 of 30 / 20 of 20 (was 17)
     - a readback queue count bit that never reaches 1 (the queue holds at most 4); a counter macro read enable stuck on, whose extra reads no output uses
     - 100% / 99.80%

Every run of both benches passes; simulation takes about 10 s a level.

Own checks and CI
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - result on S10 and T10
   * - starting utilization (slice)
     - PASS, 52.0%
   * - channel widths
     - PASS, 8.964 to 9.012 um
   * - flops behind clock gates
     - PASS, design 90.6% (slice 91.0%, top alone 81.4%)
   * - Vt mix, databases and GDS
     - PASS at both levels, 0 SLVT
   * - IR summed over the levels
     - FAIL, 6.47% VDD and 6.16% VSS
   * - flat insertion and skew
     - FAIL, 819.4 ps and 318.9 ps
   * - scan shift through the slice's 24 chains (final netlist)
     - PASS, trace and shift
   * - scan shift through the design's 208 chains (top and slice final netlists)
     - PASS, trace and shift
   * - four-state reset check
     - PASS, 26 of 26 one-bit outputs known
   * - bad inputs (``make checks-bad``)
     - every check fails on its damaged input; the clock-gating case now bypasses a gate's whole subtree, since on the routed slice the old case moved no flop and the check passed it

C4: ``bash .ci/run`` on a clean clone of commit 170d645 with an empty home passed 9 of 9 steps in 1,534 s at 8 threads a stage (slice placement 833 s, top placement 566 s, top function checks 809 s).

Not run or not finished
-----------------------

* The routed timing ECO on S10 (``6_3_eco_route``, now with ``repair_design`` and hold repair only) repaired on the global router's estimate, 72 slew misses with 115 buffers on 70 nets and 110 hold endpoints with 115 hold buffers (FF hold -12.1 to +10.0 ps, setup unchanged at -190.2 ps), and left 423 nets to route again; its detailed route stopped at 50% of iteration 0 (1,273 markers) with DRT-1231, a pin without an access point. The final database is therefore the VT-swap ECO's, which is now the default.
* The own idle-power check has not run: its gate-level model of both levels (797 C++ files at -O0) had compiled three files after five minutes and was stopped.
* Nothing fixes yet the slice's port-register skew, its clock-pin slew at TT, the four unbuffered scan ports, the top's cloned clock gates, its partition-crossing nets to the rasterizer-edge row, the top's grid drop or ``clk_fab``'s slew.
