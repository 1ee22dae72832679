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

After ``rst_rb_n`` the memory side keeps ``mem_fill_req_ready`` low until every fill that this block requested before the reset has been cancelled or drained.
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

Hand-off views
--------------

The repository's Makefile builds these views of ``zrb_top`` from the routed database.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout with the partitions and macros merged
   * - LEF
     - abstract with pins, obstructions and power pins on M8 and M9
   * - Liberty
     - timing model, one for each corner (SS, TT, FF)
   * - netlist
     - gate-level Verilog with the slices as instances
   * - SPEF
     - extracted parasitics of the top and every partition
   * - SDC
     - constraints for the modes ``func`` and ``shift``
   * - pin order
     - pins by edge and position, as placed
   * - Vt-mix report
     - cell count and area by threshold voltage for every level, showing no SLVT instance

Figures that rest on the single typical SRAM model are estimates in every view.
