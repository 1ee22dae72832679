Testbench
=========

B1: first runs on the RTL
-------------------------

On the first complete RTL only the latency, hazards and crossings runs passed.

.. code-block:: text

   BENCH FAIL at 4637.600 ns: slice 0 readbacks counter 1800, ports saw 1752
   BENCH FAIL at 28781.600 ns: flush: STATUS stays 0x0000ff06, waiting for 0x00000000 under mask 0x00000006
   BENCH FAIL at 15949.459 ns: traffic does not drain: 8 pass masks and 16 readbacks outstanding

Causes and fixes:

* ``EVENT_COUNT`` did not follow ``EVENT_SELECT`` for a gated slice, because the slice's count register moves only on its own clock edges. The top now wakes the newly selected slice for a cycle.
* The slice never reloaded its evict credits for a new line, so from the third line on it held the evict port with no credits. Every other slice's evicts, the flush and every miss on a dirty victim then stopped. Credits now reload at ``evict_done``.
* The slice could send the first beat of its next line under the grant of the line it had just finished, so a line left as nine beats or with another slice's beat inside it. The slice now sends nothing after a line's last beat until ``evict_done``.
* Readback misses were counted against the wrong request; they are now counted at allocation.

B2: all runs pass
-----------------

Commit 4c01d25, Verilator, 10 runs in about 7 s of CPU:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - result
     - figures
   * - workload
     - 5.2k
     - pass
     - ``test_quads_per_cycle 8.000``, ``readback_quads_per_cycle 2.000``
   * - latency
     - 1.0k
     - pass
     - ``readback_hit_latency_cycles 8`` (7 from a running slice)
   * - hazards
     - 4.6k
     - pass
     -
   * - misses
     - 8.2k
     - pass
     -
   * - resets
     - 14.0k
     - pass
     -
   * - crossings
     - 10.8k
     - pass
     -
   * - registers
     - 9.1k
     - pass
     -
   * - idle
     - 4.0k
     - pass
     - ``idle_start_ns``, ``idle_end_ns``
   * - random, seeds 1 and 2
     - 9.6k, 8.3k
     - pass
     -

The readback figure is the lowest of the three workload phases (odd rows, even rows, both shader ports on one slice).
Phase 2 leaves rasterizer port 0 idle by design, so the test-quad figure comes from phase 0.
