Interface
=========

This is the behaviour of ``zrb_top`` as seen at its ports and registers.
Every rule a testbench needs is stated here once.
Field positions are also in ``rtl/common/zrb_pkg.sv``.

Handshakes
----------

Every stream is valid/ready.
A transfer happens on a rising edge of its clock with valid and ready both high.
A sender never waits for ready before raising valid, and holds valid and data until the transfer.
All ports except ``ahb_*`` belong to ``clk_rb``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_rb``
     - in
     - 1
     - main clock, 875 MHz
   * - ``rst_rb_n``
     - in
     - 1
     - ``clk_rb`` domain reset, active low, asynchronous assertion
   * - ``clk_fab``
     - in
     - 1
     - register clock, 250 MHz, asynchronous to ``clk_rb``
   * - ``rst_fab_n``
     - in
     - 1
     - ``clk_fab`` domain reset, active low, asynchronous assertion
   * - ``sh0_req_valid``, ``sh0_req_ready``, ``sh0_req_data``
     - in, out, in
     - 1, 1, 64
     - readback requests of shader port 0
   * - ``sh0_rsp_valid``, ``sh0_rsp_ready``, ``sh0_rsp_data``
     - out, in, out
     - 1, 1, 176
     - readback responses of shader port 0
   * - ``sh1_*``
     -
     -
     - the same for shader port 1
   * - ``rzJ_quad_valid``, ``rzJ_quad_ready``, ``rzJ_quad_data``
     - in, out, in
     - 1, 1, 200
     - test quads of rasterizer port J (J = 0 to 7)
   * - ``rzJ_pass_valid``, ``rzJ_pass_ready``, ``rzJ_pass_mask``
     - out, in, out
     - 1, 1, 16
     - pass masks of rasterizer port J, in acceptance order
   * - ``mem_fill_req_valid``, ``mem_fill_req_ready``, ``mem_fill_req_line``, ``mem_fill_req_id``
     - out, in, out, out
     - 1, 1, 32, 6
     - line fill requests
   * - ``mem_fill_valid``, ``mem_fill_ready``, ``mem_fill_data``, ``mem_fill_id``, ``mem_fill_last``
     - in, out, in, in, in
     - 1, 1, 256, 6, 1
     - fill beats
   * - ``mem_evict_valid``, ``mem_evict_ready``, ``mem_evict_line``, ``mem_evict_data``, ``mem_evict_last``
     - out, in, out, out, out
     - 1, 1, 32, 256, 1
     - evicted lines, ten beats each
   * - ``ahb_hsel`` to ``ahb_hresp``
     -
     -
     - AHB-Lite subordinate, 32-bit data, clocked by ``clk_fab``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 208, 208
     - scan chains; bits 24s to 24s+23 belong to slice s, bits 192 to 207 to the top

Formats
-------

A quad is a 2x2 pixel group at quad coordinates ``(qx, qy)``, which are pixel coordinates divided by two.
Its pixels are numbered 0 to 3 as (2qx, 2qy), (2qx+1, 2qy), (2qx, 2qy+1) and (2qx+1, 2qy+1).
A tile is 8x8 pixels (4x4 quads) at ``tx = qx[12:2]``, ``ty = qy[12:2]``.
The quad's index within its tile is ``{qy[1:0], qx[1:0]}``.

Readback request (``shP_req_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - ``qx``
   * - 25:13
     - ``qy``
   * - 41:26
     - tag, returned unchanged
   * - 45:42
     - pixel mask; a sample whose bit is 0 is returned as zero
   * - 63:46
     - reserved, ignored

Readback response (``shP_rsp_data``): sample i in bits ``40i+39`` to ``40i`` for pixels 0 to 3, each ``{stencil[7:0], depth[31:0]}``, and the tag in bits 175:160.

Rasterizer quad (``rzJ_quad_data``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - ``qx``
   * - 25:13
     - ``qy``
   * - 153:26
     - depth of pixels 0 to 3, D32F, pixel 0 in 57:26
   * - 157:154
     - coverage mask, bit i for pixel i
   * - 165:158
     - stencil reference
   * - 168:166
     - depth function
   * - 169
     - depth write enable
   * - 170
     - depth test enable
   * - 171
     - stencil enable
   * - 174:172
     - stencil function
   * - 177:175
     - stencil fail operation
   * - 180:178
     - depth fail operation
   * - 183:181
     - pass operation
   * - 191:184
     - stencil read mask
   * - 199:192
     - stencil write mask

Pass mask (``rzJ_pass_mask``): bit i is the final pass of pixel i, bit 4+i its depth test result, bit 8+i its stencil test result and bit 12+i its written flag.

A quad with coverage 0 and a readback with pixel mask 0 are looked up, and allocate on a miss, like any other.

Depth and stencil test
----------------------

Function codes, for depth and stencil alike, compare the incoming value (left) with the stored one:

.. list-table::
   :header-rows: 1

   * - code
     - function
     - code
     - function
   * - 0
     - never
     - 4
     - greater
   * - 1
     - less
     - 5
     - not equal
   * - 2
     - equal
     - 6
     - greater or equal
   * - 3
     - less or equal
     - 7
     - always

Depth compares IEEE-754 binary32 values: +0 equals -0, and with a NaN on either side every function but not equal, never and always is false, and not equal is true.
The stencil test compares ``ref & read_mask`` with ``stored & read_mask`` as unsigned numbers.

Stencil operation codes: 0 keep, 1 zero, 2 replace (with the reference), 3 increment with saturation, 4 decrement with saturation, 5 invert, 6 increment with wrap, 7 decrement with wrap.
The operation is the fail operation when the stencil test fails, else the depth fail operation when the depth test fails, else the pass operation.
The stored stencil becomes ``(stored & ~write_mask) | (result & write_mask)``.

For each covered pixel:

* the depth result is the depth function's outcome, or 1 when depth test enable is 0;
* the stencil result is the stencil function's outcome, or 1 when stencil enable is 0;
* final pass is the AND of both results;
* depth is written when depth test enable, depth write enable and final pass are 1;
* stencil is updated when stencil enable is 1 (the update may leave the value unchanged);
* written is 1 when depth is written, or when stencil enable is 1, the write mask is not zero and the selected operation is not keep.

An uncovered pixel keeps its values and returns 0 in all four pass mask bits.

Ownership and routing
---------------------

Tiles belong to slices by ``slice = {ty[0], tx[1:0]} = {qy[2], qx[3:2]}``.
Rasterizer port J must carry only quads of slice J.
A quad of another slice (misrouted) changes no pixel, returns an all-zero pass mask in its place in the order, and sets bit J of ``ERROR``.
Readback requests from either shader port are routed to the owning slice.

Memory layout
-------------

Line number of a tile: ``SURFACE_BASE + ty * SURFACE_PITCH + tx``, modulo 2^32.
The tiles in use must have distinct line numbers.
A line moves as ten 256-bit beats.
Beat k for k = 0 to 7 holds the depths of quads 2k (bits 127:0) and 2k+1 (bits 255:128), four D32F values each with pixel 0 lowest.
Beat 8 holds the stencils of quads 0 to 7 and beat 9 those of quads 8 to 15, 32 bits a quad with pixel 0 lowest.

``mem_fill_req_id`` is ``{generation, slice[2:0], slot[1:0]}``.
Each slice has its own generation bit, of any value after power-up.
The memory side answers each fill request with ten beats carrying the same id, in beat order, the tenth with ``mem_fill_last``.
Beats of different ids may interleave.
Beats whose id names a slot with no outstanding request, or the other generation, are accepted and discarded.
Evicted lines leave on ``mem_evict_*`` as ten consecutive beats in beat order with the line number on each beat and ``mem_evict_last`` on the tenth.
No beat of another line comes between them, though ``mem_evict_valid`` may be low between beats.
A line on ``mem_evict`` holds every quad whose pass mask has returned before its first beat.

Ordering
--------

A readback of a pixel returns its value after some prefix of the quads of its slice's rasterizer port, in acceptance order, that holds every quad accepted in or before the cycle in which the readback was accepted.
Including later quads is allowed.
Depth and stencil of one sample come from the same prefix.

Responses on one shader port may return in any order; the tag identifies them.
Pass masks return on each rasterizer port in acceptance order.

When requests meet on one resource:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a test quad and a readback on one pixel
     - as the ordering rule above
   * - two readbacks on one slice, either port
     - both served, in any order; one from each port per cycle when their banks differ
   * - test, readback, fill and evict on one bank
     - order of service: test write, test read, fill write, evict read, readback; an evict read that has waited 16 cycles goes ahead of test reads and readbacks
   * - a fill write or queued readback that has waited 16 cycles
     - the slice's ``rzJ_quad_ready`` stays low until it is served
   * - a miss on line L while L is being evicted from any slot of its slice
     - the fill request of L waits until the last beat of that evict has been accepted at ``mem_evict``
   * - a fill and an evict of one line
     - the evict's last beat is accepted before the fill is requested
   * - a quad or readback of a slice while a flush or invalidate is in progress there
     - quads and readback misses wait until it has finished in that slice; readback hits are served as usual
   * - an AHB write during traffic
     - takes effect in ``clk_rb`` a few cycles later; ``SURFACE_BASE`` and ``SURFACE_PITCH`` only once no line is valid

Latency and throughput
----------------------

Hit latency is counted in ``clk_rb`` edges from the edge at which a request transfers on ``shP_req`` to the edge at which its response transfers on ``shP_rsp`` with ``shP_rsp_ready`` high.
An uncontended hit takes 9 edges, or 10 into a stopped slice clock while ``IDLE_CYCLES`` is 0 or 1, against the limit of 10.
On hits without bank conflicts the block sustains one test quad a cycle on every rasterizer port and one readback a cycle on each shader port, also when both shader ports read one slice in different banks.

Registers
---------

Offsets are ``ahb_haddr[7:0]``; all are 32 bits and only word accesses are legal.
An access of another size, or to an offset not listed, gets a two-cycle ERROR response and has no effect.
Writes to read-only fields are ignored.
``ahb_hprot``, ``ahb_hburst`` and ``ahb_hmastlock`` are ignored.
A transfer starts in a cycle with ``ahb_htrans[1]`` high (NONSEQ or SEQ), so BUSY is treated as IDLE.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - 0 ``ENABLE``
     - RW
     - 1
     - when 0, ``shP_req_ready`` and ``rzJ_quad_ready`` stay low; work already accepted completes
   * -
     -
     - 1 ``FLUSH``
     - W
     - 0
     - writing 1 writes back every dirty line and invalidates every line; reads 0. A command that reaches a slice while that slice is still carrying out another is merged into it there.
   * -
     -
     - 2 ``INVALIDATE``
     - W
     - 0
     - writing 1 invalidates every line, discarding dirty data; reads 0. Quads and readbacks not finished when it takes effect may act on a line before or after the discard. Written together, ``FLUSH`` and ``INVALIDATE`` act as ``FLUSH``.
   * - 0x04
     - ``SURFACE_BASE``
     - 31:0
     - RW
     - 0
     - line number of tile (0, 0)
   * - 0x08
     - ``SURFACE_PITCH``
     - 15:0
     - RW
     - 0x0400
     - lines per tile row
   * - 0x0C
     - ``CLOCK_GATE``
     - 0 ``FORCE_ON``
     - RW
     - 0
     - when 1 every slice clock runs
   * -
     -
     - 15:8 ``IDLE_CYCLES``
     - RW
     - 16
     - idle ``clk_rb`` cycles before a slice clock stops
   * - 0x10
     - ``STATUS``
     - 0 ``SURFACE_PENDING``
     - RO
     - 0
     - a written surface value has not yet taken effect
   * -
     -
     - 1 ``COMMAND_BUSY``
     - RO
     - 0
     - a flush or invalidate is in progress
   * -
     -
     - 2 ``LINES_VALID``
     - RO
     - 0
     - some slice holds a valid line
   * -
     -
     - 15:8 ``CLOCK_RUNNING``
     - RO
     - 0
     - bit s is 1 while slice s has its clock
   * - 0x14
     - ``ERROR``
     - 7:0 ``MISROUTE``
     - W1C
     - 0
     - bit J is set by a misrouted quad on rasterizer port J. A misrouted quad shows within 12 ``clk_fab`` cycles of its pass mask's return.
   * - 0x18
     - ``EVENT_SELECT``
     - 2:0 ``SLICE``, 6:4 ``EVENT``
     - RW
     - 0
     - selects the counter shown in ``EVENT_COUNT``
   * - 0x1C
     - ``EVENT_COUNT``
     - 31:0
     - RO
     - 0
     - the selected slice event counter, wrapping

Event numbers: 0 quads accepted, 1 quad misses, 2 readbacks accepted, 3 readback misses, 4 readbacks refused at their first admission, 5 fills, 6 evicts, 7 bank conflicts.
Quads accepted include misrouted quads.
A miss is counted once for each line allocation, by the test pipe or the readback lane that made it; a quad or readback that finds its line already filling is not a miss.
Fills count fill requests granted to the memory side, and evicts count lines whose last beat has been sent.
Events are counted in the slice as it takes or sends the work, so during traffic they can differ from the port counts, and at rest they equal them.
Bank conflicts count, in each cycle, the test pipe and each readback lane whose bank read is refused, so that a slice counts up to three a cycle. A readback waiting in its queue makes no bank request and is not counted.
Beats discarded by the generation or idle-slot rule are not counted.
Bits not listed read as zero and ignore writes.
``ahb_haddr[31:8]`` is ignored, and an offset that is not a multiple of four is an offset not listed.
``SURFACE_PENDING`` is 1 while a value received from ``clk_fab`` differs from the value in effect, so writing back the value in effect clears it.
``SURFACE_PENDING`` and ``COMMAND_BUSY`` read 1 from the write of a surface value or a command until ``clk_rb`` reports it finished.
``CLOCK_RUNNING`` follows the root gates, which are open during ``rst_rb_n`` and for 8 cycles after it.
``STATUS`` and ``EVENT_COUNT`` are sampled in ``clk_rb`` and cross to ``clk_fab``, so they show a change in ``clk_rb`` within 12 ``clk_fab`` cycles.
A command or register write reaches ``clk_rb`` within 12 ``clk_fab`` cycles.

Resets
------

``rst_rb_n`` asserted clears the slices, their event counters, the crossbars, arbiter and queues and invalidates every line; dirty data is lost.
From the edge at which it is asserted until the logic behind each port has been released, no ``clk_rb`` port accepts a transfer, and every valid output is low.
Fill requests issued before the reset are cancelled by the generation bit, which toggles at each reset.
After release, ``shP_req_ready`` and ``rzJ_quad_ready`` stay low until the register values from ``clk_fab`` have arrived and taken effect, so the first access already uses the programmed surface.
Registers keep their values.

``rst_fab_n`` asserted returns the registers to their reset values.
``ahb_hreadyout`` stays high while it is asserted and no transfer is selected.
A transfer selected while the register logic is still in reset, including the first cycle after the pin is released, is held with ``ahb_hreadyout`` low in its data phase and completed once the logic is released.
The outcome of a transfer whose data phase is under way when ``rst_fab_n`` is asserted is undefined.
The reset values are then sent to ``clk_rb``, where the surface values take effect under the usual rule.
A write or command completed in the 12 ``clk_fab`` cycles before ``rst_fab_n`` is asserted may or may not reach ``clk_rb`` ahead of the reset values.

Minimum assertion: 32 ``clk_rb`` cycles for ``rst_rb_n`` and 8 ``clk_fab`` cycles for ``rst_fab_n``, with both clocks running.
Either may be asserted alone, in any cycle of a transfer or of a register crossing, or both together.
If ``rst_fab_n`` is asserted within one ``clk_fab`` cycle before ``rst_rb_n`` is released, the first accesses may use the register values of before ``rst_fab_n``.
