# Clifden-ZRB

Clifden-ZRB is the framebuffer-fetch depth-stencil readback unit of a GPU render backend.
Pixel shaders read the current fragment's depth (D32F) and stencil (S8) through it, and a readback never returns a value older than the last write ahead of it in API order.
It is eight identical hardened slices (`zrb_slice`), each with a 64-line tile cache in ten SRAM macros, and a top (`zrb_top`) with the shader and memory crossbars, the fill and evict arbiter, AHB-Lite registers and root clock gates.
It is implemented on ASAP7 with RVT and LVT cells only, at 875 MHz.

![zrb_slice routed](runs/img/zrb_slice_s10_final.png)

The routed slice (run S10): depth, stencil and counter macros along the rasterizer edge, shared logic toward the spine.
The top's cell density after routing (run T11), with the eight partitions and the spine, is in `runs/img/zrb_top_t11_final_density.png`.

## Status

The design is not signed off: setup fails at both levels at SS, which the RTL has to take out (the paths and their causes are in `signoff/pending`).
The RTL of both levels was frozen at commit d59a61b, and each change since answers a report (listed in the plan under RTL freeze and outlines, and in the design review as RV-10 and RV-13 to RV-18).
The changes of commit c113734 grew the slice to 50,695 cells, which started at 55.6% of the frozen partition's free core, so the partition outline was derived again at 52% from that netlist (commit 32f068a): 165.132 x 143.370 um, and a die of 730.08 x 365.04 um.

The current RTL places within 5% of the period at both levels with the default flow: the slice at -44.0 ps with TNS -1.2 ns (runs S16 and S17, the worst path T1's lookup loop), and the top at -49.5 ps with TNS -1.06 ns (run T19 and CI trial C12, commit fec6072, against views of the slice's placement), where each copy of a root gate enable reaches its port mask gates through repeaters fixed at the foot and the mouth of the channel beside its partition (`runs/port_masks.rst`; without them, -111.4 ps in CI trial C11).
The slice's victim choice comes from a registered copy of the parked and in-flight lines (RV-17, commits 2ca066d and 0af656f), and the top's port masks take a copy of their root gate enable (RV-18).
The slice on this RTL (run S17, commit db2b215) reached -173.2 ps at the end of its global-route stage, TNS -18.6 ns over 564 endpoints, with hold met at FF and no overflow; its worst paths are the fill id input into clock-gate enables, whose gates take their clock about 220 ps before the registers that the input budget counts from, the counter macro's write data and T1's loop.
Against views of S17's global-route database the top places at -0.0 ps and reads -103.0 ps after its tree and -243.6 ps at the end of its global-route stage, with no overflow (run T20): the port copies' mask paths up the channels, the rasterizer inputs, whose partition edge budget leaves the top's port buffer and mask gate no time once clocks are propagated, and `sh*_rsp_ready` into the response ports.
S17's detailed route ended with no marker after ten iterations in 13,806 s at 11 threads, and after its VT-swap ECO the routed, extracted slice reads -146.0 ps at SS (TNS -29.4 ns, `fill_id` into the beat buffer's clock-gate enables first), +61.3 ps at TT, and -2.6 ps of hold at FF on 2 endpoints, with its final database and GDS written; its views and sign-off had not run when this status was written, so neither level has a sign-off on the current RTL (T14, on the RTL of commit c113734, routed with no marker and read -212.4 ps after extraction).
The slice on the RTL one change before RV-17 (run S15, commit b31a41a) reached -157.5 ps at the end of its global-route stage; its detailed route had 560 markers after four iterations when it was stopped.

Every sign-off figure below is still that of S10 and T11, on the outline and RTL of the freeze.
The slice of record is S10 (`runs/closure.rst`): it routes with no marker, and its sign-off passes 23 checks and fails on setup (-191.5 ps at SS), FF hold (-8.2 ps, 6 endpoints), slew, four unbuffered scan ports, port-register skew (58.0 ps against 57.1 ps) and one clock pin's slew at TT.
The top of record is T11 (`runs/grid_and_crossings.rst`), built against the slice views of S10's global route and signed off against those of S10's final database: it routes with no marker and passes routing, LVS and DRC.
Its sign-off fails on setup (-354.8 ps at SS), static drop on VDD (2.39% against 2%), port-register skew at two copies of `accept_enable` (97.3 ps against 57.1 ps), one clock pin's slew (153 ps at TT), 67 slew misses at SS, and on the slice's result.
The testbench passes all eleven runs, and the mutant and coverage bars are met at both levels (CI trials C10 to C12); the scan shift through every chain of both levels (208 in the design, on S10 and T11) and the four-state reset check pass, and idle standard-cell power is 7.3% of full load (on S10 and T11).
Figures below come from the runs in `runs/`: S10 and M3 from commits b04d199 to 170d645, T11 from commit 36c55cf, S13 and T14 from commit f8e15cd, S15 from commit b31a41a, S16 from commit 0af656f, T17 from commit 46da089, S17 from commit db2b215, T19 and T20 from commit fec6072 (the flow of each stage is named in the record), earlier ones as marked.
The die is 730.08 x 365.04 um (266,508.4 um2) with partitions of 165.132 x 143.370 um (23,675.0 um2 each, core 164.052 x 141.210 um), a spine of 70.2 um and channels of 8.964 to 9.012 um; S10 and T11 were built on the freeze's 717.12 x 358.56 um die with partitions of 161.676 x 140.130 um.

| target (Clifden-ZRB: block implementation specification) | limit | measured | run | state |
|---|---|---|---|---|
| test quads a cycle on hits, no bank conflicts | 8 | 8.000 | C10, commit 09eba36 | met in RTL simulation |
| readback quads a cycle on hits, no bank conflicts | 2 | 2.000 | C10 | met in RTL simulation |
| readback hit latency | at most 10 cycles | 9 (8 before the top's register stages of RV-16) | C10 | met in RTL simulation |
| setup at SS, 5% OCV, 875 MHz | slack at least 0 | slice -191.5 ps, top -354.8 ps (sign-off, slice views), flat -294.2 ps, all routed and extracted | S10, T11, F5 | open |
| hold at SS and FF | slack at least 0 | slice -8.2 ps at FF (6 endpoints); top met in sign-off; flat -86.4 ps at SS and -57.2 ps at FF (scan inputs into the slices' chains in functional mode) | S10, T11, F5 | open |
| partition starting utilization | 52% | 52.0% on the outline derived for the RTL of commit c113734 (8,105 um2 of cells in the core outside the macros); the freeze's outline started that RTL at 55.6% | S13, S12 | met |
| channels between partitions | at most 12 um | 8.964 to 9.012 um | T14 | met |
| flops behind clock gates | at least 90% | slice 91.5% with the RTL of RV-17 (S16); design 91.0% (top alone 83.3%) with the RTL of RV-15 and RV-16 | S16; S14, T15 | met |
| clock insertion delay, skew (flat) | 595 ps, 100 ps | 717.7 ps, 211.0 ps at SS (slices' registers 506.6 to 633.1 ps, top's 564.3 to 717.7 ps) | F5 | open |
| idle power | at most 15% of full load | 7.3% of standard-cell power (11.03 mW idle, 151.15 mW at full load, TT); an upper bound, since OpenSTA clocks the gated slice flops at the full rate | S10, T11 | met |
| static IR drop | 1% a partition, 2% top, 3% summed per rail | slice 0.40% VDD, 0.71% VSS; top 2.39% VDD, 1.49% VSS; summed 2.79% VDD, 2.21% VSS | S10, T11 | open at the top (VDD) |
| no SLVT instance | 0 | 0 in both levels' final databases and GDS | S10, T11 | met |
| cells | 26,000 a slice, 15,000 top (estimates) | 45,647 a slice after synthesis, 56,735 at global route; 33,993 top at global route | S10, T11 | the slice estimate is corrected in the plan |
| router markers | 0 | slice 0, top 0 (S10, T11); top 0 on the new die (T14); slice 0 on the new outline with the current RTL (S17, before its ECO and fill checks) | S10, T11, T14, S17 | met for the routed databases; the current top is not routed |

Open items, with their figures and causes, are listed in `signoff/pending` (the project's own checks under keys without a colon).
Faults found in the design are in the design review (`doc/design_review.rst`, RV-06 to RV-18).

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
It takes about 22 to 26 minutes with 8 threads a stage on an otherwise idle machine (run C6, a clean clone of commit ba2de04 with an empty home, 9 of 9 steps in 1,308 s); run C7 (a clean clone of commit 0cfe2da) passed 9 of 9 steps in 4,057 s while other runs held most of the cores, run C8 (a clean clone of commit 1134e5b, at the lowest CPU priority beside three flow runs) passed 9 of 9 steps in 4,441 s, run C9 (a clean clone of commit adc9c2c, which holds the RTL of RV-15 and RV-16, beside the function checks and a top run) passed 9 of 9 steps in 4,073 s, run C11 (a clean clone of commit ac3f521, beside the slice's detailed route) passed 9 of 9 steps in 5,261 s, and run C12 (a clean clone of commit fec6072, at the lowest CPU priority beside the slice's detailed route) passed 9 of 9 steps in 4,229 s.

`make signoff` rebuilds both levels to GDS and views, runs `signoff` on the slice and then the top, and runs the own checks and simulations; it takes hours and runs outside CI.
Other targets: `make slice-place`, `make slice-route`, `make slice-final` (the VT-swap ECO becomes final; `SLICE_FINAL_SOURCE=6_3_eco_route` takes the routed timing ECO with useful skew instead, whose incremental route stops with DRT-1231 and falls back to a full route of several hours), `make slice-eco`, `make top-eco` (`TOP_ECO_REROUTE=1` routes the nets of the router's markers again), `make slice-views`, `make top-place`, `make top-final`, `make checks-slice`, `make checks-top`, `make checks-flat`, `make checks-bad`, `make sim-scan-slice`, `make sim-scan-top`, `make sim-xcheck`, `make model`.
Make `build/` a link to a folder outside the checkout if runs should survive a clean checkout.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level is signed off.
It also uses Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick, xvfb-run (Debian's xvfb, for the layout pictures) and the ASAP7 platform of OpenROAD-flow-scripts, all as installed, and rumur from Debian for `make model`.
