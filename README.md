# Clifden-ZRB

Clifden-ZRB is the framebuffer-fetch depth-stencil readback unit of a GPU render backend.
Pixel shaders read the current fragment's depth (D32F) and stencil (S8) through it, and a readback never returns a value older than the last write ahead of it in API order.
It is eight identical hardened slices (`zrb_slice`), each with a 64-line tile cache in ten SRAM macros, and a top (`zrb_top`) with the shader and memory crossbars, the fill and evict arbiter, AHB-Lite registers and root clock gates.
It is implemented on ASAP7 with RVT and LVT cells only, at 875 MHz.

![zrb_slice routed](runs/img/zrb_slice_s17_final.png)

The routed slice (run S17): depth, stencil and counter macros along the rasterizer edge, shared logic toward the spine.
The top's cell density after routing (run T21), with the eight partitions and the spine, is in `runs/img/zrb_top_t21_final_density.png`.

## Status

The design is not signed off.
Both levels of the current outline are routed with no router marker, have a GDS and have a full `signoff` run in both modes on record: the slice S17 (RTL of commit db2b215) and the top T21 (commit fec6072, against S17's final views), with flat timing F6 across them and every own check and simulation on the same databases (`runs/first_pass.rst`).
The slice's sign-off is OPEN on slack, clocks and electrical, with 24 checks passed, DRC and LVS among them.
The top's sign-off FAILs on DRC and is OPEN on slack, IR drop, clocks, electrical and levels, with 23 checks passed, LVS and routing among them.
The DRC markers (44 of M4.S.2 in the windows drawn) all lie inside the partitions at the west pin edge of bank 3's depth macro, while the slice's own DRC passed in two draws of its windows, so their cause (the slice's route or the top's assembly of the partition) is not settled.

The RTL of both levels was frozen at commit d59a61b, and each change since answers a report (listed in the plan under RTL freeze and outlines, and in the design review as RV-10 and RV-13 to RV-19).
RV-19 (commit cf34c3d) came after this pass: it takes the fill id out of the slot selection that S17's sign-off put first, and the slice on it (trial S18) reaches -75.0 ps at the end of its global-route stage against S17's -173.2 ps, with FF hold 37.6 ps short on 4 endpoints between the counter macros; it is not routed yet, so S17 and T21 stand on the RTL one change before the current one.
CI trials C13 (commit b546562 with the change of RV-19) and C14 (commit 5d2b4e8) passed 9 of 9 steps.

Figures below come from the runs in `runs/`: S17 from commit db2b215 (flow and RTL unchanged to fdd5706), its sign-off run on fdd5706, T21 from commit fec6072 with its sign-off run started on 933d684, F6 and the own checks on S17's and T21's final databases, S18 and T22 from the change of RV-19 (commit cf34c3d), earlier ones as marked.
The die is 730.08 x 365.04 um (266,508.4 um2) with partitions of 165.132 x 143.370 um (23,675.0 um2 each, core 164.052 x 141.210 um), a spine of 70.2 um and channels of 8.964 to 9.012 um.

| target (Clifden-ZRB: block implementation specification) | limit | measured | run | state |
|---|---|---|---|---|
| test quads a cycle on hits, no bank conflicts | 8 | 8.000 | C13, S17, T21 | met in RTL simulation |
| readback quads a cycle on hits, no bank conflicts | 2 | 2.000 | C13, S17, T21 | met in RTL simulation |
| readback hit latency | at most 10 cycles | 9 | C13, S17, T21 | met in RTL simulation |
| setup at SS, 5% OCV, 875 MHz | slack at least 0 | slice -146.0 ps (1,004 endpoints), top -166.3 ps (1,866 endpoints, slice views), flat -141.2 ps (8,904 endpoints), all routed and extracted; TT +61.3 ps (slice), +25.8 ps (top) | S17, T21, F6 | open |
| hold at SS and FF | slack at least 0 | slice -2.6 ps at FF (2 endpoints between the counter macros); top +18.2 ps at SS, +3.0 ps at FF; flat -58.7 ps at SS and -34.8 ps at FF (the rasterizer inputs into lane 0's skid registers) | S17, T21, F6 | open |
| partition starting utilization | 52% | 52.9% for S17's netlist on the current outline (8,238 um2 in the core outside the macros) | S17 | met |
| channels between partitions | at most 12 um | 8.964 to 9.012 um | T21 | met |
| flops behind clock gates | at least 90% | slice 91.5%, design 91.0% (top alone 83.2%) | S17, T21 | met |
| clock insertion delay, skew (flat) | 595 ps, 100 ps | 663.1 ps, 152.7 ps at SS (slices' registers 510.4 to 660.9 ps, top's 579.0 to 663.1 ps) | F6 | open |
| idle power | at most 15% of full load | 7.7% of standard-cell power (12.83 mW idle, 166.63 mW at full load, TT); an upper bound, since OpenSTA clocks the gated slice flops at the full rate | S17, T21 | met |
| static IR drop | 1% a partition, 2% top, 3% summed per rail | slice 0.42% VDD, 0.42% VSS; top 2.28% VDD, 3.17% VSS; summed 2.70% VDD, 3.59% VSS | S17, T21 | open at the top (both rails) and summed (VSS) |
| no SLVT instance | 0 | 0 in both levels' final databases and GDS | S17, T21 | met |
| cells | 26,000 a slice, 15,000 top (estimates) | 51,017 a slice after synthesis, 64,352 at global route; 38,040 top at global route | S17, T21 | the slice estimate is corrected in the plan |
| router markers | 0 | slice 0, top 0 | S17, T21 | met |
| DRC (sign-off deck) | no class of error beyond a stock block's | slice passes in the windows drawn; top 44 markers of M4.S.2 inside the partitions at a macro's pin edge | S17, T21 | open |

Open items, with their figures and causes, are listed in `signoff/pending` (the project's own checks under keys without a colon).
Faults found in the design are in the design review (`doc/design_review.rst`, RV-06 to RV-19).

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
It takes about 22 to 26 minutes with 8 threads a stage on an otherwise idle machine (run C6, a clean clone of commit ba2de04 with an empty home, 9 of 9 steps in 1,308 s); run C7 (a clean clone of commit 0cfe2da) passed 9 of 9 steps in 4,057 s while other runs held most of the cores, run C8 (a clean clone of commit 1134e5b, at the lowest CPU priority beside three flow runs) passed 9 of 9 steps in 4,441 s, run C9 (a clean clone of commit adc9c2c, which holds the RTL of RV-15 and RV-16, beside the function checks and a top run) passed 9 of 9 steps in 4,073 s, run C11 (a clean clone of commit ac3f521, beside the slice's detailed route) passed 9 of 9 steps in 5,261 s, run C12 (a clean clone of commit fec6072, at the lowest CPU priority beside the slice's detailed route) passed 9 of 9 steps in 4,229 s, run C13 (a clean clone of commit b546562 with the RTL change of RV-19, at the lowest CPU priority beside the top's sign-off) passed 9 of 9 steps in 2,807 s, and run C14 (a clean clone of commit 5d2b4e8) passed 9 of 9 steps in 2,997 s.

`make signoff` rebuilds both levels to GDS and views, runs `signoff` on the slice and then the top, and runs the own checks and simulations; it takes hours and runs outside CI.
Other targets: `make slice-place`, `make slice-route`, `make slice-final` (the VT-swap ECO becomes final; `SLICE_FINAL_SOURCE=6_3_eco_route` takes the routed timing ECO with useful skew instead, whose incremental route stops with DRT-1231 and falls back to a full route of several hours), `make slice-eco`, `make top-eco` (`TOP_ECO_REROUTE=1` routes the nets of the router's markers again), `make slice-views`, `make top-place`, `make top-final`, `make checks-slice`, `make checks-top`, `make checks-flat`, `make checks-bad`, `make sim-scan-slice`, `make sim-scan-top`, `make sim-xcheck`, `make model`, `make handoff` (the hand-off views of both levels from their final databases, under `build/handoff`; `make -j2 handoff` runs two sessions at once).
Make `build/` a link to a folder outside the checkout if runs should survive a clean checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level is signed off.
It also uses Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick, xvfb-run (Debian's xvfb, for the layout pictures) and the ASAP7 platform of OpenROAD-flow-scripts, all as installed, and rumur from Debian for `make model`.
