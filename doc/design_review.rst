Design review
=============

Before design work the plan was checked against *Clifden-ZRB: block implementation specification* by working concrete cases through it.
Each row below is a case that failed, with its severity, the fix now in the plan, and the testbench run (``+test=NAME``), ordering model or layout stage that covers it.
Rows DR-01 to DR-25 come from that review of the first plan.
Rows RV-01 to RV-05 are cases found in later work on the plan and fixed in the same way, rows RV-06 to RV-08 are faults that the testbench, the four-state simulation and the scan shift simulation found in the design, and row RV-09 is a timing fault that the slice's clock-tree run found.
Rows RV-20 to RV-24 are layout, grid, clock and analysis faults that the routed runs and their sign-off found after the first full pass.
Rows RV-25 to RV-27 are faults of the fill requests, the register crossings at a reset and the readback lanes' bank order, each shown at the ports by a directed testbench run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - serious
     - A hit stream along a row updated two counter rows a cycle in one 1R1W macro, giving half a quad a cycle and starving admission reads.
     - Hit quads are tracked in flops up to T2 and found by the address compare. The counter macros carry only parking, replay, clearing and admission reads.
     - workload
   * - DR-02
     - serious
     - The counter macros have no reset, so after power-up or ``rst_rb_n`` a random counter blocked readbacks and victim choice forever.
     - Counter rows are zeroed when their line is allocated. Victims are chosen by busy flags in flops.
     - resets, from random macro contents
   * - DR-03
     - serious
     - A low ``rz_pass_ready`` stalled T3 to T5, and a quad in T4 was then invisible to readbacks and to the next quad.
     - Nothing stalls from T2 to T5. Pass-mask entries and response buffer entries are reserved before the bank read.
     - hazards, ordering model
   * - DR-04
     - serious
     - A readback accepted with a write to its quad read the counters too early or lost its bank read, and returned stale data or none.
     - The address compare is taken with the counter read in cycle 2. Admission also needs a granted bank read.
     - hazards, ordering model
   * - DR-05
     - serious
     - A fill into a dirty victim's slot overwrote the victim before its evict, and a refill could overtake the evict.
     - A fill into a slot is requested only after ``evict_done`` for that slot's victim.
     - misses, ordering model
   * - DR-06
     - serious
     - Under a hit stream a line's 32 row accesses never found free slots, the evict never finished and the shared evict port stopped every slice.
     - Beat buffers use free row slots. An evict read waiting 16 cycles goes ahead of test reads and readbacks. Refused readbacks retry only on a change.
     - misses
   * - DR-07
     - serious
     - A reset of one domain left the two register copies different, or moved ``SURFACE_BASE`` under dirty lines.
     - Every register is sent again after either reset. Surface values take effect only while no line is valid.
     - resets, registers
   * - DR-08
     - serious
     - A quad on the wrong rasterizer port aliased one of the receiving slice's tiles.
     - A misrouted quad is dropped at T1 with a zero pass mask in order and an ``ERROR`` bit.
     - hazards
   * - DR-09
     - serious
     - A combinational ``mem_fill_ready`` had about 78 ps, and one registered ready for all slices deadlocked on a gated slice.
     - Two-beat skid with a registered ready, per-slice beat buffers with credits, a buffered beat opens the gate.
     - misses, idle; run T5 (top clock tree, estimated wires): ``mem_fill_ready`` +28.7 ps setup, +198 ps hold at SS
   * - DR-10
     - serious
     - After ``rst_rb_n`` beats of a fill requested before the reset landed in a new line.
     - Generation bit in the fill id, old beats discarded. ``rst_rb_n`` also resets the memory side's queues (integration rule).
     - resets
   * - DR-11
     - serious
     - Ready outputs reset through a register stayed high for an edge or two after assertion, and quads taken then were lost.
     - Ready outputs are masked by the asynchronously asserted synchronizer output, counted in the minimum reset length.
     - resets
   * - DR-12
     - serious
     - With every macro against the outer edge the cells had a strip at about 99% density.
     - Per-bank cells sit in front of each macro's pins and shared logic in the remaining band. A trial placement checks density.
     - first slice placement
   * - DR-13
     - minor
     - A gated slice saw no clock for its synchronous reset, and flush and invalidate did not wake it.
     - Root gates open during ``rst_rb_n`` and 8 cycles after it. Flush and invalidate are wake sources.
     - resets, idle
   * - DR-14
     - minor
     - In a run of four quads at one address the fourth read before the second had written.
     - T1 waits while the quad in T4 uses the same bank.
     - hazards, ordering model
   * - DR-15
     - minor
     - The wake cycle of a gated slice was missing from the 10-cycle budget.
     - The request opens the gate at ingress. 8 cycles with a wake.
     - latency
   * - DR-16
     - minor
     - A 55 um spine needed 63% of its M4 and M6 tracks before power straps.
     - Spine planned at 65 to 75 um.
     - top global route, run T6 (70.2 um spine: 735 overflow on M3 only, M4 37% and M6 24% used)
   * - DR-17
     - minor
     - 250 ps in the top and 300 ps in the slice left 17 ps of the insertion cap after derate.
     - 230 ps in the top including the root gate.
     - flat clock report, run F2: not met (975 ps insertion, 242 ps skew on estimated wires)
   * - DR-18
     - serious
     - Both shader ports on one tile in different banks got one readback a cycle through a single slice port.
     - Two readback lanes per slice, one per shader port.
     - workload
   * - DR-19
     - minor
     - Registered grants add a cycle, so a hit takes 7 cycles.
     - Readback path restated at 7 cycles, 8 from a gated slice.
     - latency
   * - DR-20
     - minor
     - AHB-Lite needs ``ahb_hreadyout`` high in reset, against the rule that every ready is low.
     - ``ahb_hreadyout`` is high during ``rst_fab_n`` while no transfer is selected.
     - resets
   * - DR-21
     - minor
     - One slice's full queue stalled the shared ingress for all slices, and one response register coupled the two ports.
     - Per-slice request and response buffers with credits.
     - hazards
   * - DR-22
     - minor
     - About 2,000 hold buffers a slice were missing from the cell count, and the SRAM timing is typical only.
     - None in the design. SRAM timing carries a 10% derate and SRAM figures are estimates.
     - hold repair report, run S4: 4,871 hold buffers in the slice's clock-tree stage and 707 more at global route (S5)
   * - DR-23
     - serious
     - The top clock tree on M4 and M5 took 310 to 375 ps, so insertion reached 610 to 675 ps.
     - Trunk and H-tree on M6 and M7 with wide spacing and LVT drivers.
     - flat clock report, runs T5 and F2: LVT skeleton with a wide-spacing rule is built, but the router left it off M7 (open)
   * - DR-24
     - minor
     - A rasterizer valid straight to a root gate enable had only tens of picoseconds at SS.
     - The valid is registered before it opens the gate, and the quad waits a cycle.
     - latency, idle, placed timing at SS
   * - DR-25
     - minor
     - T4 chains bypass select, D32F compare and stencil operation in about 24 gate levels.
     - Candidates computed in parallel and selected late, T4 placed compactly on LVT. Placed timing decides on RTL changes.
     - placed timing at SS
   * - RV-01
     - serious
     - A line missed again while its dirty copy was still being evicted from another slot was filled with old memory data.
     - Each slot keeps its victim's line address until ``evict_done``, and a fill of a line being evicted is held.
     - misses, ordering model
   * - RV-02
     - serious
     - After ``rst_rb_n`` alone the first quads used default surface values and then blocked the refresh by keeping lines valid.
     - The top keeps ``shP_req_ready`` and ``rzJ_quad_ready`` low until the register refresh has taken effect.
     - resets, registers
   * - RV-03
     - serious
     - A long stream of quads in one bank starved fill writes and readbacks and stopped the shared fill port.
     - A fill write or queued readback waiting 16 cycles drops the slice's ``rz_quad_ready`` until served.
     - hazards (a 240-quad stream in one bank with readbacks of that bank released into it); starvation (a fill written behind a 1,000-quad stream in one bank, in each slice and in all eight at once, which fails with the rule removed)
   * - RV-04
     - serious
     - Two resets within the memory latency brought the generation bit back, so old fill beats looked current.
     - The memory side holds ``mem_fill_req_ready`` low after ``rst_rb_n`` until old fills are drained (integration rule), and a slot takes beats of its id only once its request has transferred at ``mem_fill_req`` (RV-25).
     - resets with its phase drain, the testbench's memory model keeping the rule
   * - RV-05
     - serious
     - An AHB write just after ``rst_fab_n`` rose was acknowledged and lost.
     - A transfer selected while the register logic is in reset is held in the data-phase register with ``ahb_hreadyout`` low, then performed.
     - resets, registers

   * - RV-06
     - minor
     - A readback lane that shared a line allocation made by T1 or the other lane in the same cycle also counted a miss, so misses exceeded fills.
     - The lane counts a miss only when it owns the allocation.
     - resets, random (the bench checks that misses equal line allocations in every run)
   * - RV-07
     - minor
     - ``mem_evict_last`` is unknown after reset until the first evict beat, because it is a bit of the evict output queue's head entry, which is not reset. ``mem_evict_valid`` is low then.
     - The evict arbiter now drives ``mem_evict_last`` as the head entry's flag and the head's valid bit, so the output is low while no beat is offered and known from reset on; ``mem_evict_valid`` and every beat are unchanged.
     - four-state reset simulation (``make sim-xcheck``): 26 of 26 one-bit outputs known after reset (it failed on this output before the change)
   * - RV-08
     - minor
     - The slice's chain stitch left the 24 old ``scan_out`` drivers (a tie cell and a buffer each) in the database, so the written netlist drives each ``scan_out`` bit twice.
     - The stitch now removes each old driver chain with its net, as the top's stitch does (48 cells). The databases of runs S4 to S6 were stitched before the change and still carry them.
     - scan shift simulation (``make sim-scan-slice``), whose chain trace flags it

   * - RV-09
     - minor
     - The late ``rb*_rsp_grant`` of the top reached the clock-gate enables of each readback lane's response buffer (the grant moved entries down and chose where a push lands), so the enable path started at the port budget and ended at a clock gate clocked 170 ps before the registers: -226.6 ps at SS after the slice's tree (run S4), the slice's worst path.
     - Each entry's clock-gate enable now comes from the stored count alone (a push lands at stored or stored - 1, an occupied entry may move down); the grant only selects each entry's next value. An entry at or above the stored count holds no response and is written before it is read, so the responses are unchanged.
     - bench (every run; the hazards run throttles ``sh*_rsp_ready``) and the slice's mutants
   * - RV-10
     - minor
     - One ``accept_enable`` register in the register block masked all eight rasterizer ports, so its wire crossed the die to the far partitions: -366.9 ps at SS into ``u_slice0``'s ``rz_quad_valid`` after routing (run T9), the top's worst path.
     - The top keeps a copy of the register for each rasterizer port (``slice_accept``), loaded from the same next value, and synthesis keeps the copies apart. The shader ports and the clock control still read ``accept_enable``, which equals every copy in every cycle outside the first cycle of ``rst_rb_n`` (each copy is now reset from its slice's reset register, RV-16), when every port is already masked.
     - bench (every run drives all eight rasterizer ports; the registers run changes the enable during traffic) and the top's mutants
   * - RV-11
     - serious
     - Top nets between the spine and the edge bands ran over a partition on M7, the only layer free there, and the router jogged them onto M6 across the slices' supply pins: 30 markers and one short of VDD, VSS and two clock nets (run T10).
     - No top signal crosses a partition: the global router has no capacity over them, and each net between the spine and an edge band gets a buffer at the mouth of the nearest channel. The port copies of ``accept_enable`` sit in the spine.
     - routing and LVS in the top's sign-off (run T11: no marker, no short)
   * - RV-12
     - minor
     - The top's M7 straps stood 21.6 um apart with no regard to the partitions, and each slice's current, taken in along its M6 pins from the partition's centre line, ran up to 10.8 um along 0.288 um pins: 6.07% static drop on VDD against 2% (run T10).
     - A pair of M7 straps stands either side of every partition's centre line (10.668 um pitch) and M8 and M9 are at 10.8 um.
     - static drop in the top's sign-off (run T11: 2.39% on VDD, VSS within 2%), which is still over the limit
   * - RV-13
     - serious
     - The slice misses setup at SS by up to 191.5 ps after routing (run S10, 1,421 endpoints): ``rb*_rsp_grant`` arrives at half the cycle and runs through the lane's pop and issue logic into its input FIFO (759 endpoints), and ``counter_address`` and ``new_line`` reach the counter unit's clock gate through about twenty levels, with paths into both of them missing too.
     - RTL changes of commit c113734: the response buffer counts room from its registers alone, with a fifth entry so that a lane keeps one readback a cycle, and takes the grant only as a select between two next values; the tag store registers the allocated line's one-hot. Neither family is among the placed paths of run S12 (placed setup -127.8 ps, against -181.2 ps for S10); the slice is still short of setup (S12 at global route, in the run record), and its worst paths are now ``compare_address`` into the counter SRAMs and the T1 loop through the 64-tag compare (the first is taken up in RV-15). Open until a routed sign-off passes.
     - setup in the slice's sign-off
   * - RV-14
     - serious
     - The tree builder clones the clock gates of the request crossbar's data registers toward the slices (``rb*_req_data``, 64 registers a clone) beside their far registers, and ``sh*_req_valid``, with its 570 ps budget, reaches the clones' enables: -354.8 ps at SS (run T11).
     - RTL changes of commit c113734: the request port's ingress FIFO takes each entry's clock-gate enable from its count register alone, so that ``sh*_req_valid`` only selects data; the register block keeps a copy of each slice's event counter ahead of the eight-way select. Run T12 (views of S12's tree) places at -38.2 ps, with the fill and request pins of the slices worst; the setup at sign-off is open until a routed run.
     - setup in the top's sign-off
   * - RV-15
     - serious
     - The slice misses setup at SS after global route (run S12: -153.0 ps, 1,104 endpoints). The readback lane's cycle 2 address register (``compare_address``) drove the tag store's 64-tag compare, the counter unit's compare and the lane's own logic, so placement reached the compare through eight slew buffers (292 ps); after the lookups, the allocation decision loaded the 64 registers of the one-hot ``allocate_one`` and enabled the line, tile and victim registers (157 ps from the decision to the one-hot's input). The data path took 1,078 ps of the 1,142.8 ps cycle. Placed, the same register reached the counter macros' read address through the compare (-127.8 ps).
     - RTL changes of commits dc2f7df and 2dd73cb, with the cycles unchanged: the lane's cycle 2 tile sits in four copies of the request register, loaded alike, each driving the compares of 16 lines of the lane's port of the tag store, which synthesis keeps apart (``keep`` on each, carried to the register by ``flow/common/synth.tcl``); the decision reaches only ``new_valid``, four copies of it and the allocated tile's select, while the victim's one-hot, line, tile and dirty flag and the allocated tile load whenever allocation is enabled and are read only under ``new_valid``; a port's request alone marks the lines it finds as used, since a line found implies the hit. Computing the compare a cycle earlier was not taken: both lookup addresses can arrive from a port in the cycle before (a lane's request when its input queue is empty, on the half-cycle spine budget, and T1's head from the rasterizer port), so the 64-tag compare would move onto the port paths. Placement trials on the flow of commit 32f068a (SS, ideal clocks; commit 32f068a itself places at -124.2 ps, with ``compare_address`` into the counter macros at -80.3 ps and into the allocation at -35.5 ps): a single copy for the whole port kept six slew buffers before the compare, whose loads span about 70 um, and placed at -350.8 ps (``rb0_rsp_grant`` into lane 0's response buffer, the lane drawn toward the tag store); four copies placed at -102.9 ps, every path from the lane's tile at -0.9 ps or better and into the allocation at +69.5 ps (trial with a copy for the counter unit and the lookup tiles held, both dropped in commit 2dd73cb to keep the starting utilization at 52.8%, within 53%); commit 2dd73cb placed at -125.4 ps, every path from the lane's tile at +2.5 ps or better (into the counter macros +2.5 ps, into the allocation +30.2 ps), T1 into the allocation +37.9 ps, the worst path the victim choice (``parked_zero_line`` into ``victim_found``) as for commit 32f068a. Open until a routed sign-off passes; the T1 loop through the compare into T1's own registers is unchanged in the RTL.
     - bench and mutants at both levels; setup in the slice's sign-off
   * - RV-16
     - serious
     - The routed top misses setup at SS by up to 192.4 ps after extraction (run T12, 1,995 endpoints) on crossings of most of the die with about half a cycle on each side of a partition pin: the fill beat's id and data from the skid at the east edge into all eight slices (``fill_id`` into ``u_slice4``), the request ingress FIFO's count and head into the far slices' request pins (``u_slice3``, ``u_slice7``), and the far slices' response data and the merge's grants into the shader ports' egress registers at the west edge (``u_slice3`` into ``sh1_rsp_data``). With the port copies of ``accept_enable`` at the channel mouths (trial T13), ``rb_rst_n`` into the copies' reset became the worst path.
     - RTL changes of commits 2383b6f to a523d8c: each copy of ``accept_enable`` is reset from its partition's reset register ``slice_rst_n[s]``; fill beats, readback requests and readback responses pass a register stage in the middle of each half of the die, whose data registers load behind clock gates with enables from registers. The skid and the ingress FIFO hand over an item only with the slice's credit, and the head's wake opens the slice's root gate for the stage's cycle, so a stage never holds an item; the response egress register has four entries for the longer grant loop. Hit latency is 9 cycles from running and gated slices alike (was 7 and 8, limit 10), the rates stay 8 test and 2 readback quads a cycle, and after synthesis 90.3% of the design's flops are behind clock gates (top alone 83.3%, was 75.9%). The latency run no longer tells a gated slice from a running one, so a slice gate that closes early shows only in ``STATUS.CLOCK_RUNNING``, which the registers run reads for ``IDLE_CYCLES`` after each slice's last readback (commit 7d33dbb). Open until a routed run.
     - bench (latency, workload and parks runs) and the top's mutants; four-state reset check; setup in the top's sign-off
   * - RV-17
     - serious
     - The placed slice misses setup at SS by up to 69.9 ps (run S15, TNS -4.7 ns, 279 endpoints), all into the tag store's victim register and used flags. The cone of ``victim`` starts at the test pipe's stage registers and the park count, whose line numbers are decoded into the busy flags, and runs through the lowest set bit of the cold lines and the choice between the free, cold and idle lines into the victim register. Synthesis built the OR of the cold lines and the choice as a chain of 16 levels, which ``age_reset`` shares on its way to the used flags.
     - RTL changes of commits 2ca066d and 0af656f: the lowest set bit of each vector and the choice between the vectors come from ORs of quarters of four and groups of 16 lines, which synthesis keeps (proved equivalent to the previous RTL); the victim is chosen from a registered copy of the parked and in-flight lines (``held_lines``), with the filling lines and the line allocated in the previous cycle taken directly. The allocation still checks the victim against the current busy flags and T1's lookup, so a line that turned busy after the copy was loaded is refused and never allocated, at most one cycle longer than before. The free cycle after each allocation is kept and no specified figure changes. The copy loads behind a clock gate while a stage or a park count is active or was in the previous cycle, which is proved equivalent to loading it in every cycle. Placement trial on these commits (SS, ideal clocks): -44.0 ps, TNS -1.2 ns, 134 endpoints, the worst paths being T1's loop from ``counter_address`` into T1's own registers; the victim register is at +11.6 ps and the used flags at +48.5 ps, both from ``one_valid``, and 91.5% of the slice's flops are behind clock gates. Open until a routed sign-off passes.
     - bench (misses, parks and random runs) and mutants at both levels; setup in the slice's sign-off
   * - RV-18
     - minor
     - Each rasterizer port's mask took its slice's root gate enable straight from the enable register, which sits at the root gate in the middle of the die, while the mask gates sit in the edge band beside the port: -67.7 ps at SS into ``u_slice4``'s ``rz_quad_valid`` after placement (run T16).
     - RTL change of commit 65f0a8f: the port masks take a register copy of each enable (``u_clock.open_copy``), loaded and reset alike, which the top's synthesis keeps apart from the enable (commit 00ec053) and global placement puts between the enable logic and the masks (commit 46da089; beside the ``accept_enable`` copies in the spine they lost 348.8 ps round the partition). ``scripts/prove_port_open.sh`` proves by induction that the copy equals the enable. Run T17 places at +0.3 ps. Open until a routed run.
     - the proof; bench and the top's mutants (runs M6 and C10); setup in the top's sign-off
   * - RV-19
     - serious
     - The routed slice misses setup at SS by up to 146.0 ps (run S17, sign-off of the routed and extracted database, 1,004 endpoints), first on the fill id into the beat buffer's clock-gate enables. The beat is kept only if the slot that ``fill_id`` names is busy, requested and not yet full, so the id selects among those slots' flags and counts and the result then drives the tail's write enables; the clock gates take their clock about 220 ps before the register that the input budget counts from.
     - RTL change: each slot's readiness for a beat (``slot_taking``) comes from its registered flags and count alone and is kept apart in synthesis, so that the id only selects one bit of it; proved equivalent to the previous RTL (``scripts/check_equivalence.sh`` with the line-number module read beside it). Slice trial S18 on the change: -20.3 ps placed (S17: -44.0 ps), -182.2 ps after the tree (S17: -269.2 ps) and -75.0 ps at the end of the global-route stage (S17: -173.2 ps, TNS -9.2 against -18.6 ns), where FF hold misses by 37.6 ps on 4 endpoints from counter macro 0's write-data register into counter macro 1. Open until a routed sign-off.
     - the proof; bench and mutants at both levels (CI trial C13); setup in the slice's sign-off

   * - RV-20
     - serious
     - The top's sign-off found 44 markers of M4.S.2 inside the partitions (run T21), and the flow's deck over the slice's whole GDS found 66, all at bank 3's depth macro (D1). An M5 strap pair of the slice's grid stood over the macro's pin column, and its vias put M4 pads on the macro's supply bar 39 nm from the router's wires to the signal pins.
     - The slice's M5 strap offset is the first on the track pitch at which every strap pair keeps 0.4 um from every SRAM pin column (commit a6f3f4b; no supply via within 0.1 um of a pin column on S18's floorplan, 318 before). Open until a routed slice and the top's DRC.
     - diagnostic D1; the top's DRC in sign-off
   * - RV-21
     - serious
     - The top's static drop was 2.28% on VDD and 3.17% on VSS (run T21). The outer rails of the rows along the core's edges and along the partitions' halos had no via from the M5 straps, which end on them, so they were fed along M1 and M2 from the nearest stack that fitted.
     - The top's floorplan removes those four edge rows (commit 3dff040). T23: 1.48% on VDD and 1.62% on VSS in the top's sign-off checks, summed with the slice 1.90% and 2.04%.
     - T23's sign-off checks (ir); the own summed check
   * - RV-22
     - serious
     - Flat timing failed hold at the rasterizer inputs by 58.7 ps at SS (run F6) where the top's sign-off met them. The flat check read the top's SPEF a second time after the SDC and so cut every boundary net to its top half, and the slice's views counted the SDC's driving cell into every input arc while the top times its own driver into the pin.
     - The flat check reads one SPEF a corner in which both levels' halves of every boundary net are joined (commit 3800f2f, F7: +21.5 ps at SS, +11.7 ps at FF on those pins). Views are written with every input undriven at both levels (commit c446bda). At FF the top against the new views and flat timing agree within 2.4 ps on those pins; at SS the top stays 31 to 35 ps more optimistic.
     - analysis H1, F7; the stitcher's bad cases in checks-bad
   * - RV-23
     - minor
     - The top's clock-pin slew at TT reached 202.7 ps at an AHB register (T21, 160.8 ps in T23). The tree builder's clock-net repair had put a wire buffer 50 to 140 um from the three ``clk_fab`` registers it drove, and the far-group split looked only at the tree builder's own leaf nets.
     - The split takes the clock-net repair's wire buffers as leaf drivers too (commit 1040baf), splits every leaf sink from 30 um off its driver, and the global-route stage repairs each clock net whose sinks exceed 50 ps at SS on the router's parasitics (commit 8ac624f). The routed top T28 passes the clock checks with 35.0 ps at TT at worst; the flow before 8ac624f left a leaf sink 45.2 um from its driver at 68.8 ps (T27).
     - T23c, T26a to T26c, T27, T28; clocks in the top's sign-off
   * - RV-24
     - serious
     - The slice's SRAM clock pins came about 60 ps after the registers' mean at SS (S18), because the wire guess of the SRAM clock buffers misses the slow edges of long feeds, and S18 missed FF hold by 37.6 ps from counter macro 0's write data into counter macro 1.
     - The counter macros' clock buffers are fed again from measured arrivals (commit 94c0fc8; trial G6: hold met at global route), while the bank macros stay late, which their write data from the fill engine needs (G6 with them on the mean: -114.8 ps at global route against -75.0 ps). G7 on that flow read -129.4 ps with 20 hold misses into bank 0's depth macro at global route, so the split is to be settled on a routed slice. Open until then.
     - trials G6 and G7; hold in the slice's sign-off
   * - RV-25
     - serious
     - Two resets of ``rst_rb_n`` 5 cycles apart brought the generation bit back to 0 while four fills of slice 5 (ids 0x14 to 0x17) were outstanding. A new miss in slot 0 of that slice then took the drained beats of id 0x14 (line 0x429) as the data of its own line 0x451, and its readbacks returned line 0x429's values. The slot had been marked requested on ``fill_req_grant``, which the fill arbiter gave as it moved the request into its output register, while the request still waited for ``mem_fill_req_ready``, which the memory side keeps low until the old fills are drained. The slot then counted as complete, so the beats of line 0x451 were dropped or taken by the slot's next request, and id 0x14 was requested again while the memory side still owed its beats.
     - The fill arbiter raises ``fill_req_grant`` in the cycle after the request has transferred at ``mem_fill_req``, from a register beside the output register, and leaves the slice it grants in that cycle out of the next pick, so that no request is offered twice. A slot thus takes beats of its id only once the memory side has its request. The last old beat, taken at the edge before the transfer, reaches the slice in the grant's cycle and is discarded, because no beat waits in the skid for a credit while every beat is discarded, and a beat taken at the edge after the transfer (the memory model's shortest answer) reaches the slice one cycle after the slot counts as requested. The slice's ports are unchanged and the arbiter still starts a request every third cycle. A slice's next fill request starts two cycles later, so the requests of one slice are 7 cycles apart instead of 5, which the 10 beats of each line hide: with a fixed memory latency of 20 cycles a single miss is answered in 60 cycles and four misses of one slice in 101, as before, and 32 misses across the slices in 369 cycles (368 before). The waiting slice's root gate is held open from the output register instead of from the arbiter's pick.
     - resets, phase drain, which fails on the previous RTL (readbacks of line 0x451 with line 0x429's values, and id 0x14 requested while its fill is outstanding); resets, misses

   * - RV-26
     - serious
     - A register write or command made during ``rst_rb_n`` reached ``clk_rb`` only after the ports had opened with the values from before it. The receiving side of the bundle handshake is held in reset, so the refresh bundle that ``clk_fab`` sends at the start of the reset stays in flight with its data register locked, and a write made meanwhile only marks the bundle dirty. At the release ``zrb_rb_config`` loaded that old bundle, ended the refresh and opened the ports 13 cycles after the release, ahead of the bundle with the write. With ``CONTROL.ENABLE`` written 0 the shader port took readbacks, a new ``SURFACE_BASE`` left the first fill on the old surface and then stayed pending behind the line it had filled, and ``CONTROL.INVALIDATE`` discarded the write of a quad taken after the release. The status crossing held a transfer through ``rst_fab_n`` in the same way, so a misroute from before that reset set ``ERROR`` after it.
     - A bundle loaded in the first two ``clk_rb`` cycles after the release takes effect but no longer ends the refresh, because it can have left ``clk_fab`` before the release. The next bundle carries every write completed before the release and opens the ports, 27 to 36 cycles after the release. The bundle crossing still holds its transfer through ``rst_rb_n``, because ``clk_fab`` counts a sent bundle as delivered when it reports ``STATUS``. The status crossing's receiver acknowledges and drops a transfer that arrives during ``rst_fab_n`` (``DROP_IN_RESET`` of ``zrb_handshake``). Two cases have no test: a misroute in the cycles before a minimum-length ``rst_fab_n`` can ride a status transfer sent during it and set ``ERROR`` after it, and when ``rst_rb_n`` cuts ``req`` after one cycle the status source's data register keeps loading, so the first cycles of ``rst_rb_n`` may send a mixed status sample (found by reading the RTL). Open until the top is synthesized and signed off again.
     - resets, phase reset_writes (each write at six points of ``rst_rb_n``, the last 0.4 ns before the release, and a misrouted quad before a 40-cycle ``rst_fab_n``; it fails on the previous RTL); resets, crossings
   * - RV-27
     - serious
     - Both shader ports reading one bank of a slice in every cycle, from one cached line of slice 3 with no quads, fills or evicts and responses always taken, took about one readback a cycle with a mean wait of 18.8 cycles, but one readback of port 1 taken in the first cycles was answered only after the 600-cycle stream had stopped, 617 cycles after it was taken. With each port offering in 60% of the cycles the longest waits were 375 and 394 cycles, and ``RBQ_DEPTH`` 24 gave the same. The bank array gave a bank that both lanes wanted to the lane named by a flag that turned in every cycle with a lane conflict, while a refused readback retries from its queue four cycles later. Under a lasting conflict it therefore met the same value at every retry and lost again, and the newer readbacks of its own lane, on the other phase, were served. The 16-cycle rule drops only ``rz_quad_ready``, which does nothing against the other lane. The counter unit chose between the lanes' counter-macro reads by a second flag turned the same way, which could drift from the first and then give one readback the bank and the other its counter row, so that both were refused.
     - RTL change: a readback refused its bank or counter read marks its queue entry (``refused``), and the mark comes back with its retry into the lane's cycle 2 register. When the two lanes meet on one bank or one counter macro the marked readback goes first, and between equals the lane that lost the previous tie (``lane_first``, which now turns only on a tie). The bank array makes this order from registers alone, so the tag lookup and the macro rows are not on its path, and the counter unit takes the same order. The change adds nine flops to a slice at ``RBQ_DEPTH`` 8 (a mark in each of the eight queue entries and in each lane's cycle 2 register, less the counter unit's own flag), and it has not yet been through synthesis or layout. Bound: while the lanes alone use the bank and responses are taken, every queue entry is retried in the cycle after it is written, so the retry loop is exactly four cycles. The readback that won when another was refused has been admitted by the time of that retry, so the retry meets in the other lane a new readback, an unmarked one or none, and wins. A readback is therefore refused at most once and waits at most 26 cycles: the hit latency (9), 13 passes of readbacks of its port taken before it (both passes of the one in the ingress FIFO and of the four holding lane credits, and the retries of three past cycle 2), and its retry (4). When another access takes the bank, both lanes can be refused together and then meet as equals, and the loser of that tie wins its next pass by the same argument, while those accesses are bounded by their own 16-cycle rules. Within one lane no new readback enters cycle 2 while a queue entry is ready, so a waiting entry can be passed only by readbacks already in the queue or in cycles 2 to 4. The streams' mean wait is unchanged (18.8 cycles at full rate), and so are the figures of ``workload`` and ``latency``. The bound assumes that responses are taken: with ``shP_rsp_ready`` high in half the cycles a scratch run of the same streams waited up to 47 cycles, and no test holds a long conflict on a counter macro. Open until the slice's sign-off.
     - starvation, phase lane_conflicts: five 600-cycle streams into bank 3 (random quads of the bank, one quad a port and one quad for both in every cycle, then random quads and one quad a port in 60% of the cycles); longest waits 20, 20, 20, 21 and 21 cycles against 617, 617, 617, 375 and 394 before the change, alike at ``RBQ_DEPTH`` 8 and 24

Results of these runs are kept with the run records.
