# Clifden-ZRB

Clifden-ZRB is the framebuffer-fetch depth-stencil readback unit of a GPU render backend.
Pixel shaders read the current fragment's depth (D32F) and stencil (S8) through it, and a readback never returns a value older than the last write ahead of it in API order.
It is eight identical hardened slices (`zrb_slice`), each with a 64-line tile cache in ten SRAM macros, and a top (`zrb_top`) with the shader and memory crossbars, the fill and evict arbiter, AHB-Lite registers and root clock gates.
It is implemented on ASAP7 with RVT and LVT cells only, at 875 MHz.

![zrb_slice after global route](runs/img/zrb_slice_groute.png)

The slice at global route (run S5): depth, stencil and counter macros along the rasterizer edge, shared logic toward the spine.

## Status

The design is not signed off, and no level is routed yet.
Both levels are synthesized at full size, placed on their designed floorplans and have clock trees; the slice is globally routed with no overflow, and its first detailed route was stopped after one iteration with 32,883 markers.
So there is no GDS, no extracted timing and no full `signoff` run of either level yet, and the RTL is not frozen.
The testbench passes all eleven runs on the RTL, the mutant bars are met at both levels (top 29 of 30 and 16 of 20, slice 28 of 30 and 16 of 20), and coverage is 100% of lines and over 99.7% of branches.
The ordering protocol is model-checked.
Figures below come from the runs in `runs/`; S4 to S6, T4 to T6, F1 and F2 were made from the work tree committed as 775da23 to a501a4a, with the slice RTL before the miss-count change (RV-06, commit 7042c12) and the slice stitch before the scan_out fix (RV-08, commit 87dca8a).
The die is 717.1 x 358.6 um (257,131 um2) with partitions of 161.7 x 140.1 um (22,656 um2 each, core 160.6 x 138.0 um), spine 70.2 um and channels of 8.99 um (S4 and T4).

| target (Clifden-ZRB: block implementation specification) | limit | measured | run | state |
|---|---|---|---|---|
| test quads a cycle on hits, no bank conflicts | 8 | 8.000 | M1, commit b733420 | met in RTL simulation |
| readback quads a cycle on hits, no bank conflicts | 2 | 2.000 | M1 | met in RTL simulation |
| readback hit latency | at most 10 cycles | 8 (7 from a running slice) | M1 | met in RTL simulation |
| setup at SS, 5% OCV, 875 MHz | slack at least 0 | slice -234.7 ps (global route); top -303.9 ps (clock tree), -84.5 ps placed with ideal clocks; flat -397.4 ps | S5, T5, T4, F2 | open |
| hold at SS and FF | slack at least 0 | slice -1.0 ps at FF (one endpoint); top +4.8 ps at FF; flat -134.2 ps at FF | S5, T5, F2 | open |
| partition starting utilization | 52% | 52.0% | S3 | met |
| channels between partitions | at most 12 um | 8.99 um | T4 | met |
| flops behind clock gates | at least 90% | 90.6% of the design (slice 91.0%, top 81.6%) | S5, T4 | met, by a small margin |
| clock insertion delay, skew (flat) | 595 ps, 100 ps | 974.8 ps, 242.1 ps on estimated wires | F2 | open |
| idle power | at most 15% of full load | not measured | | open |
| static IR drop, summed over the levels | at most 3% per rail | not measured | | open |
| no SLVT instance | 0 | 0 in every database of both levels | S5, T4 | open until a GDS exists |
| cells | 26,000 a slice, 15,000 top (estimates) | 45,826 a slice after synthesis, 63,406 after hold repair; 14,781 top after synthesis | S3, S5 | the slice estimate is corrected in the plan |

Open items, with their figures and causes, are listed in `signoff/pending` (the project's own checks under keys without a colon).
Faults found in the design are in the design review (`doc/design_review.rst`, RV-06 to RV-08).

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
It takes about 40 minutes on 15 cores.

`make signoff` rebuilds both levels to GDS and views, runs `signoff` on the slice and then the top, and runs the own checks and simulations; it takes hours and runs outside CI.
Other targets: `make slice-place`, `make slice-route`, `make slice-final`, `make slice-views`, `make top-place`, `make top-final`, `make checks-slice`, `make checks-top`, `make checks-flat`, `make checks-bad`, `make sim-scan-slice`, `make sim-scan-top`, `make sim-xcheck`, `make model`.
Make `build/` a link to a folder outside the checkout if runs should survive a clean checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level is signed off.
It also uses Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick, xvfb-run and the ASAP7 platform of OpenROAD-flow-scripts, all as installed, and rumur from Debian for `make model`.
