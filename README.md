# Clifden-ZRB

Clifden-ZRB is the framebuffer-fetch depth-stencil readback unit of a GPU render backend.
Pixel shaders read the current fragment's depth (D32F) and stencil (S8) through it, and a readback never returns a value older than the last write ahead of it in API order.
It is eight identical hardened slices (`zrb_slice`), each with a 64-line tile cache in ten SRAM macros, and a top (`zrb_top`) with the shader and memory crossbars, the fill and evict arbiter, AHB-Lite registers and root clock gates.
It is implemented on ASAP7 with RVT and LVT cells only, at 875 MHz.

![zrb_slice routed](runs/img/zrb_slice_s9_final.png)

The routed slice (run S9, frozen RTL): depth, stencil and counter macros along the rasterizer edge, shared logic toward the spine.
The top's cell density after routing (run T9), with the eight partitions and the spine, is in `runs/img/zrb_top_t9_final_density.png`.

## Status

The design is not signed off.
The RTL of both levels is frozen at commit d59a61b, and the partition and die outlines are fixed there (see *Plan*, section RTL freeze and outlines).
Both levels are routed and have a final database and GDS (runs S9 and T9, recorded in `runs/routed.rst`).
The slice's route ends with 2 router markers on one clock net, and the top's with 44 on one net that crosses a partition on M6.
The slice's final database is its VT-swap ECO; the routed timing ECO (setup and hold repair with an incremental route) did not finish its route in S9.
A full `signoff` run of the slice on S9 had finished 11 of its checks at the time of the last record (setup, hold, slew and unread inputs fail, LVS, equivalence, crossings, grid and placement pass; `runs/routed.rst`); no full run of the top has been made, and `runs/signoff.csv` is not written yet.
The testbench passes all eleven runs on the frozen RTL, the mutant and coverage bars are met at both levels (run M2), the four-state reset check passes on all 26 one-bit outputs, and the ordering protocol is model-checked.
CI passes on a clean clone of the freeze commit (run C3, 9 of 9 steps).
Figures below come from the runs in `runs/`: S8, T7, T8, F3, M2 and C3 from commit d59a61b with the flow of 673fc57 (`runs/freeze.rst`), and S9 and T9 from the same RTL with the flow up to commit b75d788.
The die is 717.12 x 358.56 um (257,130.5 um2) with partitions of 161.676 x 140.130 um (22,655.7 um2 each, core 160.596 x 137.970 um), a spine of 70.2 um and channels of 9.0 um.

| target (Clifden-ZRB: block implementation specification) | limit | measured | run | state |
|---|---|---|---|---|
| test quads a cycle on hits, no bank conflicts | 8 | 8.000 | M2, commit d59a61b | met in RTL simulation |
| readback quads a cycle on hits, no bank conflicts | 2 | 2.000 | M2 | met in RTL simulation |
| readback hit latency | at most 10 cycles | 8 | M2 | met in RTL simulation |
| setup at SS, 5% OCV, 875 MHz | slack at least 0 | slice -233.9 ps routed (extracted), -129.9 ps placed; top -366.9 ps routed (extracted), -113.2 ps placed; flat -237.6 ps (global route) | S9, T9, S8, T7, F3 | open |
| hold at SS and FF | slack at least 0 | slice -24.2 ps at FF (13 endpoints, routed); top -14.7 ps at FF (one endpoint, routed); flat -106.4 ps at SS, -82.9 ps at FF (global route) | S9, T9, F3 | open |
| partition starting utilization | 52% | 52.0% (7,583 um2 of cells in the core outside the macros) | S8 | met |
| channels between partitions | at most 12 um | 9.0 um | T7 | met |
| flops behind clock gates | at least 90% | 91.0% of the slice after synthesis; design 90.6% (S5, T4) | S8 | met on the last measure, by a small margin |
| clock insertion delay, skew (flat) | 595 ps, 100 ps | 920.2 ps, 196.9 ps at SS (global-route parasitics) | F3 | open |
| idle power | at most 15% of full load | not measured | | open |
| static IR drop, summed over the levels | at most 3% per rail | not measured | | open |
| no SLVT instance | 0 | 0 in every database of both levels, 0 in the slice GDS (101,460 RVT, 20,131 LVT) | S9, T9 | met at the slice, top GDS not checked |
| cells | 26,000 a slice, 15,000 top (estimates) | 45,647 a slice after synthesis, 56,297 at global route; 33,390 top at global route | S8, T8 | the slice estimate is corrected in the plan |
| router markers | 0 | slice 2 (one clock net), top 44 (one net) | S9, T9 | open |

Open items, with their figures and causes, are listed in `signoff/pending` (the project's own checks under keys without a colon).
Faults found in the design are in the design review (`doc/design_review.rst`, RV-06 to RV-09).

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
It takes about 50 minutes with 4 threads a stage (run C3).

`make signoff` rebuilds both levels to GDS and views, runs `signoff` on the slice and then the top, and runs the own checks and simulations; it takes hours and runs outside CI.
Other targets: `make slice-place`, `make slice-route`, `make slice-eco`, `make slice-final` (`SLICE_FINAL_SOURCE=6_2_eco` takes the VT-swap ECO as final, as S9 did), `make top-eco`, `make slice-views`, `make top-place`, `make top-final`, `make checks-slice`, `make checks-top`, `make checks-flat`, `make checks-bad`, `make sim-scan-slice`, `make sim-scan-top`, `make sim-xcheck`, `make model`.
Make `build/` a link to a folder outside the checkout if runs should survive a clean checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level is signed off.
It also uses Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick, xvfb-run and the ASAP7 platform of OpenROAD-flow-scripts, all as installed, and rumur from Debian for `make model`.
