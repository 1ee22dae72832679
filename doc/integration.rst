Integration
===========

``zrb_top`` is delivered as one hardened block with its eight slices inside.
The chip connects it to two shader ports, eight rasterizer ports, one memory-side channel and an AHB-Lite bus, and supplies ``clk_rb``, ``clk_fab``, both resets and the scan controls.
The behaviour at these ports is specified in *Interface*.
That behaviour holds only while the memory side and the chip keep the rules below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - relation
   * - ``clk_rb``
     - 875 MHz
     - 100 MHz
     - the memory side's FIFOs run at a fixed ratio to it
   * - ``clk_fab``
     - 250 MHz
     - 100 MHz
     - asynchronous to ``clk_rb``, any phase

Every ``clk_fab`` signal crosses into ``clk_rb`` through the block's own synchronizers, so the chip needs no phase or frequency relation between the two clocks.
Both clocks must run while either reset is asserted.
``clk_fab`` may stop while neither reset is asserted, once the register values have arrived in ``clk_rb`` after ``rst_rb_n``, and traffic in ``clk_rb`` continues with the values in effect.

The clock tree starts at each clock port, so the chip delivers ``clk_rb`` and ``clk_fab`` as ideal edges at the pins.
From ``clk_rb`` the tree reaches the top's registers and the eight partition clock pins through the root clock gates, and each partition's own tree reaches its registers and SRAMs.

.. list-table::
   :header-rows: 1

   * - ``clk_rb`` at SS, from the port
     - figure
     - run
   * - root gate outputs at the partition clock pins
     - 292.4 to 298.0 ps
     - T23, tree stage
   * - a partition's own tree, clock pin to register
     - up to 407.5 ps (max), from 235.9 ps (min)
     - S17, final views
   * - the top's registers
     - 609.7 to 659.0 ps (tree stage), 567.2 to 662.4 ps (routed)
     - T23, T21
   * - every register, flat
     - 685.3 ps insertion, 150.4 ps skew
     - F7

That flat figure counts registers only.
The SRAM clock pins and ``clk_fab`` have no flat figure yet, and the flat check now judges every sink of both clocks.
The SRAMs' clock pins load their trees with the typical view's capacitance at every corner, and their clock-to-output and setup times come from that one view with 10% derates, so every figure that crosses an SRAM is an estimate.

Port timing
-----------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's port registers.
Every input goes to a flop near its pin and every ready output comes from a flop, so no path runs combinationally from port to port.
The share left inside the block is the period less the budget and the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max
     - outside, min
     - inside
   * - ``sh*``
     - ``clk_rb``
     - 570 ps
     - 0 ps
     - 538 ps
   * - ``rz*``
     - ``clk_rb``
     - 460 ps
     - 0 ps
     - 648 ps
   * - ``mem_*``
     - ``clk_rb``
     - 515 ps
     - 0 ps
     - 593 ps
   * - ``ahb_*``
     - ``clk_fab``
     - 1600 ps
     - 0 ps
     - 2365 ps

The shader budget is the largest because the shader ports connect to a far neighbour.

Memory side
-----------

Fill requests, fill beats and evicts follow *Interface*, section Memory layout.
``mem_fill_ready`` comes from a two-beat skid at the east edge, so it does not depend on the slice that a beat is for.

For any line, the block accepts the last beat of its evict at ``mem_evict`` before it requests a fill of that line.
The memory side sees the evict of a line complete before the fill request of that line, and must serve the fill after it has written every evict beat that it accepted before the request.
It needs no other check against evicts in flight.

``rst_rb_n`` must also reset the memory side's queues for this block.
An evict line cut off by the reset is then discarded there rather than written with fewer than ten beats.

After ``rst_rb_n`` the memory side keeps ``mem_fill_req_ready`` low until every fill that this block requested before the reset has been cancelled or drained, so that the first request after the reset transfers at a later edge than the last beat of those fills.
The block accepts and discards the beats of an old generation, so draining always completes.
The rule is needed because the generation in ``mem_fill_req_id`` is one bit.
Two resets within the memory latency bring it back to its old value, and beats of a fill requested before the first reset would then match a slot's new request and be written into the wrong line.

AHB-Lite
--------

The register port is an AHB-Lite subordinate on ``clk_fab``.
``ahb_hready`` is the bus's HREADY, and ``ahb_hreadyout`` is the block's own.

While ``rst_fab_n`` is asserted and no transfer is selected, ``ahb_hreadyout`` is high, as AHB-Lite requires.
A transfer selected while the register logic is still in reset, including in the first cycle after ``rst_fab_n`` rises, is captured, stalled with ``ahb_hreadyout`` low and completed once the logic is released.
The manager therefore never sees a transfer acknowledged and lost around the reset.

The surface values take effect only while no line is valid, and misses wait while a change is pending.
Software that writes ``SURFACE_BASE`` or ``SURFACE_PITCH`` while the cache holds lines must follow the write with ``FLUSH`` or ``INVALIDATE``.
``STATUS.SURFACE_PENDING`` shows when the new value has taken effect.

Resets
------

``rst_rb_n`` and ``rst_fab_n`` are asserted asynchronously and released through synchronizers inside the block.
Either may be asserted alone, in any cycle, or both together.
Each must be held for at least its minimum length, 32 ``clk_rb`` cycles for ``rst_rb_n`` and 8 ``clk_fab`` cycles for ``rst_fab_n``.
What each reset alone does is specified in *Interface*, section Resets.

Scan
----

The block has full scan in 208 chains of at most 450 flops, each in one clock domain.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - pins
   * - 24s to 24s+23
     - slice s, 24 chains
     - beside rasterizer port s
   * - 192 to 207
     - top, 16 chains
     - east edge

In shift mode the chip drives ``scan_en`` and ``test_mode`` high and runs both clock ports at 100 MHz.
In functional operation both are low.

Power
-----

VDD and VSS are M9 stripes of 1.6 um at a 10.8 um pitch across the whole die, and the chip must hold every stripe at its supply along its whole length.
The block's static drop is analysed with each stripe as a source, at the workload's power and with 6 mW for each 256x128, 2 mW for each 256x32 and 2 mW for each 128x64 SRAM.
Of the 3% that each rail may drop, 1% is a partition's own and 2% the top's, so any drop between the bumps and the M9 stripes is the chip's and comes on top of the block's figure.
The last measured figures are 0.42% in a partition (S17) and 2.28% on VDD and 3.17% on VSS at the top (T21), where the rows along the core's edges and along the partitions' halos drew from rails that the straps did not reach; those rows are no longer placed.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases into ``build/handoff/zrb_slice`` and ``build/handoff/zrb_top``, and ``make handoff-slice`` or ``make handoff-top`` writes one level.
Every openroad session runs on ``HANDOFF_THREADS`` threads (1 by default), so ``make -j2 handoff`` takes two threads.
A final file that is present is used as it stands, so the target never starts a rebuild of the route stages behind it.
A content stamp of the final files brings the views up to date whenever one of those files changes, and a clean checkout builds both levels first.
Each timing view is written in a session of its own corner, because with several corners loaded the fast view gets the slow delays.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``zrb_slice.gds``, ``zrb_top.gds``
     - layout, the top's with the slice's layout merged into each partition; the SRAM macros are empty cells, since the kit has no layout for them
     - copy of the level's ``final.gds``
   * - ``zrb_slice.lef``
     - partition abstract: signal pins on M5, VDD and VSS on M6, obstructions over M1 to M6 across the whole outline
     - ``write_abstract_lef`` in the SS session of ``flow/top/slice_views.tcl``
   * - ``zrb_top.lef``
     - abstract of the top: signal pins on M4 and M5 at the edges, VDD and VSS as M9 stripes, obstructions over M1 to M9 across the whole outline
     - ``write_abstract_lef -bloat_occupied_layers`` on the top's final database
   * - ``zrb_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the slice in the functional mode, propagated clock
     - ``write_timing_model`` in ``flow/top/slice_views.tcl`` with the slice's final SPEF
   * - ``zrb_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the top in the functional mode, propagated clocks
     - ``write_timing_model`` on the top's final database and SPEF, with the slice models of the same corner at the eight partitions and the clock ports undriven
   * - ``zrb_slice.v``, ``zrb_top.v``
     - gate-level Verilog without fill, tap and decap cells; the top instantiates ``zrb_slice`` eight times
     - copy of the level's ``final.v``
   * - ``zrb_slice.spef``, ``zrb_top.spef``
     - extracted parasitics of the level's own nets
     - the slice's final extraction; the top extracted again from its final database
   * - ``zrb_slice_func.sdc``, ``_shift.sdc``, ``zrb_top_func.sdc``, ``_shift.sdc``
     - constraints of each mode in ps and fF, with no script of their own to source
     - ``write_sdc`` after the mode's constraints are read on the final database and SPEF at SS and FF with propagated clocks
   * - ``zrb_slice_pins.txt``, ``zrb_top_pins.txt``
     - pin order: port, direction, edge, layer, pin centre in um and order along the edge
     - ``scripts/pin_order.py`` on the final database
   * - ``zrb_slice_vt.txt``, ``zrb_top_vt.txt``
     - count and cell area by threshold voltage (RVT, LVT, SLVT), with the fill, tap and decap cells among them shown apart, from the final database and from the GDS
     - ``scripts/check_vt_mix.py``

The platform's extraction rules hold a single corner, so each level has one SPEF, which every timing corner reads.
The top's SPEF is extracted again because its final step renames the nets that share a name with an instance, after the route stage's extraction.
It holds the top's nets only, and the slice's SPEF is read once for each partition instance (``read_spef -path``).

The pin order runs south to north on the west and east edges and west to east on the south and north edges.
The supply ports follow as comment lines.
``scripts/pin_order.py`` fails on a port without a placed pin, a pin that touches no die edge and two pins that overlap on one layer.

The written constraints state the budgets measured from the mean clock arrival as delays to the reference pin of the register nearest that mean.
The timing models are written with the clock ports undriven, because ``write_timing_model`` adds the driving cell of a clock port to every arc (for the top at SS, 10 to 12 ps on ``clk_rb`` and 47 to 48 ps on ``clk_fab``, whose port carries the larger load).
The written SDC keeps that driving cell.
The models carry no on-chip-variation derate, because ``write_timing_model`` leaves out the derates of the constraints (a slice model written with them set to 1.0 is the same file).

The Vt-mix report fails on any SLVT instance or library.
In the GDS each level's cells are counted once in that level's own cell, so the top's report holds a row group for ``zrb_top`` and one for ``zrb_slice``, which match the two databases.
Cell areas come from the kit's LEF footprints.

The SRAM macros have a single typical Liberty view, which the SS, TT and FF sessions all read.
No port path of the slice starts or ends at an SRAM, so no arc of the timing models passes through an SRAM's delay or timing check.
The SRAM pin capacitances still load the clock and data nets that reach the macros, at their typical value in every corner.
The clock tree path figures of the slice and top models are estimates for that reason.
The GDS, LEF, netlist, SPEF, pin order and Vt-mix report do not depend on SRAM timing.
