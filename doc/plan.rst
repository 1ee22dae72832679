Plan
====

Clifden-ZRB is the framebuffer-fetch depth-stencil readback unit of a GPU render backend.
Pixel shaders read the current fragment's depth (D32F) and stencil (S8) through it instead of through the sampler, and a readback never returns a value older than the last write ahead of it in API order.
The block is implemented on ASAP7 with RVT and LVT cells only and runs at 875 MHz.
It contains eight identical hardened slices (``zrb_slice``, instances ``u_slice0`` to ``u_slice7``) and the top (``zrb_top``), which connects them to two shader ports, eight rasterizer ports, the memory side and an AHB-Lite register port.
On cache hits without bank conflicts the block sustains eight test quads and two readback quads a cycle.
A GPU carries six of these blocks, one per pair of memory partitions.

The ports, formats, registers and ordering rule are specified in *Interface*, and the slice-to-top protocol in *Partition interface*.
The requirements are in *Clifden-ZRB: block implementation specification*.
Figures marked as estimates rest on the plan or on the single typical SRAM model and are replaced by measured ones in `Sizes after synthesis`_.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - top level
     - ``zrb_top``
     - about 15,000 cells (estimate), routes M1 to M7 outside the partitions and M7 over them
   * - partition
     - ``zrb_slice``, 8 copies
     - about 26,000 cells (estimate) and 10 SRAM macros, routes M1 to M6
   * - main clock
     - ``clk_rb``
     - 875 MHz, period 1142.8 ps, 1/32 of the 28 Gb/s GDDR7 pin rate
   * - register clock
     - ``clk_fab``
     - 250 MHz (4000 ps), asynchronous to ``clk_rb``, top only
   * - functional mode
     - ``func``
     - both clocks at their own rates, ``scan_en`` = 0, ``test_mode`` = 0
   * - shift mode
     - ``shift``
     - both clock ports at 100 MHz (10000 ps), ``scan_en`` = 1, ``test_mode`` = 1
   * - resets
     - ``rst_rb_n``, ``rst_fab_n``
     - active low, asserted asynchronously, released through a two-flop synchronizer in each domain
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - full scan, 208 chains of at most 450 flops (500 allowed), one clock domain per chain

Uncertainty is 35 ps for setup and 8 ps for hold in every mode.
Setup and hold are met at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
The SRAM Liberty views are a single typical model, so SRAM timing carries a 10% derate and every SRAM figure is an estimate.

Flops use synchronous reset, except the synchronizers, which assert asynchronously.
No ASAP7 scan flop has an asynchronous reset.
The slice receives ``clk_rb`` from its root clock gate in the top and a reset that the top has synchronized and registered.

Resets
------

A ``rst_rb_n`` reset alone clears the slices, crossbars, fill and evict arbiter and queues, and invalidates every line, so dirty data is lost.
From the edge at which it is asserted, every ready output is masked by the asynchronously asserted synchronizer output, so no ``clk_rb`` port accepts a transfer until the logic behind it has been released, and every valid output is low.
The root gates are held open during the reset and for 8 cycles after it, so every slice sees its synchronous reset.
The generation bit of ``mem_fill_req_id`` toggles at each reset, and beats of the old generation or of an idle slot are taken and discarded.
The registers in ``clk_fab`` keep their values.
The ``clk_rb`` side asks for a register refresh, and the top keeps ``shP_req_ready`` and ``rzJ_quad_ready`` low until the refreshed values have arrived and taken effect, so the first quads and readbacks already use the programmed surface.
Register accesses continue during the reset, and ``STATUS`` and ``EVENT_COUNT`` are sent across again once the ``clk_rb`` side is released.

A ``rst_fab_n`` reset alone returns the registers to their reset values.
``ahb_hreadyout`` is high during the reset while no transfer is selected.
A transfer selected while the register logic is still in reset, including in the first cycle after ``rst_fab_n`` rises, is captured in the data-phase register and held with ``ahb_hreadyout`` low until the logic is released, and is then performed.
The data-phase register has no reset and loads whenever ``ahb_hready`` is high, so such a write is never acknowledged and lost.
After release the reset values are sent to ``clk_rb``.
Traffic in ``clk_rb`` continues meanwhile with the values already in effect there.

``SURFACE_BASE`` and ``SURFACE_PITCH`` take effect in ``clk_rb`` only while no line is valid.
A value written while lines are valid waits and is shown by ``STATUS.SURFACE_PENDING``, so a reset never moves the surface under dirty lines.

Each reset must be asserted for at least the time its clock needs to clear every synchronizer, pipeline and handshake that it resets, with both clocks running.
The slowest handshake is one phase of the four-phase register crossing, one edge passing a two-flop synchronizer in the receiving clock.

.. list-table:: Minimum length of ``rst_rb_n``
   :header-rows: 1

   * - term
     - ``clk_rb`` cycles
   * - release synchronizer and the registered reset to each slice
     - 3
   * - root gate opening and the 8-cycle hold
     - 9
   * - one phase received in ``clk_fab`` (3 cycles of 4000 ps)
     - 11
   * - one phase received in ``clk_rb``
     - 3
   * - sum
     - 26
   * - minimum assertion, rounded up
     - 32

.. list-table:: Minimum length of ``rst_fab_n``
   :header-rows: 1

   * - term
     - ``clk_fab`` cycles
   * - release synchronizer, with the edge that samples the pin
     - 3
   * - one phase received in ``clk_fab``
     - 3
   * - one phase received in ``clk_rb`` (3 cycles of 1142.8 ps)
     - 1
   * - sum
     - 7
   * - minimum assertion, rounded up
     - 8

Slice
-----

Each slice caches 64 lines, each an 8x8-pixel tile (4x4 quads).
Bank = ``{qy[0], qx[0]}``, so the four quads of a 2x2 group fall in four banks and each bank holds 4 quads of every line.
The memories sit behind wrappers in the RTL.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
   * - depth
     - ``fakeram_256x128``
     - 4, one per bank
     - row = one quad of one line (4 x D32F)
   * - stencil
     - ``fakeram7_256x32``
     - 4, one per bank
     - row = one quad (4 x S8)
   * - pending-write counters
     - ``fakeregfile_128x64`` (1R1W)
     - 2, macro = bank[1]
     - row = 16 pixels x 4 bits, one line's quads in one bank

The 64 tags (19-bit tile address, valid, dirty, state) are flops and fully associative, with one lookup port for test quads and one for each readback lane.
Each line also has a busy flag in flops (parked quads, quads in flight, queued readbacks, fill or evict in progress) and a count of its parked quads.
The victim is an invalid line, else the least recently used line that is not busy.
One line is allocated a cycle, so a test miss and a readback miss to one line share one fill.
The allocation is decided after the three lookups of the cycle and written in the next: the decision is registered in ``new_valid`` (with copies, each qualifying 16 lines of the allocated one-hot) and selects the allocated tile, while the victim's one-hot, line, tile and dirty flag and the allocated tile are registered whenever allocation is enabled and read only under ``new_valid``.
A line that a lookup port finds counts as used while a request is at that port, since the line's match implies the port's hit.
The victim is chosen from a copy of the previous cycle's parked and in-flight lines, together with the current filling lines and the line allocated in the previous cycle, and the allocation checks it against the current busy flags and T1's lookup.
A line that has turned busy since the copy was loaded is therefore refused and never allocated, and the choice leaves it out from the cycle after the copy takes it in.

.. list-table::
   :header-rows: 1

   * - unit
     - content
   * - rasterizer input skid
     - input register and skid of the slice's rasterizer port
   * - tag store and lookup
     - 64 tags, busy flags and parked-quad counts, victim choice, three lookup ports
   * - test pipe
     - T0 to T5, one quad a cycle
   * - wait list
     - up to 8 quads parked on lines being filled
   * - pass-mask FIFO
     - 16 entries, reserved at acceptance, written at T5 in acceptance order
   * - bank arbiter
     - one access a bank a cycle, priorities as in `Bank budget`_
   * - pending-counter unit
     - the two counter macros, one row a cycle, with forwarding of updates in flight
   * - readback lanes 0 and 1
     - lane p serves shader port p, with its own admission, bypass and response buffer
   * - readback queue
     - ``RBQ_DEPTH`` entries, default 8, range 8 to 24
   * - bypass network
     - address compare against in-flight stages, priority select and write-mask merge
   * - fill and evict engine
     - four fill slots, beat buffers, victim line address of each slot until ``evict_done``
   * - configuration and events
     - surface values in effect, commands, eight event counters

``RBQ_DEPTH`` is the sizing parameter, and throughput is the same across its range.

Test pipe
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - T0
     - input register from the rasterizer port, pass-mask FIFO entry reserved at acceptance
   * - T1
     - tag lookup, after which a quad whose line is missing, filling or has parked quads goes to the wait list and a misrouted quad is dropped
   * - T2
     - bank read of the quad's depth and stencil macros
   * - T3
     - registered bank read data
   * - T4
     - bypass compare-and-select, depth compare, stencil test and operation, result and pass mask registered
   * - T5
     - bank write of the registered result, pass mask written into its FIFO entry

Nothing stalls from T2 to T5.
A quad is accepted only when a pass-mask FIFO entry is free, and the FIFO has an entry for every quad from the skid to T5 and in the wait list, so a low ``rz_pass_ready`` stops acceptance and never the pipe.
The read in T2 and the write in T5 are three cycles apart, so a stream that walks the four banks in order never reads and writes one bank in one cycle.
A quad at T1 waits while the quad in T4 uses the same bank, because that quad writes in the cycle of its read.
A run of quads at one address therefore goes at three quads in six cycles.

T4 is the critical loop at about 24 gate levels.
Its stencil operation candidates are computed in parallel and selected late, and it is placed compactly on LVT.

When a fill completes, the line's parked quads re-enter at T1 in order, ahead of new quads, and write their pass masks into their reserved entries.
Quads of other lines pass them (hit under miss).
A quad that cannot park because the wait list is full stalls at T1.

A misrouted quad is dropped at T1 with no lookup, counter update or bank write.
It returns an all-zero pass mask in order and sets its port's bit in ``ERROR``, because the tag leaves out the slice bits and the quad would otherwise alias one of the slice's own tiles.

Readback path
~~~~~~~~~~~~~

Cycle 0 is acceptance at the shader port.
Both lanes follow the same path.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - work
   * - 0
     - top
     - request captured in the west ingress register, the target slice's root gate opened if closed
   * - 1
     - top
     - routed by tile into the request stage in the middle of the target slice's half of the die
   * - 2
     - top
     - into the target slice's lane input register
   * - 3
     - slice
     - tag lookup, counter row read, bank read and address compare issued, response buffer entry held
   * - 4
     - slice
     - registered bank read data, counter row and compare result
   * - 5
     - slice
     - admission, bypass compare-and-select, response register
   * - 6
     - top
     - response request to the port's merge, registered grant
   * - 7
     - top
     - response data into the response stage in the middle of the slice's half of the die
   * - 8
     - top
     - response data along the spine
   * - 9
     - top
     - west egress register, response valid at the port

.. list-table:: Hit latency budget
   :header-rows: 1

   * - term
     - cycles
     - cycles into a stopped slice clock at ``IDLE_CYCLES`` 0 or 1
   * - uncontended hit, acceptance to response valid, without register stages along the spine
     - 7
     - 7
   * - request stage and response stage in the middle of each half of the die
     - 2
     - 2
   * - wake of a gated slice
     - 0
     - 1
   * - uncontended hit
     - 9
     - 10
   * - margin
     - 1
     - 0
   * - bound
     - 10
     - 10

The tile of the lane's cycle 2 request is also held in four copies of the request register, loaded alike, each feeding the compares of 16 lines of the lane's port of the tag store, so that each copy is placed with its lines.
The cycles are those of the table.

No combinational ready crosses the spine.
The crossbars use per-slice buffers with credits and registered grants.
A request leaves the ingress FIFO when its lane has a credit and passes a register stage in the middle of its slice's half of the die, so that no register drives the request pins of all eight partitions.
The stage never holds a request for a second cycle: the credit was taken as the request left the FIFO, and the ingress head has already opened the slice's root gate.
The request port keeps the gate open until the request leaves its stage, and the slice's registered busy flag shows the request one cycle later.
With ``IDLE_CYCLES`` 2 or more the idle count holds the gate open across that cycle, so a gated slice costs no cycle more than a running one.
With ``IDLE_CYCLES`` 0 or 1 the gate closes for that one edge, and a hit into a stopped slice clock takes one cycle more.
The lane credit loop is four cycles (stage, lane input register, registered credit pulse, credit count), which ``REQ_CREDITS`` (4) covers, so a lane still takes one request a cycle.
A granted response is merged and registered in the middle of its slice's half of the die, and goes on along the spine into the west egress register in the next cycle.
The egress register has four entries, one for each cycle of the loop from a grant to the returned entry (grant, half stage, egress register, registered pop), so that a port still returns one response a cycle; with three it returns three in four cycles.
A slice takes one readback from each shader port a cycle, so the two ports reach the full rate on one slice when their banks differ.
Responses may return out of order, and the tag identifies them.

Ordering
--------

Pending writes are tracked in three places, and a readback is admitted only when none of them holds a write ahead of it.

* Parked quads are counted in the counter macros, incremented when a quad parks and decremented when it re-enters T1.
  The macros have no reset, so a line's counter rows are written to zero when it is allocated, during its fill wait.
  A readback reads the counter row only when its line has parked quads, so the two lanes meet on a counter macro only then.
* Quads from the skid to T2, and counter updates not yet written, are held in flops.
  The address compare taken in readback cycle 2, together with the counter read, finds them.
* Quads after their bank read (T3 and T4 in the readback's cycle 2) are found by the bypass in cycle 4.
  The quad in T5 offers its registered result, and a one-entry write history holds the quad written in the previous cycle.
  The younger source wins, merged by the depth write enable and the stencil write mask.

A readback is admitted in cycle 4 when its four counters are zero, the compare found nothing and its bank read was granted in cycle 2.
Otherwise it goes to the readback queue and retries only when one of the conditions that blocked it changes.
Test quads in T4 use the same compare-and-select.

The pipeline keeps this invariant, which the ordering model and the testbench check.
Every test quad accepted at a rasterizer port in or before the cycle in which a readback is accepted at a shader port is, when that readback takes its data, written to the bank before the readback's bank read, forwarded by the bypass, or blocking admission.

Fills and evicts keep their own order.
A fill into a slot is requested only after the top reports with ``evict_done`` that ``mem_evict`` has accepted the last beat of that slot's victim, so a dirty victim is never overwritten and memory holds it before the fill is asked for.
Every slot keeps its victim's line address until ``evict_done``, and each new miss compares against all of them.
A fill of line L is held while L is being evicted from any slot of its slice, because it would otherwise read the old line from memory.

Rules settled by the ordering models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ordering models (*Ordering model*) settled these points, which the RTL follows.

* A new quad moves from T0 to T1 only while the wait list has a free entry. Stalling at T1 with a full list, as first planned, blocks the replays that would empty it.
* A readback refused in cycle 4 always finds a queue entry, because a new readback enters cycle 2 only while queued readbacks plus those in cycles 3 and 4 are fewer than the queue size. Queued retries take cycle 2 ahead of new readbacks.
* A refused readback gives back its response buffer entry.
* A counter update stays covered by the address compare until it is written, and a line's counter clear is written before the line becomes valid.
* The readback compare covers the skid, T0 and T1, and the T1 bank wait is against the quad in T4 by stage.
* The generation bit alone does not survive two resets within the memory latency, so the integration rule on ``mem_fill_req_ready`` is required.
* Parked quads and a replay in progress make a line busy for victim choice.

Changes made in the RTL
~~~~~~~~~~~~~~~~~~~~~~~

The RTL departs from the plan in these points.
Each keeps the ordering invariant by the argument given with it, and the testbench passes with them, but they have not yet been through a review of their own.

* The readback queue is split per lane, lane p taking (RBQ_DEPTH + 1 - p) / 2 entries.
* The bypass selects whole rows when the read data is registered at the end of T3 (and of readback cycle 3), choosing among the quad in T4, the quad in T5 and the bank. A quad's result row equals the row it read when it writes nothing, so the younger source needs no merge, and the T5 register serves as the one-entry write history.
* The address compare leaves out T2. A quad in T2 reads its bank in that cycle with priority, so a readback to the same bank is refused its bank read anyway.
* T1 waits on the quad in T4 only when that quad can write.
* A queued readback that has waited 16 cycles for anything but a missing or filling line drops ``rz_quad_ready``, which is broader than a wait for its bank.
* Allocation priority is T1, then lane 0, then lane 1, with one free cycle after each allocation.

Bank budget
~~~~~~~~~~~

A bank serves one access a cycle.
The test pipe uses two banks (T2 read, T5 write) and each readback lane one, so at full rate all four banks are busy.
A depth beat covers two banks, and a stencil beat is two rows in each of the four stencil macros, so a line costs 32 row accesses.
Fill and evict beats pass through beat buffers and use free row slots, one row a macro a cycle.

.. list-table:: Bank priority, highest first
   :header-rows: 1

   * - rank
     - access
   * - 1
     - test write (T5)
   * - 2
     - test read (T2)
   * - 3
     - fill write
   * - 4
     - evict read
   * - 5
     - readback

An evict read that has waited 16 cycles goes ahead of test reads and readbacks.
A fill write or a queued readback that has waited 16 cycles for its bank drops the slice's ``rz_quad_ready`` until it is served, so the wait is bounded under a stream of quads in one bank and the shared fill port keeps moving.
When both lanes want one bank, a readback that was refused its bank or counter read at its previous pass goes first, and otherwise the lane that lost the previous such tie.
The counter macros' reads take the same order, and *Design review* (RV-27) derives the bound that it gives.
The counter macros carry only parking, replay, clearing and admission reads.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - content
   * - request crossbar
     - two west ingress registers, tile routing to each slice's lane for that port through a request stage in the middle of each half of the die, per-slice buffers with credits
   * - response crossbar
     - per port, a round-robin merge along the spine from the eight slices' lane buffers, registered grants, a response stage in the middle of each half of the die, west egress register of four entries
   * - fill and evict arbiter
     - round-robin over fill requests, a two-beat skid at the east edge with a registered ``mem_fill_ready``, beats routed by ``mem_fill_id`` through a beat stage in the middle of each half of the die to per-slice beat buffers with credits, one slice owning the evict port for a whole line and told by ``evict_done`` when its last beat is accepted
   * - AHB-Lite registers
     - control, surface, clock gating, status, sticky errors and event counters in ``clk_fab``, with the register crossing to ``clk_rb``
   * - clock-enable control
     - one root clock gate per slice, with its idle timer
   * - reset synchronizers
     - one for each domain, and a registered reset to each slice

A root gate is opened by ``CLOCK_GATE.FORCE_ON``, by ``rst_rb_n``, by work for its slice (a request at ingress or in its stage, a registered rasterizer valid, a fill beat at the skid's head or in its stage, flush or invalidate) or by the slice's ``stat_busy``.
It closes after the slice has been idle for ``IDLE_CYCLES``.
The rasterizer valid is registered in the top before it opens the gate, and while the gate is closed the slice's rasterizer ready is masked, so the quad waits a cycle while the gate opens.

Fill beats cross the die through a register stage in the middle of each half (half 0, the west, holds partitions 0, 1, 4 and 5, half 1 the east the others), so that no register drives all eight partitions' pins.
The skid at the east edge hands its head to the stage of the beat's half as soon as the beat's slice has a credit, and the stage presents it to the slice in the next cycle.
The stage never holds a beat for a second cycle: the credit was taken as the beat left the skid, and the slice's root gate is open in that next cycle, because the head opened it.
A beat therefore reaches a running slice one cycle later than without the stage, and a gated slice in the same cycle as before, since the gate opens while the beat is in its stage.
``FILL_CREDITS`` (4) per slice stays the slice's beat buffer depth; the credit loop is one cycle longer, and no specified figure depends on the fill rate to one slice.
``mem_fill_ready`` still comes from the skid's registered space alone, so the memory side sees the same handshake.
The order of an evict before the fill of its line is kept at the fill request, which the stage does not touch, and ``rst_rb_n`` clears the stages' valid bits with the skid, so that a beat in a stage at the reset is dropped like one in the skid.

Register crossing
~~~~~~~~~~~~~~~~~

Every ``clk_rb``-visible register field crosses from ``clk_fab`` in one bundle.
The bundle is held in a ``clk_fab`` register and moved by a four-phase request and acknowledge handshake through two-flop synchronizers, with the data qualified by the synchronized request.
Commands (flush, invalidate) travel in the bundle as one-shot bits and become one-cycle pulses in ``clk_rb``.

The bundle is sent again whenever a field changes, after ``rst_fab_n``, and whenever the ``clk_rb`` side asks for a refresh.
The refresh request is a level that is high from ``rst_rb_n`` until a bundle has been received in the third cycle after the release or later.
A bundle received earlier, for example the one held in flight through the reset, can have left ``clk_fab`` before ``rst_rb_n`` rose and then misses a write completed just before the release.
It takes effect, but the request stays high, and the next bundle carries every write completed before the release.
The two sides therefore agree after either reset alone or both.
Status (``STATUS`` fields and the selected event counter) crosses back to ``clk_fab`` the same way, except that the ``clk_fab`` side acknowledges and drops a status transfer that arrives during ``rst_fab_n``, so that no status sent before that reset is loaded after it.

.. list-table:: Worst-case delay of a register write
   :header-rows: 1

   * - term
     - ``clk_fab`` cycles
   * - rest of a handshake already in progress (two phases received in ``clk_fab`` at 3 cycles, two in ``clk_rb`` at 1)
     - 8
   * - request of the new bundle received in ``clk_rb``
     - 1
   * - value taken into effect
     - 1
   * - sum, against the 12 cycles stated in *Interface*, section Registers
     - 10

Floorplan
---------

The outline has a 2:1 aspect ratio.
Partitions 0 to 3 form the north row and 4 to 7 the south row, west to east, on either side of a horizontal spine that holds the top logic.
South partitions are the same abstract placed with MX, so every partition's rasterizer pins face the die edge and its spine pins face the spine.
Shader ports sit on the west edge, and the memory side, AHB-Lite, ``clk_fab``, ``rst_fab_n``, ``scan_en``, ``test_mode`` and the top's chains on the east edge.
Rasterizer ports 0 to 3 sit on the north edge and 4 to 7 on the south edge, each over its own partition together with that slice's chains.
``clk_rb`` and ``rst_rb_n`` sit at the middle of the north edge, over the channel between partitions 1 and 2.
The outline is fixed at RTL freeze.

Partition size
~~~~~~~~~~~~~~

The partition area is the standard-cell area at 52% starting utilization plus the macro footprints.

.. list-table:: Macro area of one slice
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - 5,618
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 4
     - 1,404
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 562
   * - total
     -
     - 10
     - 7,584

.. list-table:: Partition area (estimate)
   :header-rows: 1

   * - term
     - value
   * - standard cells with scan flops
     - 3,600 um2
   * - cell rows at 52% utilization (3,600 / 0.52)
     - 6,923 um2
   * - macros
     - 7,584 um2
   * - partition
     - about 14,500 um2, 135 x 107 um

The macros take 52% of the partition and the depth macros 84 um of its 107 um height, so cells must sit beside the banks.
Every macro's pin edge faces a channel wide enough for that bank's address and data registers, read-data registers, write-data selection and the hold buffers that the fakeram inputs need (about five per input).
The shared logic (front end, tags, counters, readback lanes, fill and evict) takes the band that remains.
Rasterizer signals may cross the macros on M5 and M6, because the macros block only M1 to M4.
Spine-edge pins are on M5, with the clock pin at the middle of that edge.
A trial placement checks the local density before the outline is frozen.

Spine and die
~~~~~~~~~~~~~

The spine carries about 1,250 horizontal signals (estimate) on M4 and M6.

.. list-table:: Spine signals (estimate)
   :header-rows: 1

   * - group
     - signals
   * - readback requests, 2 x 64
     - 128
   * - readback responses, 2 x 176
     - 352
   * - fill beats with id and last
     - 263
   * - evict beats with line and last
     - 289
   * - fill requests, credits, grants, configuration and status (rest of the estimate)
     - about 220
   * - total
     - about 1,250

The register stages in the middle of each half of the die (fill beats, readback requests and responses, commits defd885 to a523d8c) carry some groups twice over part of the spine.
The skid's beat runs from the east edge to the west half's stage beside the east half's stage outputs and the west stage's own, 263 more signals from the west half's middle to the east edge.
The ingress data runs from the west edge to the east half's stage beside the west stage's outputs (2 x 64 more signals west of the east half's middle), and the east half's responses run from its stage to the west edge beside the west half's merge (2 x 176 more in the west half).
A section in the east part of the west half may carry about 740 signals more than the estimate, which the next top route has to show.

.. list-table:: Spine height
   :header-rows: 1

   * - term
     - value
   * - M4 tracks (48 nm pitch)
     - 20.8 per um
   * - M6 tracks (64 nm pitch)
     - 15.6 per um
   * - signals per um at 55% track use
     - 20.1
   * - height for 1,250 signals
     - 62 um
   * - with the spine's own M6 straps
     - 65 to 75 um

.. list-table:: Die (estimate)
   :header-rows: 1

   * - direction
     - term
     - um
   * - width
     - 4 partitions x 135 + 3 channels x 10
     - 570
   * - width
     - west and east edge margins for port registers
     - 20
   * - width
     - die
     - 590
   * - height
     - 2 partitions x 107 + spine 70
     - 284
   * - height
     - north and south edge margins
     - 11
   * - height
     - die, 2:1 outline
     - 295

Channels between neighbouring partitions are planned at 8 to 10 um and never exceed 12 um.
No top signal crosses a partition, since the slices' M6 supply pins lie under the only free layer (M7) there.
The global router gets no capacity over the partitions, except 2 um along the pin edges, and a net between the spine and an edge band is buffered at the mouth of the nearest channel, so it runs through the channel.
The copies of ``accept_enable`` sit in the spine beside their partition, where the clock tree is, and reach the mask gates in the edge band through a channel.

.. list-table:: Pins per edge
   :header-rows: 1

   * - edge
     - content
     - pins
     - length (um)
   * - west
     - two shader ports
     - 488
     - 295
   * - north, per partition
     - one rasterizer port and 24 chains in and out
     - 268
     - 135
   * - north, middle
     - ``clk_rb``, ``rst_rb_n``
     - 2
     -
   * - south, per partition
     - one rasterizer port and 24 chains in and out
     - 268
     - 135
   * - east
     - memory side, AHB-Lite, ``clk_fab``, ``rst_fab_n``, ``scan_en``, ``test_mode``, 16 top chains in and out
     - 746
     - 295

Clocking
--------

The top tree runs from ``clk_rb`` down the middle channel to the spine centre, then as an H-tree along the spine to the eight root gates beside the partitions' clock pins.
That is about 145 um down the channel and 220 to 232 um along the spine to the farthest root gate, at most about 380 um.
On M4 and M5 this path takes 310 to 375 ps with the root gate, so the trunk and H-tree are routed on M6 and M7 under a wide-spacing rule with LVT drivers.
Top registers are balanced to the slices' latency.

.. list-table:: Insertion delay budget
   :header-rows: 1

   * - term
     - ps
   * - top trunk and H-tree, including the root gate
     - 230
   * - slice tree
     - 300
   * - sum
     - 530
   * - with 5% derate
     - 557
   * - cap, port to every register
     - 595
   * - margin
     - 38

The M6 and M7 tree is estimated at 235 to 250 ps, above its 230 ps share.
That still fits the cap with 17 to 33 ps of margin after the derate, and the flat clock report decides whether the slice share has to shrink.
Insertion and skew are judged flat over every sink of each clock at all levels, registers and SRAM clock pins alike, at most 595 ps and 100 ps.

The slice's routed timing ECO clocks some registers later on purpose (useful skew): a register whose input misses setup while every path from it has room gets a clock buffer ahead of it on its leaf, one at a time, and no moved register is clocked more than 45 ps after the mean at SS, so registers on port paths stay inside the port-register skew.

Power
-----

M8 and M9 carry a mesh over the die at a 10.8 um pitch, fed over the M9 straps.
M7 straps at 10.668 um, eight pairs to a partition pitch, join the mesh to the partitions' M6 pins, with one pair either side of each partition's centre line.
The static drop analysis takes a partition's current into each of its M6 supply pins at the partition's centre line, so the drop along the pins to the nearest strap pair decides the top's share.
Partitions use M1 and M2 rails and M5 and M6 straps, with M5 over the macros, whose supplies are on M4.

Static IR drop is at most 3% per rail, shared out because the drops of the levels add.

.. list-table:: IR drop share
   :header-rows: 1

   * - level
     - share of each rail
   * - ``zrb_slice``, rails to the partition's M6 pins
     - 1%
   * - ``zrb_top``, bumps to the partition pins
     - 2%

.. list-table:: SRAM power for IR analysis (estimate)
   :header-rows: 1

   * - macro
     - each
     - a slice
   * - ``fakeram_256x128``
     - 6 mW
     - 24 mW
   * - ``fakeram7_256x32``
     - 2 mW
     - 8 mW
   * - ``fakeregfile_128x64``
     - 2 mW
     - 4 mW
   * - total
     -
     - 36 mW, 288 mW for eight slices

Idle standard-cell power, with clocks running and no quads in flight, is at most 15% of full load, because the GPU spends long compute-only phases with the backend clocked.
With no work the root gates close, so only the top's clock tree and logic toggle.
Registers in the RTL are also gated by enable, so at least 90% of flops sit behind a clock gate.
Full-load activity comes from the workload run of the testbench and idle activity from the idle run.

Threshold voltages
------------------

The product drops the SLVT mask, so only RVT and LVT cells are used and no SLVT view is read by the flow.
LVT goes where the cycle needs it: the T4 loop, the response crossbar along the spine, and the top clock trunk and H-tree drivers.
A Vt-mix report of every level's routed database and GDS shows that no SLVT instance is present.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - setup and hold
     - met at SS with 5% OCV, hold also at FF, uncertainty 35 ps setup and 8 ps hold
   * - test quads a cycle, hits without bank conflicts
     - 8
   * - readback quads a cycle, hits without bank conflicts
     - 2
   * - readback hit latency without contention
     - at most 10 cycles
   * - partition starting utilization
     - 52%
   * - channels between partitions
     - at most 12 um
   * - clock skew, each domain
     - at most 100 ps
   * - clock insertion delay
     - at most 595 ps
   * - idle standard-cell power
     - at most 15% of full load
   * - flops behind clock gates
     - at least 90%
   * - static IR drop
     - at most 3% per rail, 1% partition and 2% top
   * - scan chains
     - at most 500 flops
   * - SLVT instances
     - none at any level

RTL freeze and outlines
-----------------------

The RTL of both levels is frozen at commit d59a61b.
From then on an RTL change needs a reason from a report, a review finding or a failing test, and is entered in the design review.
Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - change
     - reason
   * - b04d199
     - top
     - a copy of ``accept_enable`` for each rasterizer port (RV-10)
     - the top's worst path after routing, -366.9 ps at SS (run T9)
   * - c113734
     - slice
     - the response buffer counts room from its registers alone and has five entries; the grant only selects each entry's next value (RV-13)
     - ``rb*_rsp_grant`` into the lane's input FIFO, -191.5 ps at SS (S10 sign-off)
   * - c113734
     - slice
     - the tag store registers the allocated line's one-hot (RV-13)
     - ``new_line`` through the lookup into T1, -177.7 ps at SS (S10 sign-off)
   * - c113734
     - top
     - the request port's ingress FIFO takes its clock-gate enables from its count alone (RV-14)
     - ``sh*_req_valid`` into cloned clock-gate enables, -354.8 ps at SS (T11 sign-off)
   * - c113734
     - top
     - a copy of each slice's event counter ahead of the register block's select (RV-14)
     - the event-count select, -240.0 ps at SS (T11 sign-off)
   * - dc2f7df, 2dd73cb
     - slice
     - the readback lane's cycle 2 tile in four copies of the request register, each for the compares of 16 lines of its tag store port, kept apart in synthesis (RV-15)
     - ``compare_address`` through eight slew buffers and the 64-tag compare into the allocation, -153.0 ps at SS (S12 at global route), and into the counter macros' read address, -127.8 ps (S12 placed)
   * - dc2f7df, 2dd73cb
     - slice
     - the allocation decision loads only ``new_valid``, four copies of it and the allocated tile; the victim's one-hot, line, tile and dirty flag load whenever allocation is enabled; a lookup port's request alone marks the lines it finds as used (RV-15)
     - on the same path, the decision's fanout to the one-hot's 64 registers and to the clock gate of the line, tile and victim registers: 157 ps at SS from the decision to the one-hot's input (S12 at global route); the used flags took the hit of each port
   * - 2383b6f
     - top
     - each copy of ``accept_enable`` is reset from its partition's reset register ``slice_rst_n[s]`` (RV-16)
     - ``rb_rst_n`` into the copies' reset across the die (trial T13, copies at the channel mouths)
   * - defd885
     - top
     - fill beats pass a register stage in the middle of each half of the die (RV-16)
     - ``fill_id`` into ``u_slice4``, -192.4 ps at SS (run T12, routed and extracted)
   * - 4ede0c7
     - top
     - readback requests pass a register stage in the middle of each half of the die; hit latency 8 cycles from running and gated slices (RV-16)
     - the request ingress count into ``u_slice3``, -168.9 ps at SS, and the ingress data into ``u_slice7``, -155.3 ps (run T12)
   * - a523d8c
     - top
     - readback responses are merged and registered in the middle of each half of the die, and the egress register has four entries; hit latency 9 cycles (RV-16)
     - ``u_slice3`` into the ``sh1`` egress register, -159.3 ps at SS, and the grants into the egress registers, -151.4 ps (run T12)
   * - b31a41a
     - slice
     - ``victim_found`` is the OR of the free and idle lines, without the lowest set bit (equivalent)
     - ``parked_zero_line`` into ``victim_found``, -125.4 ps at SS (S14 placed)
   * - 2ca066d, 0af656f
     - slice
     - the victim is chosen from a registered copy of the parked and in-flight lines, and the lowest set bit and the choice between the free, cold and idle lines come from kept ORs of quarters and groups of lines (RV-17)
     - the stage registers through the busy flags and the victim choice into ``victim`` and the used flags, -69.9 ps at SS (run S15 placed)
   * - 65f0a8f
     - top
     - the rasterizer port masks take a register copy of each root gate enable (RV-18)
     - the enable register at the root gate into ``u_slice4``'s ``rz_quad_valid``, -67.7 ps at SS (run T16 placed)
   * - cf34c3d
     - slice
     - each fill slot's readiness for a beat comes from its registers and is kept apart in synthesis, so that the fill id only selects one bit of it (RV-19)
     - ``fill_id`` into the beat buffer's clock-gate enables, -146.0 ps at SS (S17 sign-off, routed and extracted)
   * - f84731e
     - top
     - a register bundle loaded in the first two ``clk_rb`` cycles after ``rst_rb_n`` takes effect but does not end the refresh, and the status crossing drops a transfer that arrives during ``rst_fab_n`` (RV-26)
     - a write or command made during ``rst_rb_n`` reached ``clk_rb`` after the ports had opened with the values from before it (``reset_writes`` fails on the previous RTL)
   * - ead7c30
     - slice
     - a readback refused its bank or counter read goes first at its retry, the lane order turns only on a tie, and the counter unit takes the bank array's order (RV-27)
     - both shader ports reading one bank starved one queued readback for the whole stream, 617 cycles against the bound of 26 (``lane_conflicts`` fails on the previous RTL)
   * - ea864c4, 31a48ac
     - top
     - the fill arbiter grants a slice in the cycle after its request transfers at ``mem_fill_req``, and leaves the granted slice out of that cycle's pick (RV-25)
     - after two resets of ``rst_rb_n`` the memory side drained old fills of slice 5 while a new request of the same id waited, and the slot, marked requested at the old grant, took line 0x429's beats as line 0x451 (``drain`` fails on the previous RTL)

The outlines were fixed at the same commit for the netlist of the freeze.
Commit c113734 grew the slice from 45,647 to 50,695 cells (8,105 um2 with scan flops), which started at 55.6% of the frozen partition's free core, so the partition outline is derived again from that netlist at 52%, and the die follows from it:

.. list-table::
   :header-rows: 1

   * - outline
     - width x height
     - area
   * - partition (``zrb_slice``), die
     - 165.132 x 143.370 um
     - 23,675.0 um2
   * - partition, core
     - 164.052 x 141.210 um
     - 23,165.8 um2, of which 7,584 um2 macros; 8,105 um2 of standard cells with scan flops start at 52.0% of the rest
   * - die (``zrb_top``)
     - 730.08 x 365.04 um (2:1)
     - 266,508.4 um2, spine 70.2 um, channels between partitions 9.0 um

The freeze's outlines were 161.676 x 140.130 um for the partition (core 160.596 x 137.970 um) and 717.12 x 358.56 um for the die.

Sizes after synthesis
---------------------

The figures below are the estimates that sized the floorplan, with the values measured after synthesis and the first placements (runs S2 and T2).
The slice is about 1.85 times its estimate.
The storage the plan fixes comes to about 11,000 flops, and the three 64-way tag compares take about 8,000 cells, so no RBQ_DEPTH in its range comes near 26,000.
RBQ_DEPTH is set to 8, the end of the range nearest the estimate, and the planned slice size is corrected to about 48,000 cells.
Figures still marked "to be measured" wait for the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - measured
   * - slice cells
     - 26,000
     - 48,116 after synthesis (RBQ_DEPTH 16); planned size corrected to about 48,000
   * - slice standard-cell area
     - 3,600 um2
     - 7,899 um2 with scan flops
   * - slice hold buffers on fakeram inputs
     - about 2,000
     - to be measured
   * - top cells
     - 15,000
     - 14,781 after synthesis
   * - partition area
     - 14,500 um2
     - 23,276 um2 (die), 22,771 um2 core
   * - partition outline
     - 135 x 107 um
     - 163.9 x 142.0 um
   * - spine signals
     - 1,250
     - to be measured
   * - spine height
     - 65 to 75 um
     - 70.2 um
   * - die outline
     - 590 x 295 um
     - 734.4 x 367.2 um, from a slice of 166.2 x 144.5 um placed before the last resize
   * - top clock trunk and H-tree with root gate
     - 230 ps
     - to be measured
   * - slice clock tree
     - 300 ps
     - to be measured

Test plan
---------

The testbench (``tb/zrb_tb.sv``) drives every port of ``zrb_top`` and checks every output against *Interface*.
The scoreboard keeps a model of every pixel of every tile in use and accepts a readback value only if it comes from a prefix of its slice's quads that the ordering rule allows, and it checks the pass masks in order and every ready and valid during ``rst_rb_n``.
The memory model answers fill requests with the line's contents, checks every evicted line and the fill and evict rules of *Interface*, and keeps the integration rule on ``mem_fill_req_ready`` after ``rst_rb_n``.
Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS``.
A run may go on with further phases, each from its own power-up: ``resets`` with ``drain`` and ``reset_writes``, and ``starvation`` with ``lane_conflicts``, which keeps the bench at the 12 runs that the design check allows. Each phase also runs alone under its own name.
The runs of ``design.json`` are the bench, coverage and mutants runs of the top's sign-off, and the slice's sign-off runs the tests of its own design file with ``dut.u_slice0`` as its instance.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - figures and bounds
   * - ``workload``
     - hits without bank conflicts on every port in three phases, the last with both shader ports on one slice in different banks; a flush; then four misses in every slice at once with their fills held
     - ``test_quads_per_cycle`` (8), ``readback_quads_per_cycle`` (2), the power window ``load_start_ns`` to ``load_end_ns``
   * - ``latency``
     - single hits from running and gated slices and from both ports at once; then readbacks to one line of slice 2 behind its held fill, counted as shader port 0 accepts them
     - ``readback_hit_latency_cycles``, at most 9 edges with ``IDLE_CYCLES`` 16 and with ``FORCE_ON``, against the limit of 10 (for 0 and 1 see *Interface*, Latency and throughput)
   * - ``hazards``
     - readbacks 0 to 8 cycles after a write to their quad, overdraw runs of 4 and 8 quads, quad streams in one bank with readbacks and a fill of that bank, throttled pass masks and responses, hot quads
     - readbacks and a fill in a busy bank served while the stream runs; bank conflicts of a one-bank stream at least a third of its writing quads
   * - ``misses``
     - dirty victims, a held evict port, a re-miss while its line is evicted, misses with every fill slot held, stray and old-generation beats, more tiles than lines
     - event counters against the ports
   * - ``resets``
     - resets in mid-traffic and at every beat of a fill and of an evict, see `Reset cases`_; on each lane, a readback after ``rst_rb_n`` of the quad written last before it, whose result T5 still holds
     - no transfer during ``rst_rb_n``, registers and line numbers after each reset
   * - ``crossings``
     - resets in each cycle of a register write crossing to ``clk_rb`` and of a status transfer crossing to ``clk_fab``
     - ``SURFACE_BASE`` in effect, ``EVENT_COUNT`` against the ports
   * - ``resets``, phase ``reset_writes``
     - ``CONTROL.ENABLE`` 0, a new ``SURFACE_BASE`` and ``CONTROL.INVALIDATE`` written at six points of ``rst_rb_n``, with work offered through the release; a misrouted quad just before a long ``rst_fab_n``
     - no transfer after the release with ``ENABLE`` 0, the first fill on the new surface, the quad's write kept, ``ERROR`` 0 after ``rst_fab_n``
   * - ``registers``
     - reset values, access rules and errors, ``CONTROL.ENABLE``, surface change, invalidate, misrouted quads, clock gating and ``IDLE_CYCLES``
     - ``ERROR`` bits, ``CLOCK_RUNNING`` within ``IDLE_CYCLES``
   * - ``idle``
     - slices gated with no work, a flush of gated slices and one in mid-traffic, ``rst_rb_n`` with dirty lines in gated slices
     - the power window ``idle_start_ns`` to ``idle_end_ns``
   * - ``parks``
     - quads parked on missing lines, readbacks of parked and unparked pixels while the line replays, readbacks waiting on held fills beside streams
     - hits during replays within 9 edges
   * - ``random``, seeds 1 and 2
     - random traffic with flushes, invalidates and ``rst_rb_n`` at quiet points
     -
   * - ``starvation``
     - fills behind a continuous stream of writing quads in one bank, each slice in turn and all eight at once, see `Fill writes behind a stream`_
     - each beat and each line within the bounds below
   * - ``starvation``, phase ``lane_conflicts``
     - both shader ports for 600 cycles into one bank of a cached line of slice 3, in every cycle and in 60% of the cycles, with random quads of the bank, one quad a port and one quad for both
     - the longest wait of any readback, within the bound of RV-27 in *Design review*
   * - ``resets``, phase ``drain``
     - two resets of ``rst_rb_n`` 5 cycles apart that bring the generation bit back with four fills of slice 5 outstanding, whose 40 beats the memory model drains behind a low ``mem_fill_req_ready`` while a request of the same id waits, the last beat of that id at the edge before the request's transfer; then four misses in every slice, each fill answered in the cycle after its request
     - readbacks of the new lines, every fill request taken once

Reset cases
~~~~~~~~~~~

*Interface* allows either reset alone, in any cycle of a transfer or of a register crossing, or both together, each for at least 32 ``clk_rb`` or 8 ``clk_fab`` cycles.
Every reset that the testbench applies after power-up has exactly that minimum length, as has the power-up of ``resets``, except one ``rst_rb_n`` of 300 cycles and the ``rst_fab_n`` resets of 40 cycles in the phase ``reset_writes``, and both resets together are asserted at once.

.. list-table::
   :header-rows: 1

   * - case
     - run and step
   * - ``rst_rb_n`` alone in mid-traffic
     - ``resets``: at each beat of an evicted line during a flush, between a fill request and its beats and at each fill beat, 0 to 8 cycles after a readback was taken; ``random``; ``registers``
   * - ``rst_fab_n`` alone in mid-traffic
     - ``resets``: defaults return while random traffic runs; ``registers``: refresh after ``rst_fab_n``
   * - access in the first cycle after ``rst_rb_n``
     - ``resets``: a quad and a readback offered through the reset, so valid at the first edge after it, and an AHB read in the first ``clk_fab`` cycle after it; the quad is taken 27 to 30 cycles after the release, once the refresh has taken effect
   * - register writes during ``rst_rb_n``
     - ``resets``, phase ``reset_writes``: ``CONTROL.ENABLE`` 0, ``SURFACE_BASE`` and ``CONTROL.INVALIDATE``, each completed 28 ns to 0.4 ns before the release of a 32-cycle reset and once in a 300-cycle reset
   * - access in the first cycle after ``rst_fab_n``
     - ``resets``: a write in the first ``clk_fab`` cycle after it, and a write selected during it, held and then performed
   * - both together
     - ``resets``: the power-up and a reset in mid-traffic; ``crossings``: both in each cycle of both crossings
   * - from a random start state
     - the power-up of ``resets``, both resets at their minimum length from time zero; sign-off's gate-level runs repeat it from three random starts and from all ones, and ``sim-xcheck`` from an unknown state
   * - in each cycle of a transfer between the clocks
     - ``crossings``: each reset alone and both, 0 to 12 ``clk_fab`` cycles after a register write with a random phase (39 resets), and 3 to 34 ``clk_rb`` cycles after a release of ``rst_rb_n``, which covers every cycle of the status transfer that starts then (96 resets)
   * - with the slices gated
     - ``idle``, ``resets``: ``rst_rb_n`` with dirty lines in gated slices

Two resets of ``rst_rb_n`` less than three edges apart reach the slices as one, so the generation bit toggles once for both.
The memory model counts resets at the pin, so the status transfer steps start three cycles after the release.

Fill writes behind a stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing quads in one bank use it in every cycle (three T2 reads, then their three T5 writes), and a fill write ranks below both, so only the 16-cycle rule of `Bank budget`_ lets it in.
A depth beat writes two banks of one pair and a stencil beat two rows of every bank, so six of the ten beats of a line write any one bank.
Measured from the moment a beat reaches the head of the slice's beat buffer, its write is bounded as follows.

.. list-table:: Bound on one fill beat behind a one-bank stream
   :header-rows: 1

   * - term
     - cycles
   * - wait before the fill's starve flag is set
     - 16
   * - starve flag and the registered ``rz_quad_ready``
     - 2
   * - bank use of the quads already taken: the writes of T2 to T4, a read and a write for each quad in the skid, T0 and T1
     - 11
   * - the beat's own writes, two rows of a stencil macro
     - 2
   * - grant
     - 1
   * - bound
     - 32

Each freed beat buffer entry returns one credit, so no two beats of the fill are taken at ``mem_fill`` more than 32 cycles apart while the memory offers them.
From the first beat at ``mem_fill`` to the response of the readback that waited for the line, the fill may take the time it takes into an idle slice plus 6 x 32 cycles.
The ``starvation`` run checks both bounds on every slice, with the readback in another bank than the stream's so that only the fill waits.
With the rule taken out of a copy of ``zrb_fill_engine`` (``starve`` tied low), every fill waits for the end of its 1,000-quad stream and the run fails on both bounds; the ``hazards`` step of a fill behind a 400-quad stream fails as well.

.. list-table:: Fills behind a one-bank stream (``starvation``)
   :header-rows: 1

   * - case
     - first beat to response (cycles)
     - widest gap between beats
     - bound
   * - idle slice 0, no stream
     - 27
     - 2
     -
   * - each slice in turn, stream in bank ``s % 4``
     - 91 to 93
     - 22 to 24
     - 219 and 32
   * - all eight slices at once
     - 199 for the last response
     -
     - every stream still running

Readback queue depth
~~~~~~~~~~~~~~~~~~~~

``RBQ_DEPTH`` may be 8 to 24, with throughput unchanged.
``make sim-rbq-depth`` runs ``workload`` and ``latency`` at 8, 16 and 24 entries and fails if throughput at 16 or 24 differs from that at 8 by more than 1%, or if a run fails (see *Simulation checks*, section Readback queue depth).
A 500-cycle window of the workload moves 1,000 readbacks, so 1% is ten transfers.
The readbacks held by lane 0 show that the depth took effect, because lane 0 has (RBQ_DEPTH + 1) / 2 entries.
They are those that shader port 0 accepts, with nothing else offered, while every one waits for one line whose fill is held.

.. list-table:: Testbench figures by readback queue depth
   :header-rows: 1

   * - ``RBQ_DEPTH``
     - test quads a cycle
     - readback quads a cycle
     - hit latency (edges)
     - readbacks held by lane 0
   * - 8
     - 8.000
     - 2.000
     - 9
     - 10
   * - 16
     - 8.000
     - 2.000
     - 9
     - 14
   * - 24
     - 8.000
     - 2.000
     - 9
     - 18

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants check catches 28 of 30 mutants of the slice (20 of 20 in control logic) and 29 of 30 of the top (19 of 20 in control logic), and leaves the survivors below.
No port shows any of them under the inputs that *Interface* allows, so each stays listed as a survivor.
The reasons are readings of the RTL, not proofs.
Slice mutant 24 (``t5_valid`` stuck at 1 in lane 0's bypass compare) was caught before by a readback among the random traffic of the flush rounds of ``resets``, and it survived once the power-up of ``resets`` moved to the minimum reset lengths and that traffic changed.
The lane readbacks after ``rst_rb_n`` in ``resets`` now catch it on purpose, because T5 keeps its row and result through the reset and the first line allocated after each reset is the same.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reading
   * - ``zrb_slice``
     - 0: bit 3 of lane 0's queue count ``taken`` stuck at 0 in ``empty`` (``zrb_readback_queue``)
     - With ``RBQ_DEPTH`` 8 the queue has 4 entries, and a new readback enters cycle 2 only while ``taken`` is below 4, so the count stays within 0 to 4 and bit 3 is always 0. At 16 or 24 entries the bit is used.
   * - ``zrb_slice``
     - 17: read enable of counter macro 0 stuck at 1 (``zrb_counter_ram``)
     - The macro then reads a row in every cycle instead of returning unknown data in cycles without a read. The modify stage of the counter unit uses the read data only after its own head read (a clear writes zeros and reads nothing), and a lane only in the cycle after its granted read. No output therefore depends on the extra reads.
   * - ``zrb_top``
     - 27: first flop of rasterizer port 6's mask synchronizer stuck at 1 (``zrb_reset_sync``)
     - The mask then rises one edge after ``rst_rb_n`` is released instead of two. Through that edge the slice is still in reset, because its reset register follows the main synchronizer one edge later, so ``rz6_pass_valid`` stays low, and ``rz6_quad_ready`` is also masked until the register refresh. Only a reset shorter than two cycles, below the minimum of 32, would show it.
   * - ``zrb_top``
     - 107 (control): ``send`` stuck at 0 in the load of ``sent_slot`` of slice 5's evict engine
     - The condition exists once for each of the four entries, and the engine sends the last beat of a line only after ``evict_done`` of the line before, so at that beat no line is outstanding and only entry 0 is ever loaded. A copy of the RTL with the load of entry 0 removed fails ``workload`` and ``misses`` in every slice, so the survivor is one of the loads of entries 1 to 3, which never take effect.
