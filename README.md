# Clifden-ZRB

Clifden-ZRB is the framebuffer-fetch depth-stencil readback unit of a GPU render backend.
Pixel shaders read the current fragment's depth (D32F) and stencil (S8) through it, and a readback never returns a value older than the last write ahead of it in API order.
It is eight identical hardened slices (`zrb_slice`), each with a 64-line tile cache in ten SRAM macros, and a top (`zrb_top`) with the shader and memory crossbars, the fill and evict arbiter, AHB-Lite registers and root clock gates.
It is implemented on ASAP7 with RVT and LVT cells only, at 875 MHz.

![zrb_top routed](runs/img/zrb_top_t23_final_density.png)

The routed top (run T23) by cell density: the eight partitions in two rows of four, the spine between them with the crossbars, arbiter, registers and root clock gates, and the 9 um channels between the partitions.
The routed slice (run S17), with its depth, stencil and counter macros along the rasterizer edge, is in `runs/img/zrb_slice_s17_final.png`.

## Status

The design is not signed off.
The sign-off runs of record are still those of the first pass: the slice S17 (RTL of commit db2b215, SIGNOFF OPEN on slack, clocks and electrical, 24 checks passed) and the top T21 (commit fec6072 against S17's final views, SIGNOFF FAIL on DRC and OPEN on slack, IR drop, clocks, electrical and levels, 23 checks passed), with flat timing F6 and F7 across them (`runs/first_pass.rst`, `runs/closure_classes.rst`).
No level has been routed on the current RTL, which holds the repair of RV-19 and three more (`runs/repairs.rst`):

- RV-25 (commits ea864c4 and 31a48ac, top). A fill slot took beats of its id from the arbiter's grant, which came as the request entered the arbiter's output register, so after two resets of `rst_rb_n` the drained beats of an old fill became a new line's data. The grant now follows the transfer at `mem_fill_req`.
- RV-26 (commit f84731e, top). The refresh bundle sent at the start of `rst_rb_n` stayed in flight through the reset and opened the ports at the release with the register values from before a write made during it. A bundle loaded in the first two `clk_rb` cycles after the release no longer ends the refresh, and the status crossing drops a transfer that arrives during `rst_fab_n`.
- RV-27 (commit ead7c30, slice). A readback refused its bank retried four cycles later and met the same lane turn each time, so both shader ports reading one bank starved it for the whole stream (617 cycles). A refused readback now goes first at its retry (longest wait 20 to 21 cycles, bound 26).

Each has a testbench phase that fails on the previous RTL and passes on the repaired one (`drain` and `reset_writes` in `resets`, `lane_conflicts` in `starvation`), and the function checks pass at both levels on commit 34aa365 (run M7, mutants 29 of 30 at the top and 28 of 30 in the slice).
The slice on this RTL (run S21) reads -142.5 ps at the end of its global-route stage with hold met and no overflow; the same flow on the previous RTL (S20, equal to S19) reads -84.7 ps, first on `rb0_rsp_grant` into lane 0's response buffer and the tag store's `one_valid` into a counter macro. S21's worst paths, from `parked_zero_line` into a clock-gate enable and from `one_valid` into T1's counter address, lie outside the repaired logic.

The slice's detailed route takes about four hours at 10 threads (S18), most of a full rebuild of both levels with their sign-off, which comes to about ten hours on this machine (slice to global route 1 h 10 min, its route, the top 2 h 40 min, the top's sign-off 1 h 30 min).
Probe P1 found 22% of the markers left after the second iteration in a 30 x 15 um window at the mouth of bank 1's channel, where bank 1's read data crosses the tag store on its way to the lanes; a global-route capacity cut there (trials R1 and R2) cost 419 ps of setup before repair in detours and is not in the flow. A soft placement blockage there (P2) emptied the window but raised the slice's markers after iteration 0 from 32,211 to 33,394, and is not in the flow either.

The closure work before these repairs found the causes of four open classes and changed the flow at each (`runs/closure_classes.rst`):

- DRC. The 44 markers of M4.S.2 in T21 come from the slice's own grid: an M5 strap pair stood over bank 3's depth macro's pin column and dropped its M4 vias onto the macro's supply bar, 39 nm from the router's pin wires (the flow's deck over S17's whole GDS, run D1: 66 markers, all there). The strap offset now keeps every pair 0.4 um from every SRAM pin column. It reaches a layout with the next routed slice.
- IR drop. The top's peaks sat on the outer rails of the four edge rows, which the M5 straps reached with no via. Those rows are removed from the top's floorplan, and in the top's sign-off checks on T23 the drop is 1.48% on VDD and 1.62% on VSS (T21: 2.28% and 3.17%).
- Flat against hierarchical hold. F6's hold misses at the rasterizer inputs came from the flat check itself, which read the top's SPEF a second time and so cut every boundary net to its top half; the slice's views also counted the SDC's driving cell into every input arc. The flat check now reads one stitched SPEF (F7: hold at those pins +21.5 ps at SS and +11.7 ps at FF), and views are written with every input undriven.
- Clock slew at the AHB registers. The clock-net repair's wire buffer drove three `clk_fab` registers 50 to 140 um away; the leaf split now takes such buffers too (T23c: worst clock-pin slew at the tree stage 45.2 ps against 148.1 ps).

Cloning the slice's clock gates to their registers (trials G1 to G5) narrowed the registers' clock spread from 132 to 45 ps but lost more on the enables than it gained, so the flow keeps one gate for each enable.
Feeding every SRAM clock buffer from measured arrivals removed S18's FF hold misses at global route (trial G6) but cost 40 ps of setup on the fill engine's writes into the bank macros. The flow does it for the counter macros only, and the choice is left to a routed run.
The flat clock check now judges insertion and skew over every sink of `clk_rb` and `clk_fab`, SRAM clock pins included (commit c7fc8c2); it has not yet run on a routed layout.

Figures below come from the runs in `runs/`: S17 from commit db2b215 (flow and RTL unchanged to fdd5706), its sign-off run on fdd5706, T21 from commit fec6072 with its sign-off run started on 933d684, T23 from commit 3dff040's flow with its sign-off checks on the same tree, F7 on S17's and T21's final databases with the flat check of commit 3800f2f, D1 on S17's GDS, M7 (function checks) on commit 34aa365, S20 and P1 on commit 61ff05a, S21 on commit 21650d1 (whose slice RTL is the current one), earlier ones as marked.
The die is 730.08 x 365.04 um (266,508.4 um2) with partitions of 165.132 x 143.370 um (23,675.0 um2 each, core 164.052 x 141.210 um), a spine of 70.2 um and channels of 8.964 to 9.012 um.

| target (Clifden-ZRB: block implementation specification) | limit | measured | run | state |
|---|---|---|---|---|
| test quads a cycle on hits, no bank conflicts | 8 | 8.000 | M7 | met in RTL simulation |
| readback quads a cycle on hits, no bank conflicts | 2 | 2.000 | M7 | met in RTL simulation |
| readback hit latency | at most 10 cycles | 9 at the reset `IDLE_CYCLES` and with `FORCE_ON` (for 0 and 1 see *Interface*, Latency and throughput) | M7 | met in RTL simulation |
| setup at SS, 5% OCV, 875 MHz | slack at least 0 | slice -146.0 ps (1,004 endpoints); top -138.7 ps (1,707 endpoints, against S17's views; T21: -166.3 ps); flat -143.1 ps (10,830 endpoints); all routed and extracted; TT +61.3 ps (slice), +25.8 ps (top, T21) | S17, T23, F7 | open |
| hold at SS and FF | slack at least 0 | slice -2.6 ps at FF (2 endpoints between the counter macros); top -1.6 ps at FF (3 endpoints, an AHB counter bit into a scan input); flat +16.2 ps at SS, -2.6 ps at FF (16 endpoints between the counter macros inside the slices) | S17, T23, F7 | open |
| partition starting utilization | 52% | 52.9% for S17's netlist on the current outline (8,238 um2 in the core outside the macros) | S17 | met |
| channels between partitions | at most 12 um | 8.964 to 9.012 um | T21 | met |
| flops behind clock gates | at least 90% | slice 91.5%, design 91.0% (top alone 83.2%) | S17, T21 | met |
| clock insertion delay, skew, `clk_rb` (flat, every register and SRAM clock pin) | 595 ps, 100 ps | registers only: 685.3 ps, 150.4 ps at SS (slices' registers 534.9 to 685.3 ps, top's 579.0 to 663.1 ps); the SRAM clock pins are not yet measured by the check that counts them | F7 | open (missed) |
| clock insertion delay, skew, `clk_fab` (flat, every register) | 595 ps, 100 ps | not measured: no run of the check that counts this clock on a routed layout yet | none | open |
| idle power | at most 15% of full load | 7.7% of standard-cell power (12.83 mW idle, 166.63 mW at full load, TT); an upper bound, since OpenSTA clocks the gated slice flops at the full rate | S17, T21 | met |
| static IR drop | 1% a partition, 2% top, 3% summed per rail | slice 0.42% VDD, 0.42% VSS; top 1.48% VDD, 1.62% VSS (T21: 2.28% and 3.17%); summed 1.90% VDD, 2.04% VSS | S17, T23 | met in T23's sign-off checks; the own summed check waits for a full top sign-off |
| no SLVT instance | 0 | 0 in both levels' final databases and GDS | S17, T21 | met |
| cells | 26,000 a slice, 15,000 top (estimates) | 51,017 a slice after synthesis, 64,352 at global route; 38,040 top at global route | S17, T21 | the slice estimate is corrected in the plan |
| router markers | 0 | slice 0, top 0 | S17, T21 | met |
| DRC (sign-off deck) | no class of error beyond a stock block's | slice passes in the windows drawn; top 44 markers of M4.S.2 inside the partitions, which the flow's deck places all at bank 3's depth macro (66 over S17's whole GDS); the grid fix is in the flow, not yet in a layout | S17, T21, D1 | open |

Open items, with their figures and causes, are listed in `signoff/pending` (the project's own checks under keys without a colon).
Faults found in the design are in the design review (`doc/design_review.rst`, RV-06 to RV-24).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, clock gate, synchronizers), `slice/`, `top/` |
| `sim/` | behavioural models of the three SRAM macros, with the kit's pin names |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the ordering protocol (`make model`, needs the Debian package rumur) |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, final and view stages for both levels (OpenROAD Tcl, Python on OpenDB), and the make fragments of the checks |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks for targets that `signoff` does not measure, and flat timing |
| `tests/` | scan shift, four-state reset and power simulations, and the bad cases that each check must fail on |
| `doc/` | the plan, interface, partition interface, integration notes, ordering model and design review (reStructuredText) |
| `runs/` | the table of runs and a record of each |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`.
It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, places the slice (synthesis, scan, floorplan, power grid, global and detailed placement) and the top, runs `signoff run --early` on both placed levels, and checks both against the floorplan and scan targets.
It takes about 22 to 26 minutes with 8 threads a stage on an otherwise idle machine (run C6, a clean clone of commit ba2de04 with an empty home, 9 of 9 steps in 1,308 s); run C7 (a clean clone of commit 0cfe2da) passed 9 of 9 steps in 4,057 s while other runs held most of the cores, run C8 (a clean clone of commit 1134e5b, at the lowest CPU priority beside three flow runs) passed 9 of 9 steps in 4,441 s, run C9 (a clean clone of commit adc9c2c, which holds the RTL of RV-15 and RV-16, beside the function checks and a top run) passed 9 of 9 steps in 4,073 s, run C11 (a clean clone of commit ac3f521, beside the slice's detailed route) passed 9 of 9 steps in 5,261 s, run C12 (a clean clone of commit fec6072, at the lowest CPU priority beside the slice's detailed route) passed 9 of 9 steps in 4,229 s, run C13 (a clean clone of commit b546562 with the RTL change of RV-19, at the lowest CPU priority beside the top's sign-off) passed 9 of 9 steps in 2,807 s, run C14 (a clean clone of commit 5d2b4e8) passed 9 of 9 steps in 2,997 s, run C15 (a clean clone of commit a6f3f4b, at the lowest CPU priority beside a top route and two slice runs) passed 9 of 9 steps in 3,647 s, and run C16 (a clean clone of commit fbe801c on a new machine, at the lowest CPU priority beside the slice's global route) passed 9 of 9 steps in 2,756 s, and run C17 (a clean clone of commit 34aa365, the repaired RTL) passed 9 of 9 steps in 2,494 s.

`make signoff` rebuilds both levels to GDS and views, runs `signoff` on the slice and then the top, and runs the own checks and simulations; it takes hours and runs outside CI.
Other targets: `make slice-place`, `make slice-route`, `make slice-final` (the VT-swap ECO becomes final; `SLICE_FINAL_SOURCE=6_3_eco_route` takes the routed timing ECO with useful skew instead, whose incremental route stops with DRT-1231 and falls back to a full route of several hours), `make slice-eco`, `make top-eco` (the routed top's VT-swap ECO, RVT to LVT on paths that miss setup; `TOP_ECO_REROUTE=1` first routes the nets of the router's markers again), `make slice-views`, `make top-place`, `make top-final`, `make checks-slice`, `make checks-top`, `make checks-flat`, `make checks-bad`, `make sim-scan-slice`, `make sim-scan-top`, `make sim-xcheck`, `make model`, `make handoff` (the hand-off views of both levels from their final databases, under `build/handoff`; `make -j2 handoff` runs two sessions at once), `make sim-rbq-depth` (the workload and latency runs at RBQ_DEPTH 8, 16 and 24, about 27 minutes on one thread, outside CI).
Make `build/` a link to a folder outside the checkout if runs should survive a clean checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level is signed off.
It also uses Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick, xvfb-run (Debian's xvfb, for the layout pictures) and the ASAP7 platform of OpenROAD-flow-scripts, all as installed, and rumur from Debian for `make model`.
