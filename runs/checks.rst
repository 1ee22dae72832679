Own checks, flat timing and simulations
=======================================

The targets that ``signoff`` does not measure have checks of their own (``flow/checks.mk``, ``flow/sim.mk``, ``tests/README.rst``).
Each prints a PASS or FAIL line per item and fails when an input is missing, and each has a bad case that it was seen to fail on (``make checks-bad``, ``make sim-scan-bad``, ``make sim-xcheck-bad``).
No level has a routed database yet, so every figure here comes from a placed, clock-tree or global-route database, named in each row.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - bad case
   * - starting utilization, 52%
     - slice ``2_floorplan.odb`` (S3)
     - PASS, 52.0% (7,581 um2 of cells over 22,157 um2 of core less 7,584 um2 of macros)
     - core cut by a fifth: FAIL, 58.7%
   * - channels between partitions, at most 12 um
     - top ``4_place.odb`` (T4)
     - PASS, six channels of 8.99 um; strips to the die edge are 4.05 um (north, south) and 21.7 um (west, east), reported and not judged
     - one partition moved 6 um: FAIL, 14.99 um
   * - flops behind clock gates, at least 90%
     - slice ``6_1_groute.odb`` (S5), top ``4_place.odb`` (T4)
     - PASS, 90.6% of the design (81,177 of 89,561 flops with eight slices); the slice alone 91.0%, the top alone 81.6%
     - 1,026 flops moved off their gates: FAIL, 81.5%
   * - no SLVT instance, database
     - slice S5, top T4
     - PASS, slice 62,685 RVT, 4,135 LVT, 0 SLVT; top 43,781 RVT, 636 LVT, 0 SLVT
     - one SLVT cell: FAIL
   * - no SLVT cell, GDS
     - no GDS exists
     - FAIL (missing input); the script passed a GDS streamed from the placed slice for its own test
     - one SLVT cell: FAIL
   * - IR drop summed over the levels, at most 3% a rail
     - no ``signoff`` report with power and IR exists
     - FAIL (missing input)
     - SRAM power missing, and a sum of 3.07%: FAIL
   * - idle power, at most 15% of full load
     - see below
     - see below
     - 21.9%, and a report cut short: FAIL

Flat timing
-----------

Both levels' netlists are linked with each partition's parasitics read once under its instance path, and each mode and corner is timed in a session of its own in ``sta`` (``make checks-flat``).
A second ``read_spef -path`` in one session adds to a partition's parasitics instead of replacing them (20.7 fF became 37.4 fF on one net), so the script reads each partition's file once and only the top's again after the SDC.

.. list-table::
   :header-rows: 1

   * - run
     - inputs
     - func SS setup
     - func SS hold
     - func FF hold
     - shift SS setup / hold
     - shift FF hold
   * - F1
     - slice ``4_place.odb`` (S3), top ``4_place.odb`` (T4), estimated parasitics, ideal clocks
     - -61.1 ps, TNS -0.64 ns, 89 endpoints
     - +15.9 ps
     - -4.2 ps, 384 endpoints (SRAM ``wdata_in``, before hold repair)
     - +7,167 / +26.2 ps
     - +11.7 ps
   * - F2
     - slice ``6_1_groute.odb`` (S5), top ``5_cts.odb`` (T5), estimated parasitics, propagated clocks
     - -397.4 ps, 13,213 endpoints
     - -45.8 ps, 141 endpoints
     - -134.2 ps, TNS -102 ns, 6,752 endpoints (``sh0_req_data`` into the request ingress)
     - not run
     - not run

In F2 the ``clk_rb`` insertion is 974.8 ps against 595 ps and the skew 242.1 ps against 100 ps, both FAIL.
Top registers arrive at 792 to 975 ps and partition registers at 733 to 952 ps: the top delivers about 440 ps to the partition pins where the plan has 230 ps, and each slice spreads about 220 ps on these estimated clock wires.
The worst F1 path runs from the root-gate enable register in the top into ``u_slice4/rz_quad_ready_reg``, through the rasterizer port mask, which is the T4 group.

Simulations
-----------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift, slice (``make sim-scan-slice``)
     - netlist of slice ``4_place.odb`` (S3), cells from Liberty
     - all 24 chains (447 and 448 flops, inverting as traced) shift a walking and a random pattern correctly; the chain trace fails on the two drivers of every ``scan_out`` bit (RV-08, stitch fixed after the run), so the target exits with a failure
   * - scan shift, top (``make sim-scan-top``)
     - netlists of top ``4_place.odb`` (T4) and slice S3 in all eight instances
     - all 208 chains pass the shift (16 top chains of 210 to 223 flops, 192 slice chains through the top's ports); the trace fails on the same slice fault
   * - scan shift, bad case (``make sim-scan-bad``)
     - slice S3 with one link skipping a flop
     - FAIL as required, chain 8 with 1,095 of 1,345 bits wrong
   * - four-state reset (``make sim-xcheck``)
     - RTL elaborated by Yosys (Icarus does not read the RTL's struct patterns), ``sim/`` models
     - 25 of 26 one-bit outputs known after both resets; ``mem_evict_last`` is unknown (RV-07)
   * - four-state reset, bad case (``make sim-xcheck-bad``)
     - the crossbar FIFO with its count reset removed
     - FAIL as required, 16 of 26 outputs unknown

Testbench: mutants and coverage
-------------------------------

The bench gained a parks run (quads parked on missing lines with readbacks of their pixels), per-slice latency bounds, one-bank streams with rate and conflict-count checks, misses on both lanes while a surface change is pending, wrapping line numbers with an odd pitch, and the fill-write side of the bounded-wait rule.
That case passes on the RTL (a fill into a busy bank is written and read after 123 cycles with 310 stream quads still to come) and fails with the rule removed in a scratch copy (762 cycles).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - mutants, all modules (at least 26 of 30)
     - mutants, control (at least 14 of 20)
     - lines / branches covered
   * - M0
     - top, bench of commit 4e74806
     - 20
     - 14
     - not run
   * - M1
     - top, bench of commit b733420
     - 29
     - 16
     - 100% (1,389) / 99.84% (628 of 629)
   * - M1
     - slice, bench of commit b733420
     - 28
     - 16
     - 100% (1,027) / 99.79% (486 of 487)

The branch not taken at both levels is the evict read still refused after 16 cycles in the evict engine; it can be reached, so it stays counted.
Survivors of M1: at the top a reset synchronizer releasing one edge early (the ports still wait for the register refresh, so no output differs), two of the fill and evict slot bookkeeping (open), and one latency-only change; at the slice three latency-only changes, one counter bit that is never set and unread counter reads.

Clean checkout
--------------

A clean clone of commit a501a4a with the miss-count change of 7042c12 passed all nine CI steps (``make ci``, four threads a stage, 47 minutes).
A clean clone of commit 7042c12, with the stitch change of 87dca8a, then passed the slice's placement, early sign-off and floorplan steps (run S7): the slice placed at -44.8 ps with the new RTL, and its database has no old ``scan_out`` nets.
