Ordering model
==============

The ordering and replay rules of the slice are model-checked with two Murphi models in ``model/``, run by the rumur model checker (Debian package ``rumur``).
The message model follows lines, fills and evicts between one slice, the top and the memory side, one transfer at a time.
The pipeline model follows the test pipe and one readback lane cycle by cycle with every table that holds a pending write.
Both are built at the smallest size at which requests collide, and both read the ordering rule of the Interface document (section Ordering) as their reference.

Checks
------

Both models keep a reference value for every pixel.
Every accepted quad increments the stored value (a stencil increment with wrap), so the value of a pixel counts the quads applied to it, modulo the value domain.
The checks are:

* data: a test quad must read exactly the value left by the quads accepted before it, and a readback must return the value after some prefix of the accepted quads that holds every quad accepted in or before its own acceptance cycle (the model widens the allowed set with each later quad);
* ownership: data read out for an evict, written by a fill beat or changed by a quad must belong to that line, a fill must never be requested while its line is still on its way to memory, and the test pipe must never read and write one bank in one cycle;
* order: parked quads replay in acceptance order (the data check would see a swap), and every pass mask is written once into the entry reserved for it;
* consistency: the pending-write counters equal the parked quads, counting updates still in the counter unit, and a counter read after power-up or reset without the clear at allocation is an error (Murphi reads of undefined values);
* deadlock: a liveness property requires that from every reachable state the slice can drain, that is, reach a state with no quad, readback, parked quad, fill, evict or pass mask pending, given that the ports stop sending and accept every response.

A message that no state expects is an error: an ``evict_done`` with no line sent, a fill beat of another line for a waiting slot, or a fill request for a line whose evict has not reached memory.

Message model
-------------

``model/zrb_messages.m`` holds one slice with two cache lines, two fill slots, a wait list of two, one readback lane with a queue of one, three tiles of one pixel and two values.
Rasterizer quads pass through a one-entry input, a lookup at T1 that hits, parks or allocates, and a replay from the wait list ahead of new quads.
Readbacks are admitted when their line is valid, has no parked quads and no quad for that pixel is between the port and T1 (the address compare), or else wait in the queue and retry.
A miss chooses an invalid line, else the least recently used line that is not busy (filling, parked quads, replay in progress, queued readback), and a free slot.
A dirty victim is read out once the top has given the slice the evict port, the fill of the new line is requested after ``evict_done``, and a fill of line L is held while any slot still holds L as its victim.
Another slice is represented by an agent that takes the evict port and releases it at any time.
The memory side writes an evict when it takes the last beat, answers each fill with the line as it stands then, and may answer requests in any order.
``rst_rb_n`` may be asserted twice in any state: it clears the slice, the top and the memory side's request queue, drops an evict not yet taken, toggles the generation, and leaves fill beats already on their way, which the slice discards by generation or because their slot has no request.
The reference values are then reset to the memory contents, because dirty data is lost.

Pipeline model
--------------

``model/zrb_pipeline.m`` steps the slice one clock at a time, with every port input chosen freely each cycle: a quad or none, a readback or none, ``rz_pass_ready``, the response grant and, while the line fills, the arrival of its fill beats.
It holds one line of two quads in two banks, starting just allocated, with counters undefined and the counter clear queued.
It contains the skid and T0 to T5, the bank arbiter (test write, test read, fill write, readback), the bypass from T5 and the one-entry write history at T4, the bank wait at T1 against the quad in T4, a wait list of two, the counter rows and a counter unit that writes one update a cycle, a pass-mask FIFO of three entries reserved at acceptance, and one readback lane with ingress, lane input, cycles 2 to 4, a queue of two and one response buffer entry.
The readback takes the address compare against the skid, T0, T1, T2 and unwritten counter updates in cycle 2, together with the counter read (only while the line has parked quads) and the bank read, and is admitted in cycle 4 when all three allow it, taking its data through the same bypass as T4.
Nothing stalls from T2 to T5, ``rz_quad_ready`` is a flop that falls when the skid is full or no pass-mask entry is free, and a response buffer entry is held from cycle 2.

Running
-------

``make -C model`` generates C with rumur, compiles it with ``cc -std=gnu11 -O2 -mcx16 -pthread``, runs both models with two threads under a 300 s limit and fails on any error.
Outputs and logs go to ``build/model/``.
``make -C model faults`` builds every seeded fault (the ``FAULT`` constant, set by ``sed`` into a copy) and fails unless each one is caught.

.. list-table:: Results, two threads
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - run time
   * - ``zrb_messages``
     - 150 bits
     - 2,738,496
     - 10,730,923
     - 60 to 80 s (about half of it the liveness proof)
   * - ``zrb_pipeline``
     - 219 bits
     - 1,210,552
     - 6,635,886
     - 125 to 135 s (about 50 s exploration)

Tiles in the message model are a scalarset, so symmetric states are merged.
A first version of the message model with two quads in the input and two readbacks had passed 150 million states after 30 minutes, which set the sizes above.

Seeded faults
-------------

Each fault is a value of ``FAULT``.
Every one is caught, and the trace is the case named.

.. list-table:: Message model
   :header-rows: 1

   * - ``FAULT``
     - fault
     - check that fails
     - counterexample
   * - 1
     - fill requested without waiting for ``evict_done`` (DR-05)
     - evict read another line's data
     - Tile A is made dirty by a replayed quad. A readback miss to C chooses A's line as victim, the fill of C is requested at once and its beats arrive before the evict read, so the evict reads C's data under A's line number.
   * - 2
     - no hold of a fill against the victims of the other slots
     - fill requested while its line is still being evicted
     - A is dirty in one line and a quad to C evicts it through one slot. A quad to A, missing again, takes the other line through the other slot and requests A's fill before A's evict has left.
   * - 3
     - counter rows not cleared at allocation (DR-02)
     - read of an undefined counter
     - The first quad that misses after power-up parks and increments a counter row that was never written.
   * - 4
     - memory side takes new fills before older beats have drained (decision 4)
     - fill beats of another line
     - A fill for tile C is answered, then ``rst_rb_n`` is asserted twice, which brings the generation back. A miss on A in the same slot is requested, and the old beats of C arrive with the current generation and are written into A's line.
   * - 5
     - victim choice ignores parked quads and replay
     - parked quads counted
     - Quads to A and B park during their fills. A's fill completes and, before its quad replays, a readback miss to C takes A's line as victim, so the parked quad would replay into C.

.. list-table:: Pipeline model
   :header-rows: 1

   * - ``FAULT``
     - fault
     - check that fails
     - counterexample
   * - 1
     - no pass-mask reservation, T5 to T2 held while the FIFO is full (DR-03)
     - readback value
     - With ``rz_pass_ready`` low three pass masks fill the FIFO, and the pipe stops with quads to pixel 1 in T4 and T5. A readback of pixel 1 accepted then passes the compare (nothing in the skid to T2) and meets neither bypass source for the quad in T4, so it returns the value before that quad.
   * - 2
     - address compare in cycle 4 instead of cycle 2 (DR-04)
     - readback value
     - A readback of pixel 1 reaches cycle 2 while a quad to pixel 1 (here a replayed one) is at T1. By cycle 4 the quad is at T3, where neither the late compare nor the bypass sees it, and the bank read predates it.
   * - 3
     - T1 waits against the quad three ahead in acceptance order, not the quad in T4 (DR-14)
     - bank read and written by the test pipe in one cycle
     - Quads to pixel 0 with a bubble after a replay: the quad in T4 is only two ahead, T1 issues, and its T2 read meets the T5 write of that quad in the same bank.
   * - 4
     - response buffer entry taken at admission, readback held in cycle 4 (DR-03)
     - readback value
     - The response buffer is full when a readback of pixel 1 reaches cycle 4. It is held there after its bank read while the quad that was in T5 moves to the history and out, and is then admitted with the value before that quad.
   * - 5
     - admission without a granted bank read (DR-04, d = 4)
     - read of undefined readback data
     - A readback reaches cycle 2 while a quad to the same pixel writes from T5. The test write wins the bank, and the readback is admitted with no data.
   * - 6
     - address compare leaves out counter updates not yet written
     - readback value
     - A quad to pixel 0 parks during the fill and its counter increment is still in the counter unit when a readback of pixel 0 reads the row as zero, so the readback is admitted ahead of the parked quad.
   * - 7
     - no write history
     - test quad read a stale value
     - Two quads to pixel 0 with one quad between them: the later one reads its bank while the earlier one is in T4, and when the later one reaches T4 the earlier result is only in the history.
   * - 8
     - a new quad that cannot park stalls at T1 (the plan as written)
     - liveness, work drains
     - Two quads park during the fill and fill the wait list, and a third waits at T1 for a free entry. When the fill completes, the parked quads need T1 to replay and never get it.

Testbench cases
---------------

Each counterexample above is a case for the top-level testbench, with the check named in the table as its expected outcome on the real design (no error):

#. Dirty victim with the evict port held by another slice and ``mem_evict_ready`` low, fill beats of the new line offered at once: memory receives the victim's data under its own line number before the fill request appears.
#. Re-miss on a line still being evicted from another slot: tile A dirty, a miss to C evicts A, then a quad to A with ``mem_evict_ready`` low; the fill request of A appears only after the last beat of A's evict is taken, and a readback of A returns the written value.
#. Misses and readbacks right after power-up and after ``rst_rb_n`` in mid-traffic from a random or all-ones counter macro state.
#. Two ``rst_rb_n`` pulses within the memory latency while a fill is outstanding, then a miss in the same slot; the memory model holds ``mem_fill_req_ready`` low until the old beats have been delivered, and the old beats are discarded.
#. A readback miss while another line's parked quads replay: the replaying line is never chosen as victim.
#. ``rz_pass_ready`` low until the pass-mask FIFO is full, with quads to one pixel in flight, and a readback of that pixel in the same cycles.
#. Readbacks at d = 0 to 8 cycles after a quad to the same quad, with that quad also passing through the wait list and replay.
#. A run of 4 and 8 quads at one address after a replay bubble.
#. ``shP_rsp_ready`` low until the response buffer is full, then a readback of a pixel with quads in flight.
#. A readback whose bank read loses to a test write of the same quad (d = 4).
#. A readback of a pixel whose quad parks in the previous one or two cycles.
#. Back-to-back quads to one pixel after a bubble (history bypass).
#. More misses to one filling line than the wait list holds, with new quads behind them: every pass mask returns.

Findings
--------

The models needed these decisions beyond the plan; the specification must state them.

#. A quad that cannot park because the wait list is full must wait in T0, not at T1. The plan's stall at T1 blocks the replays that would empty the list (pipeline fault 8). A new quad therefore moves from T0 to T1 only while the wait list has a free entry, so hits under a miss stop while the list is full.
#. A readback refused in cycle 4 must find a queue entry. A new readback enters cycle 2 only when the queued readbacks plus those in cycles 3 and 4 are fewer than ``RBQ_DEPTH``. A queued readback that retries takes cycle 2 ahead of new readbacks.
#. A refused readback gives back its response buffer entry and takes one again when it retries. A queued readback retries when its line is valid, its counter is zero and the address compare finds nothing; one refused only for its bank read retries at once.
#. A counter update is written at the earliest in the cycle after the park or replay that issued it, and the address compare must cover it until then (pipeline fault 6). The counter clear at allocation must be written before the line becomes valid, so a fill must not complete earlier.
#. A readback is compared against quads that have been accepted but not yet passed T1 (skid, T0, T1) as well as T2; leaving out the skid was the first error the message model found.
#. The bank wait at T1 must be against the quad in T4 by stage, not by position in acceptance order (DR-14 confirmed).
#. The generation bit alone does not protect fills across two resets within the memory latency (message fault 4). The memory side's rule of holding ``mem_fill_req_ready`` low until every earlier fill is cancelled or drained is required, and it must apply to beats sent before the latest reset, whatever their generation. With that rule in place no beat of an earlier reset ever met a waiting slot in the model, so the generation bit never decided an outcome; old beats were discarded because their slot had no request.
#. A line with a queued readback need not be busy for correctness: a readback whose line is evicted misses on retry and allocates again. Busy lines with queued readbacks only avoid repeated refills. Parked quads and a replay in progress must make the line busy (message fault 5).
#. Evict ownership is for one line: a slice with a second dirty victim asks for the port again after ``evict_done``. An ``evict_done`` with no line sent never occurred.

What the models leave out
-------------------------

The message model has one pixel per tile, so a line's counter row is its parked count, and it has one readback lane and one readback at a time.
It moves a line as one fill message and one evict message instead of ten beats, without credits, beat buffers or the top's two-beat skid.
Flush, invalidate, ``cfg_alloc_hold``, surface changes, misrouted quads, ``rst_fab_n`` and more than two resets are left out.
Bank arbitration and the 16-cycle aging rules (evict read priority, fill writes and queued readbacks dropping ``rz_quad_ready``) belong to throughput and are not modelled in either model.

The pipeline model has one line, so hits under a miss to another line and the pass-mask order between lines are not exercised, and the order check is the one-write-per-entry check.
It has one readback lane, so two lanes meeting on a counter macro are left out, and the counter unit is a queue that writes one update a cycle rather than a read and a write port.
It has no evicts and no reset, the fill is two bank writes after one arrival, and the crossbars are reduced to the ingress register and a free response grant.

Values are counted modulo two, so a readback or quad that is two writes stale would pass; every fault found needed only one.
The liveness check proves that the slice can drain, not that every readback is served under a steady stream of quads.
