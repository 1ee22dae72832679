# Clifden-ZRB

Clifden-ZRB is the framebuffer-fetch depth-stencil readback unit of a GPU render backend.
Pixel shaders read the current fragment's depth (D32F) and stencil (S8) through it, and a readback never returns a value older than the last write ahead of it in API order.
It is eight identical hardened slices (`zrb_slice`), each with a 64-line tile cache in ten SRAM macros, and a top (`zrb_top`) with the shader and memory crossbars, the fill and evict arbiter, AHB-Lite registers and root clock gates.
It is implemented on ASAP7 with RVT and LVT cells only, at 875 MHz.

![zrb_slice after placement](runs/img/zrb_slice_place.png)

The slice after placement (run S2): depth, stencil and counter macros along the rasterizer edge, shared logic toward the spine.

## Status

The design is not signed off.
Both levels are synthesized at full size and placed on their designed floorplans; no level has a clock tree, routing or GDS yet.
The testbench passes all ten runs on the RTL, and the ordering protocol is model-checked.
Mutant testing runs in CI; the first draw leaves survivors, which are listed as open and need better tests.
The top's placed timing rests on slice views from an earlier slice database, and the latest view has a wrong clock-to-`scan_out` arc, so the top's figures below are from run T2.
Figures below come from the runs in `runs/` on the commits named there; S3 and T3 are a clean checkout of commit a630950 run through `.ci/run`, which passed all nine steps in 41 minutes.
The die is 717.1 x 358.6 um with slices of 162.1 x 140.1 um (T3).

| target (Clifden-ZRB: block implementation specification) | limit | measured | run | state |
|---|---|---|---|---|
| test quads a cycle on hits, no bank conflicts | 8 | 8.000 | B2, commit 4c01d25 | met in RTL simulation |
| readback quads a cycle on hits, no bank conflicts | 2 | 2.000 | B2 | met in RTL simulation |
| readback hit latency | at most 10 cycles | 8 (7 from a running slice) | B2 | met in RTL simulation |
| setup at SS, 5% OCV, 875 MHz | slack at least 0 | slice -39.8 ps placed, ideal clock; top -83 ps inside the top, -421 ps into slice pins | S3, T2 | open: no clock tree or routing |
| hold at SS and FF | slack at least 0 | slice +19.8 ps at SS, placed, ideal clock; FF not run | S3 | open |
| partition starting utilization | 52% | 52.0% | S3 | met |
| channels between partitions | at most 12 um | 9.0 um | T2 | met |
| flops behind clock gates | at least 90% | 91.0% of slice flops after synthesis; top not counted | S3 | open at the top |
| clock skew and insertion delay | 100 ps, 595 ps | not measured | | open: no clock tree |
| idle power | at most 15% of full load | not measured | | open |
| static IR drop | at most 3% per rail | not measured | | open |
| no SLVT instance | 0 | 0 in the placed slice; the flow reads no SLVT view | S3 | open until routed databases and GDS exist |
| cells | 26,000 a slice, 15,000 top (estimates) | 45,826 a slice (RBQ_DEPTH 8), 14,781 top, after synthesis | S3, T2 | the slice estimate is corrected in the plan |

Open items are also listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (package, clock gate, synchronizers), `slice/`, `top/` |
| `sim/` | behavioural models of the three SRAM macros, with the kit's pin names |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the ordering protocol (`make model`, needs the Debian package rumur) |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | synthesis, scan, floorplan, power grid and placement stages for both levels (OpenROAD Tcl, Python on OpenDB) |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the floorplan and scan target check |
| `doc/` | the plan, interface, partition interface, integration notes, ordering model and design review (reStructuredText) |
| `runs/` | the table of runs and a record of each |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`.
It runs `signoff run --only lock,design,bench` on both levels, places the slice (synthesis, scan, floorplan, power grid, global and detailed placement) and the top, runs `signoff run --early` on both placed levels, and checks both against the floorplan and scan targets.
It takes about 40 minutes on 15 cores.

Other targets: `make slice-place`, `make top-place`, `make model`.
Make `build/` a link to a folder outside the checkout if runs should survive a clean checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level is signed off.
It also uses Yosys with read_slang, OpenROAD and OpenSTA, Verilator, KLayout, ImageMagick and the ASAP7 platform of OpenROAD-flow-scripts, all as installed, and rumur from Debian for `make model`.
