# Clifden-ZRB

Clifden-ZRB is the framebuffer-fetch depth-stencil readback unit of a GPU render backend.
Pixel shaders read the current fragment's depth (D32F) and stencil (S8) through it, and a readback never returns a value older than the last write ahead of it in API order.
It is eight identical hardened slices (`zrb_slice`), each with a 64-line tile cache in ten SRAM macros, and a top (`zrb_top`) with the shader and memory crossbars, the fill and evict arbiter, AHB-Lite registers and root clock gates.
It is implemented on ASAP7 with RVT and LVT cells only, at 875 MHz.

![zrb_top routed](runs/img/zrb_top_t28_final_density.png)

The routed top (run T28) by cell density: the eight partitions in two rows of four, the spine between them with the crossbars, arbiter, registers and root clock gates, and the 9 um channels between the partitions.
The routed slice (run S21), with its depth, stencil and counter macros along the rasterizer edge, is in `runs/img/zrb_slice_s21_final.png`.

## Status

The design is not signed off.
Both levels are laid out on the current RTL and flow, which hold the repair of RV-19 and three more, and both have been through sign-off (`runs/repaired_layout.rst`, `runs/clock_slew.rst`):

- The slice S21 (commit 21650d1, routed with no marker, VT-swap ECO) says SIGNOFF OPEN: 25 checks pass, and slack, clocks and electrical are open. It reads -137.1 ps at SS over 1,286 endpoints, first on the tag store's victim and T1 loop, with FF hold -1.7 ps at one endpoint, 230 pins over the slew limit (mostly scan enables), 163 clock pins over 60 ps at TT and a port-register skew of 76.0 ps against 57.1 ps. S22, the same slice built again from an empty build folder by the default targets at 8 threads, has the same marker count after every routing iteration, the same final timing and the same sign-off figures.
- The top T28 (commit 8ac624f, built by the default targets against S22's final views, signed off against them and S22's GDS) passes 25 checks, among them the clock checks (worst clock-pin slew 35.0 ps at TT against 60 ps, port-register skew 41.1 ps against 57.1 ps), IR drop, routing, LVS, the function checks and DRC (3 of 3 items on 548 of 2,738 windows, in a run of its own). Its sign-off said SIGNOFF FAIL only because rtl failed on the pending row of rtl, under which nothing fails any more (the netlist keeps `settle_q` apart and rtl's other 6 items pass); that row is removed. Slack is open at -137.4 ps at SS over 1,096 endpoints, first on the response and memory readies into the top's clock gates, with FF hold -9.8 ps at 2 `clk_fab` endpoints; electrical is open at 76 pins over the slew limit at SS; levels is open, because the slice says OPEN.
- The top's tree splits every leaf sink from 30 um off its driver, and the global-route stage repairs each clock net whose sinks exceed 50 ps at SS on the router's parasitics (`flow/top/clock_slew.tcl`). On T26a, a trial of the flow before this change, the slow pins were leaf sinks 40 to 44 um from a fast BUFx12f driver, where the lower-layer wire set the slew.

The repairs on this RTL (`runs/repairs.rst`):

- RV-25 (commits ea864c4 and 31a48ac, top). A fill slot took beats of its id from the arbiter's grant, which came as the request entered the arbiter's output register, so after two resets of `rst_rb_n` the drained beats of an old fill became a new line's data. The grant now follows the transfer at `mem_fill_req`.
- RV-26 (commit f84731e, top). The refresh bundle sent at the start of `rst_rb_n` stayed in flight through the reset and opened the ports at the release with the register values from before a write made during it. A bundle loaded in the first two `clk_rb` cycles after the release no longer ends the refresh, and the status crossing drops a transfer that arrives during `rst_fab_n`.
- RV-27 (commit ead7c30, slice). A readback refused its bank retried four cycles later and met the same lane turn each time, so both shader ports reading one bank starved it for the whole stream (617 cycles). A refused readback now goes first at its retry (longest wait 20 to 21 cycles, bound 26).

Each has a testbench phase that fails on the previous RTL and passes on the repaired one (`drain` and `reset_writes` in `resets`, `lane_conflicts` in `starvation`), and the function checks pass at both levels in both sign-off runs (mutants 29 of 30 at the top and 28 of 30 in the slice).

Flat timing F8 across S21 and T24 (not rerun on T28) is the first run of the clock check that counts every sink of both clocks. Both clocks miss their skew limit and `clk_rb` misses its insertion limit: `clk_rb` 696.5 ps and 176.8 ps over 96,676 registers and 96 SRAM clock pins, `clk_fab` 389.8 ps and 121.9 ps over 212 registers. The top brings `clk_rb` to the partitions' pins at 269.8 to 279.2 ps against the 230 ps planned, and the slice's own tree spreads its registers over 156.0 ps. Flat setup is -271.7 ps, first on the top's `slice_rst_n` registers into the slices' reset fanout, which the slice alone already misses by 109.2 ps.

What is known to come next:

- A VT swap judged on the extracted parasitics (trial E1) takes S21 from -137.1 to -117.6 ps and from 1,286 to 552 endpoints. It is not yet in the flow.
- The slice's reset fanout from `rst_rb_n` runs through a chain of five repair buffers (-109.2 ps inside the slice), and the clock figures need a shorter top trunk and a tighter slice tree.

Earlier closure work that this layout carries (`runs/closure_classes.rst`):

- DRC. The 44 markers of M4.S.2 in T21 came from the slice's own grid, whose M5 strap pair dropped M4 vias onto bank 3's depth macro's supply bar, 39 nm from the router's pin wires. The strap offset now keeps every pair 0.4 um from every SRAM pin column, and T24's sign-off deck finds no marker in its 548 windows (T21: 44).
- IR drop. The top's peaks sat on the outer rails of the four edge rows, which the M5 straps reached with no via. Those rows are removed, and the summed drop is 1.90% on VDD and 2.04% on VSS (S21 0.41% and 0.42%, T24 1.49% and 1.62%).
- Clock-pin slew. The clock-net repair's wire buffers count as leaf drivers in the leaf split, and leaf sinks are split from 30 um on, with a repair of the remaining slow clock nets at global route. T28's clock checks pass (clock-pin slew 35.0 ps at TT at worst, port-register skew 41.1 ps at SS).

Cloning the slice's clock gates to their registers (trials G1 to G5) narrowed the registers' clock spread from 132 to 45 ps but lost more on the enables than it gained, so the flow keeps one gate for each enable.
Feeding every SRAM clock buffer from measured arrivals removed S18's FF hold misses at global route (trial G6) but cost 40 ps of setup on the fill engine's writes into the bank macros. The flow does it for the counter macros only.
The slice's detailed route took 2 h 40 min at 10 threads in S21 (0 markers after 16 iterations); probe P1 found 22% of the markers left after the second iteration at the mouth of bank 1's channel, and neither a global-route capacity cut there (trials R1 and R2) nor a soft placement blockage (P2) is in the flow.

Figures below come from the runs in `runs/`: S21 from commit 21650d1 with its sign-off run on commit 742aa3c, S22 (S21 built again on commit 8ac624f, whose slice flow is that of 742aa3c) with its sign-off run on 8ac624f, T28 from commit 8ac624f with its sign-off run on the same commit, T24 from commit 2af6675 with the ECO stage of 742aa3c where marked, F8 on S21's and T24's final databases with the flat check of 742aa3c, M7 (function checks) on commit 34aa365, the idle power on S17 and T21 (commits db2b215 and fec6072), earlier ones as marked.
The die is 730.08 x 365.04 um (266,508.4 um2) with partitions of 165.132 x 143.370 um (23,675.0 um2 each, core 164.052 x 141.210 um), a spine of 70.2 um and channels of 8.964 to 9.012 um.

| target (Clifden-ZRB: block implementation specification) | limit | measured | run | state |
|---|---|---|---|---|
| test quads a cycle on hits, no bank conflicts | 8 | 8.000 | S21 and T24 sign-off (bench) | met in RTL simulation |
| readback quads a cycle on hits, no bank conflicts | 2 | 2.000 | S21 and T24 sign-off (bench) | met in RTL simulation |
| readback hit latency | at most 10 cycles | 9 at the reset `IDLE_CYCLES` and with `FORCE_ON` (for 0 and 1 see *Interface*, Latency and throughput) | S21 and T24 sign-off (bench) | met in RTL simulation |
| setup at SS, 5% OCV, 875 MHz | slack at least 0 | slice -137.1 ps (1,286 endpoints); top -137.4 ps (1,096 endpoints, against S22's final views); flat -271.7 ps (9,417 endpoints, on S21 and T24); all routed and extracted; TT +65.8 ps (slice), +34.8 ps (top) | S21, T28, F8 | open |
| hold at SS and FF | slack at least 0 | slice -1.7 ps at FF (1 endpoint, counter macro 0's write data); top -9.8 ps at FF (2 endpoints, `phase_offset[6]` into `error_second_q`), +6.0 ps at SS; flat -11.9 ps at SS (10 endpoints at the `mem_fill_data` and `sh1_req_data` inputs), -2.9 ps at FF (11 endpoints), on S21 and T24 | S21, T28, F8 | open |
| partition starting utilization | 52% | 52.8% for S21's netlist on the current outline (8,235 um2 in the core outside the macros) | S21 (own check) | met |
| channels between partitions | at most 12 um | 8.964 to 9.012 um | T24 (own check) | met |
| flops behind clock gates | at least 90% | slice 91.5%, design 91.0% (top alone 83.1%) | S21, T24 (own check) | met |
| clock insertion delay, skew, `clk_rb` (flat, every register and SRAM clock pin) | 595 ps, 100 ps | 696.5 ps, 176.8 ps at SS (slices' registers 519.7 to 696.5 ps, their SRAM clock pins 595.4 to 676.5 ps, top's registers 595.7 to 661.0 ps) | F8 | open (missed) |
| clock insertion delay, skew, `clk_fab` (flat, every register) | 595 ps, 100 ps | 389.8 ps, 121.9 ps at SS over 212 registers | F8 | open (skew missed) |
| idle power | at most 15% of full load | 7.7% of standard-cell power (12.83 mW idle, 166.63 mW at full load, TT); an upper bound, since OpenSTA clocks the gated slice flops at the full rate | S17, T21 | met on the previous layout; not rerun on S21 and T24 |
| clock-pin slew | at most 60 ps at TT | slice 90.3 ps, 163 of 11,396 pins over; top 35.0 ps, none of 5,721 over | S21, T28 sign-off | slice open; top met |
| static IR drop | 1% a partition, 2% top, 3% summed per rail | slice 0.41% VDD, 0.42% VSS; top 1.49% VDD, 1.62% VSS (T28); summed 1.90% VDD, 2.04% VSS (S21 and T24, own check) | S21, T28, T24 | met |
| no SLVT instance | 0 | 0 in both levels' final databases and GDS | S21, T24 (own check) | met |
| cells | 26,000 a slice, 15,000 top (estimates) | 50,924 a slice after synthesis, 64,313 placed; 22,212 top after synthesis, 39,120 placed | S21, T24 | the slice estimate is corrected in the plan |
| router markers | 0 | slice 0, top 0 | S21, T28 | met |
| DRC (sign-off deck) | no class of error beyond a stock block's | slice passes on 51 of 255 windows, top on 548 of 2,738 | S21, T28 | met in the windows drawn |

Open items, with their figures and causes, are listed in `signoff/pending` (the project's own checks under keys without a colon).
Faults found in the design are in the design review (`doc/design_review.rst`, RV-06 to RV-27).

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
It takes about 22 to 26 minutes with 8 threads a stage on an otherwise idle machine (run C6, a clean clone of commit ba2de04 with an empty home, 9 of 9 steps in 1,308 s); run C7 (a clean clone of commit 0cfe2da) passed 9 of 9 steps in 4,057 s while other runs held most of the cores, run C8 (a clean clone of commit 1134e5b, at the lowest CPU priority beside three flow runs) passed 9 of 9 steps in 4,441 s, run C9 (a clean clone of commit adc9c2c, which holds the RTL of RV-15 and RV-16, beside the function checks and a top run) passed 9 of 9 steps in 4,073 s, run C11 (a clean clone of commit ac3f521, beside the slice's detailed route) passed 9 of 9 steps in 5,261 s, run C12 (a clean clone of commit fec6072, at the lowest CPU priority beside the slice's detailed route) passed 9 of 9 steps in 4,229 s, run C13 (a clean clone of commit b546562 with the RTL change of RV-19, at the lowest CPU priority beside the top's sign-off) passed 9 of 9 steps in 2,807 s, run C14 (a clean clone of commit 5d2b4e8) passed 9 of 9 steps in 2,997 s, run C15 (a clean clone of commit a6f3f4b, at the lowest CPU priority beside a top route and two slice runs) passed 9 of 9 steps in 3,647 s, run C16 (a clean clone of commit fbe801c on a new machine, at the lowest CPU priority beside the slice's global route) passed 9 of 9 steps in 2,756 s, run C17 (a clean clone of commit 34aa365, the repaired RTL) passed 9 of 9 steps in 2,494 s, run C18 (a clean clone of commit ad8b718, at the lowest CPU priority beside the top's sign-off and a top run) passed 9 of 9 steps in 2,723 s, run C19 (a clean clone of commit db512e1, beside a top run) passed 9 of 9 steps in 2,245 s, and run C20 (a clean clone of commit 8ac624f, at the lowest CPU priority beside the top's sign-off) passed 9 of 9 steps in 1,916 s.

`make signoff` rebuilds both levels to GDS and views, runs `signoff` on the slice and then the top, and runs the own checks and simulations; it takes hours and runs outside CI.
From an empty build folder (S22 and T28, commit 8ac624f) the slice took 3 h 46 min to its views at 8 threads, 2 h 53 min of it in detailed route, and the top 1 h 10 min at 8 threads (`TOP_THREADS`); the slice's sign-off took 56 min at `-j 3`.
Other targets: `make slice-place`, `make slice-route`, `make slice-final` (the VT-swap ECO becomes final; `SLICE_FINAL_SOURCE=6_3_eco_route` takes the routed timing ECO with useful skew instead, whose incremental route stops with DRT-1231 and falls back to a full route of several hours), `make slice-eco`, `make top-eco` (the routed top's VT-swap ECO, RVT to LVT on paths that miss setup; `TOP_ECO_REROUTE=1` first routes the nets of the router's markers again), `make slice-views`, `make top-place`, `make top-final`, `make checks-slice`, `make checks-top`, `make checks-flat`, `make checks-bad`, `make sim-scan-slice`, `make sim-scan-top`, `make sim-xcheck`, `make model`, `make handoff` (the hand-off views of both levels from their final databases, under `build/handoff`; `make -j2 handoff` runs two sessions at once), `make sim-rbq-depth` (the workload and latency runs at RBQ_DEPTH 8, 16 and 24, about 27 minutes on one thread, outside CI).
Make `build/` a link to a folder outside the checkout if runs should survive a clean checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level is signed off.
It also uses Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick, xvfb-run (Debian's xvfb, for the layout pictures) and the ASAP7 platform of OpenROAD-flow-scripts, all as installed, and rumur from Debian for `make model`.
